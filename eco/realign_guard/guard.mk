# REALIGN GUARD
# The RTL of both levels with realign_guard.patch applied, in a copy under
# build/realign_guard, its design descriptions and the partition's synthesis.
GUARD_DIR := eco/realign_guard
GUARD_BUILD := $(BUILD_ROOT)/realign_guard
GUARD_PATCH := $(GUARD_DIR)/realign_guard.patch
GUARD_JSON := $(call design_json,rx_module) $(call design_json,rxdk_top)
GUARD_SOURCES = $(sort $(call rtl_files,rx_module) $(call rtl_files,rxdk_top))

# PATCHED COPY
$(GUARD_BUILD)/stamps/rtl.md5: flow-force
	$(call stamp_recipe,$(GUARD_PATCH) $(GUARD_JSON) $(GUARD_DIR)/design_json.py $(GUARD_SOURCES),$(GUARD_SOURCES))

# No fuzz, so a patch that no longer fits the frozen sources fails here.
$(GUARD_BUILD)/patched: $(GUARD_BUILD)/stamps/rtl.md5
	rm -rf $(GUARD_BUILD)/rtl $@
	cp --parents $(GUARD_SOURCES) $(GUARD_BUILD)
	patch -p1 -s -F0 --no-backup-if-mismatch -d $(GUARD_BUILD) < $(GUARD_PATCH)
	touch $@

# DESIGN DESCRIPTIONS
GUARD_DESIGNS := $(GUARD_BUILD)/designs/rx_module.json $(GUARD_BUILD)/designs/rxdk_top.json

$(GUARD_DESIGNS): $(GUARD_BUILD)/designs/%.json: $(GUARD_BUILD)/patched
	@mkdir -p $(dir $@)
	python3 $(GUARD_DIR)/design_json.py $(call design_json,$*) $(GUARD_BUILD) $@

# SYNTHESIS
# The partition's own setup and constraints, as in synth-rx_module.
GUARD_SYNTH := $(BUILD_ROOT)/rx_module_guard
GUARD_RTL = $(addprefix $(GUARD_BUILD)/,$(call rtl_files,rx_module))

$(GUARD_SYNTH)/stamps/synth.md5: $(GUARD_BUILD)/patched flow-force
	$(call stamp_recipe,$(GUARD_RTL) $(rx_module_SDC_INPUTS) $(rx_module_SETUP) tools/synth.tcl,$(GUARD_RTL) $(rx_module_SDC))

$(GUARD_SYNTH)/synth.v: $(GUARD_SYNTH)/stamps/synth.md5
	@mkdir -p $(GUARD_SYNTH)/logs
	rm -rf $(GUARD_SYNTH)/synth
	env DESIGN_TOP=rx_module RTL_FILES="$(GUARD_RTL)" SETUP_TCL=$(rx_module_SETUP) \
		SDC_FILE=$(rx_module_SDC) NETLIST=$@ STAGES_DIR=$(GUARD_SYNTH)/synth/stages \
		REPORT_DIR=$(GUARD_SYNTH)/synth \
		$(call SYNTH_RUN,$(GUARD_SYNTH)/logs/synth.log) || { tail -20 $(GUARD_SYNTH)/logs/synth.log; exit 1; }
	@tail -4 $(GUARD_SYNTH)/synth/cell_usage.rpt

.PHONY: rtl-realign_guard designs-realign_guard synth-rx_module_guard
rtl-realign_guard: $(GUARD_BUILD)/patched
designs-realign_guard: $(GUARD_DESIGNS)
synth-rx_module_guard: $(GUARD_SYNTH)/synth.v
