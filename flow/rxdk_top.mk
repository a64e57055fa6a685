# Layout flow of the top, included after flow/flow.mk. The top takes the same
# stage scripts as the partition, with rx_module as a hardened block.

$(eval $(call design_rules,rxdk_top))

# RTL FILES
# rx_module is a block of its own, so its RTL stays out of the top's synthesis,
# which takes the partition from its timing model.
rxdk_top_RTL = $(filter-out rtl/rx_module/%,$(call rtl_files,rxdk_top))

# PARTITION VIEWS
# The top reads the views that the partition's flow writes from its finished
# layout. Before those exist, an abstract can stand in: the LEF from the
# partition's floorplan, which fixes the outline and pins, and one timing
# model per corner from the stage named here, each in a session of its own
# (PARTITION_VIEWS=$(PARTITION_ABSTRACT)).
RX_MODULE_MODEL_STAGE ?= route
PARTITION_ABSTRACT := $(rxdk_top_BUILD)/abstract
PARTITION_VIEWS ?= $(rx_module_VIEWS)
export PARTITION_VIEWS
PARTITION_VIEW_FILES = $(PARTITION_VIEWS)/rx_module.lef \
	$(foreach corner,slow fast typical,$(PARTITION_VIEWS)/rx_module_$(corner).lib)

$(PARTITION_ABSTRACT)/rx_module.lef: $(rx_module_BUILD)/floorplan.odb $(FLOW_DIR)/rxdk_top/partition_lef.tcl
	@mkdir -p $(dir $@) $(rxdk_top_BUILD)/logs
	env PARTITION_SETUP=$(rx_module_SETUP) PARTITION_DB=$< OUTPUT=$@ \
		$(call PNR_RUN,$(FLOW_DIR)/rxdk_top/partition_lef.tcl,$(rxdk_top_BUILD)/logs/partition_lef.log) \
		|| { tail -20 $(rxdk_top_BUILD)/logs/partition_lef.log; exit 1; }

$(PARTITION_ABSTRACT)/rx_module_%.lib: $(rx_module_BUILD)/$(RX_MODULE_MODEL_STAGE).odb $(FLOW_DIR)/rxdk_top/partition_model.tcl
	@mkdir -p $(dir $@) $(rxdk_top_BUILD)/logs
	env PARTITION_SETUP=$(rx_module_SETUP) PARTITION_DB=$< PARTITION_SDC=$(rx_module_SDC) \
		CORNER=$* OUTPUT=$@ \
		$(call PNR_RUN,$(FLOW_DIR)/rxdk_top/partition_model.tcl,$(rxdk_top_BUILD)/logs/partition_model_$*.log) \
		|| { tail -20 $(rxdk_top_BUILD)/logs/partition_model_$*.log; exit 1; }

.PHONY: abstract-rxdk_top review-rxdk_top
abstract-rxdk_top: $(PARTITION_VIEW_FILES)

$(rxdk_top_BUILD)/synth.v: $(PARTITION_VIEWS)/rx_module_slow.lib
$(rxdk_top_BUILD)/floorplan.odb: $(PARTITION_VIEW_FILES)

# REVIEW OF THE PLACEMENT
# Utilization, channels, unit positions, the PHY input paths and a picture.
$(rxdk_top_BUILD)/reports/review.rpt: $(rxdk_top_BUILD)/place.odb $(FLOW_DIR)/rxdk_top/review.tcl
	env $(rxdk_top_ENV) \
		$(call PNR_RUN,$(FLOW_DIR)/rxdk_top/review.tcl,$(rxdk_top_BUILD)/logs/review.log) \
		|| { tail -20 $(rxdk_top_BUILD)/logs/review.log; exit 1; }

$(rxdk_top_BUILD)/place.png: $(rxdk_top_BUILD)/place.odb $(FLOW_DIR)/rxdk_top/image.tcl
	env QT_QPA_PLATFORM=offscreen SETUP_TCL=$(rxdk_top_SETUP) FLOW_DIR=$(FLOW_DIR) \
		DEF=$(rxdk_top_BUILD)/place.def IMAGE=$@ \
		openroad -no_splash -exit $(FLOW_DIR)/rxdk_top/image.tcl > $(rxdk_top_BUILD)/logs/image.log 2>&1 \
		|| { tail -20 $(rxdk_top_BUILD)/logs/image.log; exit 1; }

review-rxdk_top: $(rxdk_top_BUILD)/reports/review.rpt $(rxdk_top_BUILD)/place.png

# The finished layout, for the README
$(rxdk_top_BUILD)/layout.png: $(rxdk_top_BUILD)/finish.odb $(FLOW_DIR)/rxdk_top/image.tcl
	env QT_QPA_PLATFORM=offscreen SETUP_TCL=$(rxdk_top_SETUP) FLOW_DIR=$(FLOW_DIR) \
		DEF=$(rxdk_top_BUILD)/finish.def IMAGE=$@ \
		openroad -no_splash -exit $(FLOW_DIR)/rxdk_top/image.tcl > $(rxdk_top_BUILD)/logs/layout_image.log 2>&1 \
		|| { tail -20 $(rxdk_top_BUILD)/logs/layout_image.log; exit 1; }

# GDS
# The partition's layout goes into the top's stream with the cells' own.
$(rxdk_top_BUILD)/finish.gds: $(rx_module_BUILD)/finish.gds
