# Hand-off of both levels into build/handoff/. Each level's folder is written
# anew, and its manifest comes last.

HANDOFF_DIR := $(BUILD_ROOT)/handoff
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

.PHONY: handoff handoff-check $(addprefix handoff-files-,$(HANDOFF_LEVELS))

# SIGN-OFF RUNS
# The parasitics and constraints come from the level's sign-off run, which the
# hand-off does not start.
$(foreach run,$(HANDOFF_LEVELS),$(BUILD_ROOT)/signoff/$(run)/report.json):
	@echo "FAIL cannot run: no sign-off run in $(@D); run signoff run signoff/$(notdir $(@D)).toml first"
	@exit 1

# PARTITION VIEWS READ BY THE TOP
# The md5 of the views goes into a record before the top's floorplan, which is
# rebuilt whenever the views change. Order-only, so that the record's own time
# never rebuilds the floorplan.
HANDOFF_VIEW_RECORD := $(rxdk_top_BUILD)/stamps/partition_views.md5

$(HANDOFF_VIEW_RECORD): $(PARTITION_VIEW_FILES) flow-force
	$(call stamp_recipe,$(PARTITION_VIEW_FILES),)

$(rxdk_top_BUILD)/floorplan.odb: | $(HANDOFF_VIEW_RECORD)

# FILES OF ONE LEVEL
define handoff_rules
$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)
$(1)_SIGNOFF := $(BUILD_ROOT)/signoff/$(1)
$(1)_MODES = $$(call handoff_modes,$(1))
$(1)_HANDOFF_INPUTS = $$(call handoff_input,$$($(1)_BUILD)/finish.gds) \
	$$(foreach view,$$($(1)_VIEWS)/$(1).lef $$(foreach corner,slow typical fast,$$($(1)_VIEWS)/$(1)_$$(corner).lib), \
		$$(call handoff_input,$$(view))) \
	$$(foreach file,finish.v finish.def reports/scan_chains.tsv reports/scan_chains.rpt, \
		$$(call handoff_input,$$($(1)_BUILD)/$$(file),$$($(1)_BUILD)/finish.odb)) \
	$$(call handoff_input,$$($(1)_SIGNOFF)/report.json)

handoff-files-$(1): $$($(1)_HANDOFF_INPUTS)
	@test -n "$$($(1)_MODES)" || { echo "FAIL cannot run: no [[mode]] in signoff/$(1).toml"; exit 1; }
	rm -rf $$($(1)_HANDOFF)
	mkdir -p $$($(1)_HANDOFF)/spef $$($(1)_HANDOFF)/sdc/source $$($(1)_HANDOFF)/test

	cp $$($(1)_BUILD)/finish.gds $$($(1)_HANDOFF)/$(1).gds
	cp $$($(1)_VIEWS)/$(1).lef $$($(1)_VIEWS)/$(1)_slow.lib $$($(1)_VIEWS)/$(1)_typical.lib \
		$$($(1)_VIEWS)/$(1)_fast.lib $$($(1)_HANDOFF)/
	cp $$($(1)_BUILD)/finish.v $$($(1)_HANDOFF)/$(1).v

	for corner in $(HANDOFF_CORNERS); do \
		cp $$($(1)_SIGNOFF)/parasitics/$$$$corner.spef $$($(1)_HANDOFF)/spef/$(1)_$$$$corner.spef || exit 1; \
	done
	for mode in $$($(1)_MODES); do for corner in $(HANDOFF_CORNERS); do \
		cp $$($(1)_SIGNOFF)/timing/$$$$mode/$$$$corner/effective.sdc \
			$$($(1)_HANDOFF)/sdc/$(1)_$$$${mode}_$$$$corner.sdc || exit 1; \
	done; done
	cp $$($(1)_SDC_INPUTS) $$($(1)_HANDOFF)/sdc/source/

	python3 scripts/pin_order.py $$($(1)_BUILD)/finish.def --output $$($(1)_HANDOFF)/$(1)_pins.tsv
	python3 scripts/scan_handoff.py $$($(1)_SCAN_LEVELS) --output $$($(1)_HANDOFF)/test
	python3 scripts/bist_handoff.py --level $(1) $$($(1)_BIST_DEFS) --output $$($(1)_HANDOFF)/test
endef

# Scan reports and final DEFs
rx_module_SCAN_LEVELS = --partition rx_module=$(rx_module_BUILD)/reports/scan_chains.tsv,$(rx_module_BUILD)/reports/scan_chains.rpt
rxdk_top_SCAN_LEVELS = $(rx_module_SCAN_LEVELS) \
	--top rxdk_top=$(rxdk_top_BUILD)/reports/scan_chains.tsv,$(rxdk_top_BUILD)/reports/scan_chains.rpt \
	--rtl rtl/top/rxdk_top.sv
rx_module_BIST_DEFS = --def rx_module=$(rx_module_BUILD)/finish.def
rxdk_top_BIST_DEFS = $(rx_module_BIST_DEFS) --def rxdk_top=$(rxdk_top_BUILD)/finish.def

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# The BIST description of the top names the partition's macros from its DEF
handoff-files-rxdk_top: $(rx_module_HANDOFF_INPUTS)

# CHECK
# The partition's copies against the record of the top's floorplan, the files
# that the top's sign-off configuration names and the inputs of its run.
handoff-check: $(addprefix handoff-files-,$(HANDOFF_LEVELS)) $(call handoff_input,$(HANDOFF_VIEW_RECORD))
	python3 scripts/handoff_check.py --copies $(rx_module_HANDOFF) --record $(HANDOFF_VIEW_RECORD) \
		--config signoff/rxdk_top.toml --report $(rxdk_top_SIGNOFF)/report.json \
		--passed $(rx_module_SIGNOFF)/report.json --passed $(rxdk_top_SIGNOFF)/report.json

# MANIFEST
handoff: handoff-check
	for level in $(HANDOFF_LEVELS); do \
		( cd $(HANDOFF_DIR)/$$level && { printf 'file\tbytes\tmd5\n'; \
			find . -type f ! -name 'manifest.tsv*' -printf '%P\n' | sort | while read -r file; do \
				printf '%s\t%s\t%s\n' "$$file" "$$(stat -c %s "$$file")" "$$(md5sum < "$$file" | cut -d' ' -f1)"; \
			done; } > manifest.tsv.new && mv manifest.tsv.new manifest.tsv ) || exit 1; \
	done
	@du -sh $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))
