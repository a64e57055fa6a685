# SPARE CELLS (RELEASE 1.1)
# Each level's 1.1 layout is its 1.0 routed database with spare clusters
# added by eco/spares/spares.tcl. The 1.0 databases come from their own
# rules, which this file leaves as they are. The partition comes first, and
# the top takes the 1.1 partition's views and GDS.
SPARE_DIR := eco/spares
SPARE_DISTANCE := 25
SPARE_SPREAD := 3
SPARE_STEP := 1

# Cluster counts that the plan derived from each 1.0 layout; the stage stops
# if its plan differs, and the spare check holds the final layout to them.
SPARE_CLUSTERS_rx_module := 17
SPARE_CLUSTERS_rxdk_top := 58

# Bands of spare area over standard-cell area, percent
SPARE_SHARE_rx_module := 1.0 2.0
SPARE_SHARE_rxdk_top := 2.5 4.5
rx_module_SPARE_LEFS = $(PARTITION_LEFS)
rxdk_top_SPARE_LEFS = $(TOP_LEFS)

SPARE_PRIMARY_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
rx_module_spares_ENV :=
rxdk_top_spares_ENV = PARTITION_VIEWS=$(rx_module_spares_VIEWS)

define spare_rules
$(1)_spares_BUILD := $(BUILD_ROOT)/$(1)_spares
$(1)_spares_VIEWS := $$($(1)_spares_BUILD)/views

# SPARE SET
# The functions that the level's own netlist uses most, in drive strengths
# that its don't-use list allows
$$($(1)_spares_BUILD)/reports/spare_set.tsv: $$($(1)_BUILD)/finish.odb $(SPARE_DIR)/choose_set.py $$($(1)_SETUP)
	@mkdir -p $$(dir $$@)
	python3 $(SPARE_DIR)/choose_set.py $$($(1)_BUILD)/finish.v --lef $(SPARE_PRIMARY_LEF) \
		--vt "$$$$(echo 'source $$($(1)_SETUP); puts $$$$primary_vt' | tclsh)" \
		--dont-use "$$$$(echo 'source $$($(1)_SETUP); puts $$$$dont_use' | tclsh)" \
		--output $$@ > $$($(1)_spares_BUILD)/reports/spare_set.txt || { cat $$($(1)_spares_BUILD)/reports/spare_set.txt; exit 1; }
	@cat $$($(1)_spares_BUILD)/reports/spare_set.txt

# ECO
$$($(1)_spares_BUILD)/stamps/finish.md5: $$($(1)_BUILD)/finish.odb $$($(1)_spares_BUILD)/reports/spare_set.tsv flow-force
	$$(call stamp_recipe,$$($(1)_BUILD)/finish.odb $$($(1)_spares_BUILD)/reports/spare_set.tsv $$($(1)_SDC_INPUTS) $$($(1)_SETUP) $(FLOW_DIR)/$(1)/clock.tcl $(LIB_SCRIPTS) \
		$(SPARE_DIR)/spares.tcl $(SPARE_DIR)/plan.py $$($(1)_spares_LIBS),$(SPARE_DISTANCE) $(SPARE_SPREAD) $(SPARE_STEP) $$(SPARE_CLUSTERS_$(1)))

$$($(1)_spares_BUILD)/finish.odb: $$($(1)_spares_BUILD)/stamps/finish.md5
	@mkdir -p $$($(1)_spares_BUILD)/logs
	cp $$($(1)_BUILD)/reports/scan_chains.rpt $$($(1)_spares_BUILD)/reports/
	env $$($(1)_ENV) BUILD_DIR=$$($(1)_spares_BUILD) START_DB=$$($(1)_BUILD)/finish.odb $$($(1)_spares_ENV) \
		SPARE_DIR=$(SPARE_DIR) SPARE_SET=$$($(1)_spares_BUILD)/reports/spare_set.tsv \
		SPARE_DISTANCE=$(SPARE_DISTANCE) SPARE_SPREAD=$(SPARE_SPREAD) SPARE_STEP=$(SPARE_STEP) \
		SPARE_CLUSTERS=$$(SPARE_CLUSTERS_$(1)) \
		$$(call PNR_RUN,$(SPARE_DIR)/spares.tcl,$$($(1)_spares_BUILD)/logs/spares.log) \
		|| { tail -20 $$($(1)_spares_BUILD)/logs/spares.log; exit 1; }

