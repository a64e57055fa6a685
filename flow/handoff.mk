# Hand-off of both levels, included after eco/spares/spares.mk. `make handoff`
# writes release 1.1 from the spare builds into build/handoff/, and `make
# handoff-1.0` writes release 1.0 into build/handoff_1.0/. Each level's folder
# is written anew, and its manifest comes last.

HANDOFF_DIR := $(BUILD_ROOT)/handoff
HANDOFF_DIR_1.0 := $(BUILD_ROOT)/handoff_1.0
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS := rx_module rxdk_top

# An input that exists is taken as it stands, and only a missing one is built
# by its own rule ($(2), or the file itself). The views and GDS rules compare
# times with the flow's scripts, which a fresh checkout makes newer than every
# build, so depending on existing files would rebuild both layouts.
handoff_input = $(if $(wildcard $(1)),,$(or $(2),$(1)))

# Modes as the sign-off configuration lists them. Only the recipes read them,
# so that a missing configuration stops its own hand-off and nothing else.
handoff_modes = $(if $(wildcard signoff/$(1).toml),$(shell python3 -c "import sys, tomllib; \
	print(' '.join(mode['name'] for mode in tomllib.load(open(sys.argv[1], 'rb')).get('mode', [])))" signoff/$(1).toml))

.PHONY: handoff handoff-1.0 handoff-check handoff-check-1.0 \
	$(addprefix handoff-files-,$(HANDOFF_LEVELS) $(addsuffix _spares,$(HANDOFF_LEVELS)))

# SIGN-OFF RUNS
# The parasitics and constraints come from the level's sign-off run, which the
# hand-off does not start.
$(foreach run,$(HANDOFF_LEVELS) $(addsuffix _spares,$(HANDOFF_LEVELS)),$(BUILD_ROOT)/signoff/$(run)/report.json):
	@echo "FAIL cannot run: no sign-off run in $(@D); run signoff run signoff/$(notdir $(@D)).toml first"
	@exit 1

# SPARE LISTS
# The spare check writes each 1.1 level's list from its final DEF
# (scripts/check_spares.py --list). The rule below is a pattern rule, so that
# an explicit rule that writes a list takes precedence over it.
rx_module_SPARE_LIST = $(rx_module_spares_BUILD)/reports/spare_list.tsv
rxdk_top_SPARE_LIST = $(rxdk_top_spares_BUILD)/reports/spare_list.tsv

$(BUILD_ROOT)/%_spares/reports/spare_list.tsv:
	@echo "FAIL cannot run: no spare list $@; run scripts/check_spares.py with --list on the final DEF first"
	@exit 1

# PARTITION VIEWS READ BY THE TOP
# The md5 of the views goes into a record before the top's floorplan, which is
# rebuilt whenever the views change. Order-only, so that the record's own time
# never rebuilds the floorplan. The 1.1 top starts from the 1.0 top database,
# so this record of 1.0 stands for both releases.
HANDOFF_VIEW_RECORD := $(rxdk_top_BUILD)/stamps/partition_views.md5

$(HANDOFF_VIEW_RECORD): $(PARTITION_VIEW_FILES) flow-force
	$(call stamp_recipe,$(PARTITION_VIEW_FILES),)

$(rxdk_top_BUILD)/floorplan.odb: | $(HANDOFF_VIEW_RECORD)

# FILES OF ONE LEVEL
# $(1) is the level, $(2) the suffix of the release's builds (empty for 1.0,
# _spares for 1.1, which adds the spare list) and $(3) the hand-off folder.
define handoff_rules
$(1)$(2)_HANDOFF := $(3)/$(1)
$(1)$(2)_SIGNOFF := $(BUILD_ROOT)/signoff/$(1)$(2)
$(1)$(2)_MODES = $$(call handoff_modes,$(1)$(2))
$(1)$(2)_HANDOFF_INPUTS = $$(call handoff_input,$$($(1)$(2)_BUILD)/finish.gds) \
	$$(foreach view,$$($(1)$(2)_VIEWS)/$(1).lef $$(foreach corner,slow typical fast,$$($(1)$(2)_VIEWS)/$(1)_$$(corner).lib), \
		$$(call handoff_input,$$(view))) \
	$$(foreach file,finish.v finish.def reports/scan_chains.tsv reports/scan_chains.rpt, \
		$$(call handoff_input,$$($(1)$(2)_BUILD)/$$(file),$$($(1)$(2)_BUILD)/finish.odb)) \
	$$(call handoff_input,$$($(1)$(2)_SIGNOFF)/report.json) \
	$(if $(2),$$(call handoff_input,$$($(1)_SPARE_LIST)))

