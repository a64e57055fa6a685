# Layout flow, included by the Makefile of the repository. Each stage reads the
# database of the stage before and writes its own under build/DESIGN/. A stage
# is redone when the content of one of its inputs changes: every stage target
# depends on a stamp that holds the md5 sums of its inputs, and the stamp file
# is only rewritten when those sums differ.

FLOW_DIR := flow
BUILD_ROOT ?= build
FLOW_DESIGNS ?= rx_module

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: flow-force

# RTL FILES
# designs/NAME.json lists the sources; until it exists the partition is read
# from the common wrappers and its own folder.
design_json = designs/$(1).json
rtl_files = $(if $(wildcard $(call design_json,$(1))),$(shell tclsh $(FLOW_DIR)/lib/design_files.tcl $(call design_json,$(1))),$(wildcard rtl/common/*.sv) $(wildcard rtl/$(1)/*.sv))

# CONSTRAINTS
# The functional SDC times synthesis and placement. It sources the other files
# of its folder, so all of them count as inputs. A trial can name another file
# on the command line, as rx_module_SDC=FILE.
sdc_func = sdc/$(1)/func.sdc
sdc_inputs = $(wildcard sdc/$(1)/*.sdc sdc/$(1)/*.tcl)

# CONTENT STAMP
# $(call stamp_recipe,files,settings)
define stamp_recipe
	@mkdir -p $(dir $@)
	@{ md5sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

LIB_SCRIPTS := $(wildcard $(FLOW_DIR)/lib/*.tcl)

define design_rules
$(1)_BUILD := $(BUILD_ROOT)/$(1)
$(1)_SETUP := $(FLOW_DIR)/$(1)/setup.tcl
$(1)_RTL = $$(call rtl_files,$(1))
$(1)_SDC = $$(call sdc_func,$(1))
$(1)_SDC_INPUTS = $$(sort $$($(1)_SDC) $$(call sdc_inputs,$(1)))

$(1)_ENV = FLOW_DIR=$(FLOW_DIR) SETUP_TCL=$$($(1)_SETUP) DESIGN_TOP=$(1) \
	BUILD_DIR=$$($(1)_BUILD) SDC_FILES="$$($(1)_SDC)"

# SYNTHESIS
$$($(1)_BUILD)/stamps/synth.md5: flow-force
	$$(call stamp_recipe,$$($(1)_RTL) $$($(1)_SDC_INPUTS) $$($(1)_SETUP) tools/synth.tcl,$$($(1)_RTL) $$($(1)_SDC))

$$($(1)_BUILD)/synth.v: $$($(1)_BUILD)/stamps/synth.md5
	@mkdir -p $$($(1)_BUILD)/logs
	rm -rf $$($(1)_BUILD)/synth
	env DESIGN_TOP=$(1) RTL_FILES="$$($(1)_RTL)" SETUP_TCL=$$($(1)_SETUP) \
		SDC_FILE=$$($(1)_SDC) NETLIST=$$@ STAGES_DIR=$$($(1)_BUILD)/synth/stages \
		REPORT_DIR=$$($(1)_BUILD)/synth \
		$$(call SYNTH_RUN,$$($(1)_BUILD)/logs/synth.log) || { tail -20 $$($(1)_BUILD)/logs/synth.log; exit 1; }
	@tail -4 $$($(1)_BUILD)/synth/cell_usage.rpt

.PHONY: synth-$(1) floorplan-$(1)
synth-$(1): $$($(1)_BUILD)/synth.v

# FLOORPLAN
$$($(1)_BUILD)/stamps/floorplan.md5: $$($(1)_BUILD)/synth.v flow-force
	$$(call stamp_recipe,$$< $$($(1)_SDC_INPUTS) $$($(1)_SETUP) $(FLOW_DIR)/$(1)/floorplan.tcl $(FLOW_DIR)/stages/floorplan.tcl $(LIB_SCRIPTS),)

$$($(1)_BUILD)/floorplan.odb: $$($(1)_BUILD)/stamps/floorplan.md5
	@mkdir -p $$($(1)_BUILD)/logs
	env $$($(1)_ENV) NETLIST=$$($(1)_BUILD)/synth.v \
		$$(call PNR_RUN,$(FLOW_DIR)/stages/floorplan.tcl,$$($(1)_BUILD)/logs/floorplan.log) \
		|| { tail -20 $$($(1)_BUILD)/logs/floorplan.log; exit 1; }

floorplan-$(1): $$($(1)_BUILD)/floorplan.odb

# LATER STAGES
# place, cts, route, eco and finish each take the database of the stage before.
$(1)_place_FROM := floorplan
$(1)_cts_FROM := place
$(1)_route_FROM := cts
$(1)_eco_FROM := route
$(1)_finish_FROM := eco
$$(foreach stage,place cts route eco finish,$$(eval $$(call stage_rules,$(1),$$(stage))))

# GDS
$$($(1)_BUILD)/stamps/gds.md5: flow-force
	$$(call stamp_recipe,$(FLOW_DIR)/lib/stream_gds.sh $$($(1)_SETUP),)

$$($(1)_BUILD)/finish.gds: $$($(1)_BUILD)/finish.odb $$($(1)_BUILD)/stamps/gds.md5
	env SETUP_TCL=$$($(1)_SETUP) DESIGN_TOP=$(1) DEF=$$($(1)_BUILD)/finish.def GDS=$$@ \
		sh $(FLOW_DIR)/lib/stream_gds.sh > $$($(1)_BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $$($(1)_BUILD)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
# The abstract and one Liberty model a corner, each in a session of its own,
# from the finished database and its parasitics. The models take the
# functional constraints without set_driving_cell.
$(1)_VIEWS := $$($(1)_BUILD)/views

$$($(1)_BUILD)/stamps/views.md5: flow-force
	$$(call stamp_recipe,$(FLOW_DIR)/lib/write_view.tcl $$($(1)_SDC_INPUTS) $$($(1)_SETUP),)

$$($(1)_VIEWS)/sdc/func.sdc: $$($(1)_BUILD)/stamps/views.md5
	@mkdir -p $$(dir $$@)
	for file in $$($(1)_SDC_INPUTS); do sed '/^set_driving_cell/d' $$$$file > $$(dir $$@)/$$$$(basename $$$$file); done

$$($(1)_VIEWS)/$(1).lef: $$($(1)_BUILD)/finish.odb $$($(1)_BUILD)/stamps/views.md5
	@mkdir -p $$(dir $$@)
	env SETUP_TCL=$$($(1)_SETUP) VIEW=lef DATABASE=$$< OUTPUT=$$@ \
		$$(call PNR_RUN,$(FLOW_DIR)/lib/write_view.tcl,$$($(1)_BUILD)/logs/view_lef.log) \
		|| { tail -20 $$($(1)_BUILD)/logs/view_lef.log; exit 1; }

$$($(1)_VIEWS)/$(1)_%.lib: $$($(1)_BUILD)/finish.odb $$($(1)_VIEWS)/sdc/func.sdc
	env SETUP_TCL=$$($(1)_SETUP) VIEW=$$* DATABASE=$$< SPEF=$$($(1)_BUILD)/finish.spef \
		VIEW_SDC=$$($(1)_VIEWS)/sdc/func.sdc OUTPUT=$$@ \
		$$(call PNR_RUN,$(FLOW_DIR)/lib/write_view.tcl,$$($(1)_BUILD)/logs/view_$$*.log) \
		|| { tail -20 $$($(1)_BUILD)/logs/view_$$*.log; exit 1; }

.PHONY: gds-$(1) views-$(1)
gds-$(1): $$($(1)_BUILD)/finish.gds
views-$(1): $$($(1)_VIEWS)/$(1).lef $$(foreach corner,slow typical fast,$$($(1)_VIEWS)/$(1)_$$(corner).lib)
endef

# The stages source a design's setup, floorplan, clock, place and RC scripts,
# and the ECO stage its ECO script; the other scripts, such as the reviews,
# are no stage inputs.
stage_scripts = $(wildcard $(addprefix $(FLOW_DIR)/$(1)/,clock.tcl floorplan.tcl place.tcl rc.tcl setup.tcl \
	$(if $(filter eco,$(2)),eco.tcl)))

define stage_rules
$$($(1)_BUILD)/stamps/$(2).md5: $$($(1)_BUILD)/$$($(1)_$(2)_FROM).odb flow-force
	$$(call stamp_recipe,$$< $$($(1)_SDC_INPUTS) $$($(1)_SETUP) $$(call stage_scripts,$(1),$(2)) $(FLOW_DIR)/stages/$(2).tcl $(LIB_SCRIPTS),)

$$($(1)_BUILD)/$(2).odb: $$($(1)_BUILD)/stamps/$(2).md5
	env $$($(1)_ENV) \
		$$(call PNR_RUN,$(FLOW_DIR)/stages/$(2).tcl,$$($(1)_BUILD)/logs/$(2).log) \
		|| { tail -20 $$($(1)_BUILD)/logs/$(2).log; exit 1; }

.PHONY: $(2)-$(1)
$(2)-$(1): $$($(1)_BUILD)/$(2).odb
endef

$(foreach design,$(FLOW_DESIGNS),$(eval $(call design_rules,$(design))))

# EQUIVALENCE
# The netlist of the last stage that CI reaches is proved against the RTL, with
# scan held off and the scan outputs taken away on both sides.
define equiv_rules
$$($(1)_BUILD)/equiv/pass: $$($(1)_BUILD)/$(2).odb tools/equiv.sh
	rm -rf $$($(1)_BUILD)/equiv
	mkdir -p $$($(1)_BUILD)/equiv/inputs
	env DESIGN_TOP=$(1) RTL_FILES="$$($(1)_RTL)" SETUP_TCL=$$($(1)_SETUP) \
		NETLIST=$$($(1)_BUILD)/$(2).v STAGES_DIR=$$($(1)_BUILD)/synth/stages \
		WORK_DIR=$$($(1)_BUILD)/equiv CLOCKS="$$(EQUIV_CLOCKS_$(1))" \
		$$(EQUIV_RUN) > $$($(1)_BUILD)/logs/equiv.log 2>&1 \
		|| { tail -30 $$($(1)_BUILD)/logs/equiv.log; exit 1; }
	touch $$@

.PHONY: equiv-$(1)
equiv-$(1): $$($(1)_BUILD)/equiv/pass
endef

EQUIV_CLOCKS_rx_module := rx_clk core_clk
$(eval $(call equiv_rules,rx_module,place))

# CI
# The partition through global placement, its checks, and the equivalence of
# the placed netlist with the RTL.
.PHONY: ci-rx_module
ci-rx_module: place-rx_module equiv-rx_module
