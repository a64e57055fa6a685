# Guillemot-RXDK build: tests, layout flow of both levels and sign-off.

SHELL := /bin/bash

.PHONY: all test ci model lint bench checks signoff

all: ci

# The kit and the flow's platform files, where the machine installs them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/flow.mk
include flow/rxdk_top.mk
include tests/fourstate.mk
include tests/scan_shift.mk
include tools/bist_netlist.mk
include eco/spares/spares.mk
include flow/handoff.mk
include eco/realign_guard/guard.mk

# TESTS
# The lock, the bench, its mutants and its coverage at both levels, since RTL freeze.
SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage

bench:
	signoff run signoff/rxdk_top.toml --only $(SIGNOFF_ONLY) --out build/signoff/bench_rxdk_top
	signoff run signoff/rx_module.toml --only $(SIGNOFF_ONLY) --out build/signoff/bench_rx_module

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module rxdk_top \
		$$(python3 -c "import json; print(' '.join(json.load(open('designs/rxdk_top.json'))['files']))") macros/*.sv

checks:
	bash tests/run_checks.sh

# PLACED PARTITION CHECKS
# The floorplan, scan and Vt targets on the placed partition, and the sign-off
# command's early checks of constraints and taps on both levels. The top is
# synthesized against views of the placed partition here, so CI needs no
# partition clock tree.
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PARTITION_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeregfile_128x64.lef

.PHONY: check-placed-rx_module early-rx_module early-rxdk_top

check-placed-rx_module: place-rx_module
	python3 scripts/check_floorplan.py --placed rx_module build/rx_module/place.def flow/rx_module/setup.tcl $(PARTITION_LEFS)
	python3 scripts/check_scan.py build/rx_module/reports/scan_chains.tsv
	python3 scripts/check_vt.py build/rx_module/place.def

early-rx_module: place-rx_module
	signoff run signoff/rx_module.toml --early build/rx_module/place.def --out build/signoff/early_rx_module

early-rxdk_top:
	$(MAKE) abstract-rxdk_top synth-rxdk_top RX_MODULE_MODEL_STAGE=place PARTITION_VIEWS=$(PARTITION_ABSTRACT)
	signoff run signoff/rxdk_top.toml --early build/rxdk_top/synth.v -D partition_views=$(PARTITION_ABSTRACT) \
		--out build/signoff/early_rxdk_top

# FLAT TIMING
# Both levels' final netlists and parasitics from their sign-off runs, every
# mode at SS and FF, each in a session of its own, four at a time.
FLAT_DIR := build/flat_timing
FLAT_SESSIONS := $(foreach mode,func shift capture mbist,$(foreach corner,slow fast,$(mode)_$(corner)))

.PHONY: flat-timing flat-timing-sessions

flat-timing:
	rm -f $(FLAT_DIR)/*.summary
	$(MAKE) -j4 flat-timing-sessions
	env FLAT_GATHER=1 tclsh scripts/flat_timing.tcl

flat-timing-sessions: $(addprefix $(FLAT_DIR)/,$(addsuffix .summary,$(FLAT_SESSIONS)))

$(FLAT_DIR)/%.summary:
	@mkdir -p $(FLAT_DIR)
	env FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
		sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
		|| { tail -5 $(FLAT_DIR)/$*.log; exit 1; }

# SIGN-OFF
# From a clean build/: Release 1.1 builds both levels' 1.0 databases by their
# own rules, adds the spare clusters to each, and signs off the partition and
# then the top. Flat timing, the scan shift and four-state simulations, memory
# BIST on the whole final netlist, the target scripts and the hand-off follow.
# Only a sign-off verdict of SIGNOFF PASS lets the run go on. signoff-1.0
# signs off Release 1.0 in the same way.
SIGNOFF_FLAGS ?=
TOP_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeram7_64x256.lef $(PARTITION_VIEWS)/rx_module.lef

# Inputs of the project steps for Release 1.1
RELEASE_1.1 := FLAT_PARTITION_RUN=rx_module_spares FLAT_TOP_RUN=rxdk_top_spares FLAT_DIR=build/flat_timing_1.1 \
	SCAN_PARTITION_NETLIST=build/rx_module_spares/finish.v SCAN_TOP_NETLIST=build/rxdk_top_spares/finish.v \
	SCAN_PARTITION_CHAINS=build/rx_module_spares/reports/scan_chains.tsv \
	SCAN_PARTITION_REPORT=build/rx_module_spares/reports/scan_chains.rpt \
	SCAN_TOP_CHAINS=build/rxdk_top_spares/reports/scan_chains.tsv \
	SCAN_TOP_REPORT=build/rxdk_top_spares/reports/scan_chains.rpt SCAN_SIM_DIR=build/scan_sim_1.1 \
	FOURSTATE_PARTITION=build/rx_module_spares/finish.v FOURSTATE_TOP=build/rxdk_top_spares/finish.v \
	FOURSTATE_DIR=build/fourstate_1.1 \
	BIST_NETLIST_PARTITION=build/rx_module_spares/finish.v BIST_NETLIST_TOP=build/rxdk_top_spares/finish.v \
	BIST_NETLIST_DIR=build/bist_netlist_1.1

.PHONY: signoff-1.0 signoff-rx_module signoff-rxdk_top signoff-rx_module_spares signoff-rxdk_top_spares \
	targets targets-1.0

signoff:
	$(MAKE) signoff-rx_module_spares
	$(MAKE) signoff-rxdk_top_spares
	$(MAKE) flat-timing $(RELEASE_1.1)
	$(MAKE) scan-shift $(RELEASE_1.1)
	$(MAKE) fourstate $(RELEASE_1.1)
	$(MAKE) bist-netlist $(RELEASE_1.1)
	$(MAKE) bist-netlist-fault $(RELEASE_1.1)
	$(MAKE) targets
	$(MAKE) handoff

signoff-1.0:
	$(MAKE) signoff-rx_module
	$(MAKE) signoff-rxdk_top
	$(MAKE) flat-timing
	$(MAKE) scan-shift
	$(MAKE) fourstate
	$(MAKE) bist-netlist
	$(MAKE) bist-netlist-fault
	$(MAKE) targets-1.0
	$(MAKE) handoff-1.0

define signoff_run
	@mkdir -p $(BUILD_ROOT)/logs
	set -o pipefail; signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD_ROOT)/logs/signoff_$(1).log
	@tail -1 $(BUILD_ROOT)/logs/signoff_$(1).log | grep -q '^SIGNOFF PASS' \
		|| { echo "FAIL signoff/$(1).toml is not signed off"; exit 1; }
endef

signoff-rx_module signoff-rxdk_top: signoff-%:
	$(MAKE) finish-$* views-$* gds-$*
	$(call signoff_run,$*)

signoff-rx_module_spares signoff-rxdk_top_spares: signoff-%_spares:
	$(MAKE) spares-$* views-$*_spares gds-$*_spares spare-list-$*
	$(call signoff_run,$*_spares)

# METAL-ONLY ECO REHEARSAL
# The realign guard of eco/realign_guard on the 1.1 partition, and the 1.1 top
# around it, with the project steps of 1.1. Not a release.
REHEARSAL := FLAT_PARTITION_RUN=rx_module_guard FLAT_TOP_RUN=rxdk_top_guard FLAT_DIR=build/flat_timing_guard \
	SCAN_PARTITION_NETLIST=build/rx_module_guard/finish.v SCAN_TOP_NETLIST=build/rxdk_top_spares/finish.v \
	SCAN_PARTITION_CHAINS=build/rx_module_guard/reports/scan_chains.tsv \
	SCAN_PARTITION_REPORT=build/rx_module_guard/reports/scan_chains.rpt \
	SCAN_TOP_CHAINS=build/rxdk_top_spares/reports/scan_chains.tsv \
	SCAN_TOP_REPORT=build/rxdk_top_spares/reports/scan_chains.rpt SCAN_SIM_DIR=build/scan_sim_guard \
	FOURSTATE_PARTITION=build/rx_module_guard/finish.v FOURSTATE_TOP=build/rxdk_top_spares/finish.v \
	FOURSTATE_DIR=build/fourstate_guard \
	BIST_NETLIST_PARTITION=build/rx_module_guard/finish.v BIST_NETLIST_TOP=build/rxdk_top_spares/finish.v \
	BIST_NETLIST_DIR=build/bist_netlist_guard

.PHONY: rehearsal targets-rehearsal frozen-rxdk_top_guard

rehearsal:
	$(MAKE) designs-realign_guard synth-rx_module_guard eco-realign_guard views-realign_guard gds-realign_guard
	$(call signoff_run,rx_module_guard)
	$(MAKE) views-rxdk_top_spares
	$(call signoff_run,rxdk_top_guard)
	$(MAKE) frozen-rxdk_top_guard
	$(MAKE) flat-timing $(REHEARSAL)
	$(MAKE) scan-shift $(REHEARSAL)
	$(MAKE) fourstate $(REHEARSAL)
	$(MAKE) bist-netlist $(REHEARSAL)
	$(MAKE) targets-rehearsal

# The rehearsal top is the 1.1 top unchanged. Its sign-off's frozen check
# compares it with the 1.0 top, as the 1.1 top's does, and this step finds its
# DEF equal to the 1.1 top DEF byte for byte.
FROZEN_START ?= build/rxdk_top_spares/finish.def
FROZEN_FINAL ?= build/rxdk_top_guard/finish.def

frozen-rxdk_top_guard:
	@test -f $(FROZEN_START) -a -f $(FROZEN_FINAL) \
		|| { echo "FAIL cannot run: $(FROZEN_START) or $(FROZEN_FINAL) is missing"; exit 1; }
	@cmp -s $(FROZEN_START) $(FROZEN_FINAL) \
		|| { echo "FAIL $(FROZEN_FINAL) differs from $(FROZEN_START): $$(cmp $(FROZEN_START) $(FROZEN_FINAL) 2>&1 | head -1)"; exit 1; }
	@echo "PASS $(FROZEN_FINAL) equals $(FROZEN_START)"

targets-rehearsal:
	$(call target_scripts,build/rx_module_guard,build/rxdk_top_spares,rx_module_guard,rxdk_top_guard)

# TARGET SCRIPTS
# $(1) and $(2) are the partition's and the top's build folders, $(3) and $(4)
# their sign-off runs.
define target_scripts
	python3 scripts/check_vt.py $(1)/finish.def
	python3 scripts/check_vt.py $(2)/finish.def
	python3 scripts/check_channels.py $(2)/finish.def $(1)/views/rx_module.lef
	python3 scripts/check_scan.py $(1)/reports/scan_chains.tsv
	python3 scripts/check_scan.py $(2)/reports/scan_chains.tsv
	python3 scripts/check_ir_sum.py build/signoff/$(3)/report.json build/signoff/$(4)/report.json
	python3 scripts/check_floorplan.py rx_module $(1)/finish.def flow/rx_module/setup.tcl $(PARTITION_LEFS)
	python3 scripts/check_floorplan.py rxdk_top $(2)/finish.def flow/rxdk_top/setup.tcl $(TOP_LEFS)
endef

targets: spare-list-rx_module spare-list-rxdk_top
	$(call target_scripts,build/rx_module_spares,build/rxdk_top_spares,rx_module_spares,rxdk_top_spares)

targets-1.0:
	$(call target_scripts,build/rx_module,build/rxdk_top,rx_module,rxdk_top)

# PROTOCOL MODELS
# Run outside CI; see model/murphi.
model:
	bash model/murphi/run.sh

# CI
# Everything that runs on every landing.
ci: lint bench ci-rx_module check-placed-rx_module early-rx_module early-rxdk_top checks

test: ci
