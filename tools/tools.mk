# Synthesis, place and route and equivalence tools of the flow. flow/flow.mk
# includes this file and calls only the variables below.

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
TOOL_THREADS ?= 8

# synthesis: $(call SYNTH_RUN,log); the environment of the recipe carries
# DESIGN_TOP, RTL_FILES, SETUP_TCL, SDC_FILE, NETLIST, STAGES_DIR and REPORT_DIR.
# An SDC line that synthesis cannot run is only a warning there (SDC-002), so
# the log is searched for it and the step fails.
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1 && ! grep '\[SDC-002\]' $(1)

# one layout stage: $(call PNR_RUN,script,log)
PNR_RUN = $(PNR_TOOL) -threads $(TOOL_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# equivalence of a layout netlist with the RTL; the environment of the recipe
# carries DESIGN_TOP, RTL_FILES, SETUP_TCL, NETLIST, STAGES_DIR, WORK_DIR and CLOCKS
EQUIV_RUN = sh tools/equiv.sh