# VIEWS
# As at 1.0: the abstract, and one Liberty model a corner in a session of its own
$$($(1)_spares_VIEWS)/$(1).lef: $$($(1)_spares_BUILD)/finish.odb
	@mkdir -p $$(dir $$@)
	env SETUP_TCL=$$($(1)_SETUP) VIEW=lef DATABASE=$$< OUTPUT=$$@ $$($(1)_spares_ENV) \
		$$(call PNR_RUN,$(FLOW_DIR)/lib/write_view.tcl,$$($(1)_spares_BUILD)/logs/view_lef.log) \
		|| { tail -20 $$($(1)_spares_BUILD)/logs/view_lef.log; exit 1; }

$$($(1)_spares_VIEWS)/$(1)_%.lib: $$($(1)_spares_BUILD)/finish.odb $$($(1)_VIEWS)/sdc/func.sdc
	@mkdir -p $$(dir $$@)
	env SETUP_TCL=$$($(1)_SETUP) VIEW=$$* DATABASE=$$< SPEF=$$($(1)_spares_BUILD)/finish.spef \
		VIEW_SDC=$$($(1)_VIEWS)/sdc/func.sdc OUTPUT=$$@ $$($(1)_spares_ENV) \
		$$(call PNR_RUN,$(FLOW_DIR)/lib/write_view.tcl,$$($(1)_spares_BUILD)/logs/view_$$*.log) \
		|| { tail -20 $$($(1)_spares_BUILD)/logs/view_$$*.log; exit 1; }

# GDS
$$($(1)_spares_BUILD)/finish.gds: $$($(1)_spares_BUILD)/finish.odb $(FLOW_DIR)/lib/stream_gds.sh $(SPARE_DIR)/gds_setup.tcl
	env SETUP_TCL=$(SPARE_DIR)/gds_setup.tcl LEVEL_SETUP=$$($(1)_SETUP) PARTITION_GDS=$$(rx_module_spares_BUILD)/finish.gds \
		$$($(1)_spares_ENV) DESIGN_TOP=$(1) DEF=$$($(1)_spares_BUILD)/finish.def GDS=$$@ \
		sh $(FLOW_DIR)/lib/stream_gds.sh > $$($(1)_spares_BUILD)/logs/gds.log 2>&1 \
		|| { tail -20 $$($(1)_spares_BUILD)/logs/gds.log; exit 1; }

# SPARE CHECK
# The final DEF against the plan's cluster count, the distance rule and the
# level's band of spare area; the list goes into the hand-off.
spare-list-$(1): $$($(1)_spares_BUILD)/finish.odb
	python3 scripts/check_spares.py $$($(1)_spares_BUILD)/finish.def $$(addprefix --lef ,$$($(1)_SPARE_LEFS)) \
		--set $$($(1)_spares_BUILD)/reports/spare_set.tsv --clusters $$(SPARE_CLUSTERS_$(1)) \
		--distance $(SPARE_DISTANCE) --share $$(SPARE_SHARE_$(1)) --list $$($(1)_spares_BUILD)/reports/spare_list.tsv

# PICTURE
# The macros and the spare clusters alone, for the documents
$$($(1)_spares_BUILD)/spares.png: $$($(1)_spares_BUILD)/finish.odb $(SPARE_DIR)/image.tcl
	env QT_QPA_PLATFORM=offscreen SETUP_TCL=$$($(1)_SETUP) $$($(1)_spares_ENV) DEF=$$($(1)_spares_BUILD)/finish.def IMAGE=$$@ \
		openroad -no_splash -exit $(SPARE_DIR)/image.tcl > $$($(1)_spares_BUILD)/logs/image.log 2>&1 \
		|| { tail -20 $$($(1)_spares_BUILD)/logs/image.log; exit 1; }

.PHONY: spares-$(1) views-$(1)_spares gds-$(1)_spares spare-list-$(1) spares-image-$(1)
spares-image-$(1): $$($(1)_spares_BUILD)/spares.png
spares-$(1): $$($(1)_spares_BUILD)/finish.odb
views-$(1)_spares: $$($(1)_spares_VIEWS)/$(1).lef $$(foreach corner,slow typical fast,$$($(1)_spares_VIEWS)/$(1)_$$(corner).lib)
gds-$(1)_spares: $$($(1)_spares_BUILD)/finish.gds
endef

rxdk_top_spares_LIBS = $(foreach corner,slow typical fast,$(rx_module_spares_VIEWS)/rx_module_$(corner).lib) \
	$(rx_module_spares_VIEWS)/rx_module.lef
$(foreach level,rx_module rxdk_top,$(eval $(call spare_rules,$(level))))

# The top streams the 1.1 partition's GDS into its own
$(rxdk_top_spares_BUILD)/finish.gds: $(rx_module_spares_BUILD)/finish.gds
