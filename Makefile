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
include flow/handoff.mk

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
# From a clean build/: both levels are laid out by their own rules, and the
# partition and then the top are signed off. Flat timing, the scan shift and
# four-state simulations, memory BIST on the whole final netlist, the target
# scripts and the hand-off follow. Only a sign-off verdict of SIGNOFF PASS lets
# the run go on.
SIGNOFF_FLAGS ?=
TOP_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeram7_64x256.lef $(PARTITION_VIEWS)/rx_module.lef

.PHONY: signoff-rx_module signoff-rxdk_top targets

signoff:
	$(MAKE) signoff-rx_module
	$(MAKE) signoff-rxdk_top
	$(MAKE) bench-sim
	$(MAKE) flat-timing
	$(MAKE) scan-shift
	$(MAKE) fourstate
	$(MAKE) bist-netlist
	$(MAKE) bist-netlist-fault
	$(MAKE) targets
	$(MAKE) handoff

define signoff_run
	@mkdir -p $(BUILD_ROOT)/logs
	set -o pipefail; signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD_ROOT)/logs/signoff_$(1).log
	@tail -1 $(BUILD_ROOT)/logs/signoff_$(1).log | grep -q '^SIGNOFF PASS' \
		|| { echo "FAIL signoff/$(1).toml is not signed off"; exit 1; }
endef

signoff-rx_module signoff-rxdk_top: signoff-%:
	$(MAKE) finish-$* views-$* gds-$*
	$(call signoff_run,$*)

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

targets:
	$(call target_scripts,build/rx_module,build/rxdk_top,rx_module,rxdk_top)

# BENCH ON THE FLOW'S SIMULATOR
# Every run of the bench on the RTL in the flow's simulator too. The sign-off's
# simulator takes the register files' write pins one receive edge early, behind
# the write-clock mux, which hides a write that the pointer counts and the
# register files never take (review row R30).
BENCH_SIM_DIR := build/bench_sim

.PHONY: bench-sim

bench-sim:
	rm -rf $(BENCH_SIM_DIR)
	python3 -c "import json; [print(p) for p in json.load(open('designs/rxdk_top.json'))['bench']['plusargs']]" \
		| while read -r plusargs; do echo "bash tools/bench_sim.sh --out $(BENCH_SIM_DIR) $$plusargs"; done \
		| xargs -P 4 -I{} sh -c '{}' | tee $(BENCH_SIM_DIR).log
	@test $$(grep -c '^PASS bench_sim' $(BENCH_SIM_DIR).log) -eq \
		$$(python3 -c "import json; print(len(json.load(open('designs/rxdk_top.json'))['bench']['plusargs']))") \
		|| { echo "FAIL bench-sim: not every run passed"; exit 1; }

# RESET HOLDS
# No register that a synchronized reset leaves holding, and no macro pin, may
# take that reset through logic, since it falls at any time against the clock.
# The partition's engine, read port and register files are checked at its own
# level, so the top takes it as a black box.
.PHONY: reset-holds

reset-holds:
	python3 scripts/check_reset_holds.py designs/rx_module.json --reset rx_reset_n --reset core_reset_n \
		--work build/reset_holds/rx_module
	python3 scripts/check_reset_holds.py designs/rxdk_top.json --reset core_reset_n --blackbox rx_module \
		--work build/reset_holds/rxdk_top

# PROTOCOL MODELS
# Run outside CI; see model/murphi.
model:
	bash model/murphi/run.sh

# CI
# Everything that runs on every landing.
ci: lint reset-holds bench bench-sim ci-rx_module check-placed-rx_module early-rx_module early-rxdk_top checks

test: ci
