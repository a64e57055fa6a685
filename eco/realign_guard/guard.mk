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

# METAL-ONLY ECO
# From the 1.1 partition: the netlist change on a spare gate, the ECO's nets
# routed in a scratch session that holds every other net as special wiring,
# and that wiring spliced back into the 1.1 DEF.
GUARD_SCRIPTS := $(GUARD_DIR)/eco_netlist.tcl $(GUARD_DIR)/eco_route.tcl $(GUARD_DIR)/splice.py $(GUARD_DIR)/eco_finish.tcl
GUARD_ENV = $(rx_module_ENV) BUILD_DIR=$(GUARD_SYNTH)
GUARD_VIEWS := $(GUARD_SYNTH)/views

$(GUARD_SYNTH)/stamps/eco.md5: $(rx_module_spares_BUILD)/finish.odb flow-force
	$(call stamp_recipe,$(rx_module_spares_BUILD)/finish.odb $(GUARD_SCRIPTS) $(rx_module_SDC_INPUTS) $(rx_module_SETUP) \
		$(FLOW_DIR)/rx_module/clock.tcl $(LIB_SCRIPTS),)

$(GUARD_SYNTH)/finish.odb: $(GUARD_SYNTH)/stamps/eco.md5
	@mkdir -p $(GUARD_SYNTH)/logs $(GUARD_SYNTH)/reports
	env $(GUARD_ENV) START_DB=$(rx_module_spares_BUILD)/finish.odb \
		$(call PNR_RUN,$(GUARD_DIR)/eco_netlist.tcl,$(GUARD_SYNTH)/logs/eco_netlist.log) \
		|| { tail -20 $(GUARD_SYNTH)/logs/eco_netlist.log; exit 1; }
	env $(GUARD_ENV) $(call PNR_RUN,$(GUARD_DIR)/eco_route.tcl,$(GUARD_SYNTH)/logs/eco_route.log) \
		|| { tail -20 $(GUARD_SYNTH)/logs/eco_route.log; exit 1; }
	python3 $(GUARD_DIR)/splice.py $(GUARD_SYNTH)/eco_netlist.def $(GUARD_SYNTH)/eco_routed.def \
		$(GUARD_SYNTH)/reports/eco_nets.txt --output $(GUARD_SYNTH)/eco_spliced.def
	env $(GUARD_ENV) $(call PNR_RUN,$(GUARD_DIR)/eco_finish.tcl,$(GUARD_SYNTH)/logs/eco_finish.log) \
		|| { tail -20 $(GUARD_SYNTH)/logs/eco_finish.log; exit 1; }
	cmp $(rx_module_spares_BUILD)/reports/scan_chains.tsv $(GUARD_SYNTH)/reports/scan_chains.tsv \
		|| { echo "FAIL the ECO changed the scan chains"; exit 1; }
	cp $(rx_module_spares_BUILD)/reports/scan_chains.rpt $(GUARD_SYNTH)/reports/

# VIEWS AND GDS
$(GUARD_VIEWS)/rx_module.lef: $(GUARD_SYNTH)/finish.odb
	@mkdir -p $(dir $@)
	env SETUP_TCL=$(rx_module_SETUP) VIEW=lef DATABASE=$< OUTPUT=$@ \
		$(call PNR_RUN,$(FLOW_DIR)/lib/write_view.tcl,$(GUARD_SYNTH)/logs/view_lef.log) \
		|| { tail -20 $(GUARD_SYNTH)/logs/view_lef.log; exit 1; }

$(GUARD_VIEWS)/rx_module_%.lib: $(GUARD_SYNTH)/finish.odb $(rx_module_VIEWS)/sdc/func.sdc
	@mkdir -p $(dir $@)
	env SETUP_TCL=$(rx_module_SETUP) VIEW=$* DATABASE=$< SPEF=$(GUARD_SYNTH)/finish.spef \
		VIEW_SDC=$(rx_module_VIEWS)/sdc/func.sdc OUTPUT=$@ \
		$(call PNR_RUN,$(FLOW_DIR)/lib/write_view.tcl,$(GUARD_SYNTH)/logs/view_$*.log) \
		|| { tail -20 $(GUARD_SYNTH)/logs/view_$*.log; exit 1; }

$(GUARD_SYNTH)/finish.gds: $(GUARD_SYNTH)/finish.odb $(FLOW_DIR)/lib/stream_gds.sh $(SPARE_DIR)/gds_setup.tcl
	env SETUP_TCL=$(SPARE_DIR)/gds_setup.tcl LEVEL_SETUP=$(rx_module_SETUP) PARTITION_GDS=$@ \
		DESIGN_TOP=rx_module DEF=$(GUARD_SYNTH)/finish.def GDS=$@ \
		sh $(FLOW_DIR)/lib/stream_gds.sh > $(GUARD_SYNTH)/logs/gds.log 2>&1 \
		|| { tail -20 $(GUARD_SYNTH)/logs/gds.log; exit 1; }

# The rehearsal's top is the 1.1 top layout, streamed with the ECO partition.
# The stream reads the DEF from its own folder, as at every other level.
GUARD_TOP := $(BUILD_ROOT)/rxdk_top_guard

$(GUARD_TOP)/finish.gds: $(GUARD_SYNTH)/finish.gds $(rxdk_top_spares_BUILD)/finish.odb $(FLOW_DIR)/lib/stream_gds.sh
	@mkdir -p $(GUARD_TOP)/logs
	cp $(rxdk_top_spares_BUILD)/finish.def $(GUARD_TOP)/finish.def
	env SETUP_TCL=$(SPARE_DIR)/gds_setup.tcl LEVEL_SETUP=$(rxdk_top_SETUP) PARTITION_GDS=$(GUARD_SYNTH)/finish.gds \
		PARTITION_VIEWS=$(GUARD_VIEWS) DESIGN_TOP=rxdk_top DEF=$(GUARD_TOP)/finish.def GDS=$@ \
		sh $(FLOW_DIR)/lib/stream_gds.sh > $(GUARD_TOP)/logs/gds.log 2>&1 \
		|| { tail -20 $(GUARD_TOP)/logs/gds.log; exit 1; }

.PHONY: eco-realign_guard views-realign_guard gds-realign_guard
eco-realign_guard: $(GUARD_SYNTH)/finish.odb
views-realign_guard: $(GUARD_VIEWS)/rx_module.lef $(foreach corner,slow typical fast,$(GUARD_VIEWS)/rx_module_$(corner).lib)
gds-realign_guard: $(GUARD_SYNTH)/finish.gds $(GUARD_TOP)/finish.gds