handoff-files-$(1)$(2): $$($(1)$(2)_HANDOFF_INPUTS)
	@test -n "$$($(1)$(2)_MODES)" || { echo "FAIL cannot run: no [[mode]] in signoff/$(1)$(2).toml"; exit 1; }
	rm -rf $$($(1)$(2)_HANDOFF)
	mkdir -p $$($(1)$(2)_HANDOFF)/spef $$($(1)$(2)_HANDOFF)/sdc/source $$($(1)$(2)_HANDOFF)/test

	cp $$($(1)$(2)_BUILD)/finish.gds $$($(1)$(2)_HANDOFF)/$(1).gds
	cp $$($(1)$(2)_VIEWS)/$(1).lef $$($(1)$(2)_VIEWS)/$(1)_slow.lib $$($(1)$(2)_VIEWS)/$(1)_typical.lib \
		$$($(1)$(2)_VIEWS)/$(1)_fast.lib $$($(1)$(2)_HANDOFF)/
	cp $$($(1)$(2)_BUILD)/finish.v $$($(1)$(2)_HANDOFF)/$(1).v

	for corner in $(HANDOFF_CORNERS); do \
		cp $$($(1)$(2)_SIGNOFF)/parasitics/$$$$corner.spef $$($(1)$(2)_HANDOFF)/spef/$(1)_$$$$corner.spef || exit 1; \
	done
	for mode in $$($(1)$(2)_MODES); do for corner in $(HANDOFF_CORNERS); do \
		cp $$($(1)$(2)_SIGNOFF)/timing/$$$$mode/$$$$corner/effective.sdc \
			$$($(1)$(2)_HANDOFF)/sdc/$(1)_$$$${mode}_$$$$corner.sdc || exit 1; \
	done; done
	cp $$($(1)_SDC_INPUTS) $$($(1)$(2)_HANDOFF)/sdc/source/

	python3 scripts/pin_order.py $$($(1)$(2)_BUILD)/finish.def --output $$($(1)$(2)_HANDOFF)/$(1)_pins.tsv
	python3 scripts/scan_handoff.py $$(call $(1)_SCAN_LEVELS,$(2)) --output $$($(1)$(2)_HANDOFF)/test
	python3 scripts/bist_handoff.py --level $(1) $$(call $(1)_BIST_DEFS,$(2)) --output $$($(1)$(2)_HANDOFF)/test
	$(if $(2),cp $$($(1)_SPARE_LIST) $$($(1)$(2)_HANDOFF)/$(1)_spares.tsv)
endef

# Scan reports and final DEFs of a release, by its build suffix
rx_module_SCAN_LEVELS = --partition rx_module=$(rx_module$(1)_BUILD)/reports/scan_chains.tsv,$(rx_module$(1)_BUILD)/reports/scan_chains.rpt
rxdk_top_SCAN_LEVELS = $(call rx_module_SCAN_LEVELS,$(1)) \
	--top rxdk_top=$(rxdk_top$(1)_BUILD)/reports/scan_chains.tsv,$(rxdk_top$(1)_BUILD)/reports/scan_chains.rpt \
	--rtl rtl/top/rxdk_top.sv
rx_module_BIST_DEFS = --def rx_module=$(rx_module$(1)_BUILD)/finish.def
rxdk_top_BIST_DEFS = $(call rx_module_BIST_DEFS,$(1)) --def rxdk_top=$(rxdk_top$(1)_BUILD)/finish.def

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level),,$(HANDOFF_DIR_1.0))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level),_spares,$(HANDOFF_DIR))))

# The BIST description of the top names the partition's macros from its DEF
handoff-files-rxdk_top: $(rx_module_HANDOFF_INPUTS)
handoff-files-rxdk_top_spares: $(rx_module_spares_HANDOFF_INPUTS)

# CHECK OF 1.0
# The partition's copies against the record of the top's floorplan, the files
# that the top's sign-off configuration names and the inputs of its run.
handoff-check-1.0: $(addprefix handoff-files-,$(HANDOFF_LEVELS)) $(call handoff_input,$(HANDOFF_VIEW_RECORD))
	python3 scripts/handoff_check.py --copies $(rx_module_HANDOFF) --record $(HANDOFF_VIEW_RECORD) \
		--config signoff/rxdk_top.toml --report $(rxdk_top_SIGNOFF)/report.json \
		--passed $(rx_module_SIGNOFF)/report.json --passed $(rxdk_top_SIGNOFF)/report.json

# CHECK OF 1.1
# The 1.1 top keeps the 1.0 floorplan, so the partition's LEF is held to the
# 1.0 record and its pin order to that of the 1.0 partition. Its Liberty
# differs from 1.0's because the spares change the parasitics, so it is held,
# with the GDS, only to the 1.1 top's configuration and sign-off run.
HANDOFF_PINS_1.0 := $(rx_module_spares_BUILD)/reports/pin_order_1.0.tsv

handoff-check: $(addprefix handoff-files-,$(addsuffix _spares,$(HANDOFF_LEVELS))) $(call handoff_input,$(HANDOFF_VIEW_RECORD)) \
		$(call handoff_input,$(rx_module_BUILD)/finish.def,$(rx_module_BUILD)/finish.odb)
	python3 scripts/pin_order.py $(rx_module_BUILD)/finish.def --output $(HANDOFF_PINS_1.0)
	python3 scripts/handoff_check.py --copies $(rx_module_spares_HANDOFF) --record $(HANDOFF_VIEW_RECORD) --record-views lef \
		--pins $(rx_module_spares_HANDOFF)/rx_module_pins.tsv $(HANDOFF_PINS_1.0) \
		--config signoff/rxdk_top_spares.toml --report $(rxdk_top_spares_SIGNOFF)/report.json \
		--passed $(rx_module_spares_SIGNOFF)/report.json --passed $(rxdk_top_spares_SIGNOFF)/report.json

# MANIFEST
handoff: handoff-check
handoff: HANDOFF_FOLDER = $(HANDOFF_DIR)
handoff-1.0: handoff-check-1.0
handoff-1.0: HANDOFF_FOLDER = $(HANDOFF_DIR_1.0)

handoff handoff-1.0:
	for level in $(HANDOFF_LEVELS); do \
		( cd $(HANDOFF_FOLDER)/$$level && { printf 'file\tbytes\tmd5\n'; \
			find . -type f ! -name 'manifest.tsv*' -printf '%P\n' | sort | while read -r file; do \
				printf '%s\t%s\t%s\n' "$$file" "$$(stat -c %s "$$file")" "$$(md5sum < "$$file" | cut -d' ' -f1)"; \
			done; } > manifest.tsv.new && mv manifest.tsv.new manifest.tsv ) || exit 1; \
	done
	@du -sh $(addprefix $(HANDOFF_FOLDER)/,$(HANDOFF_LEVELS))
