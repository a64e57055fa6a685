# Guillemot-RXDK build: tests, layout flow of both levels and sign-off.

SHELL := /bin/bash

.PHONY: all test ci model lint bench checks signoff

all: ci

# The kit and the flow's platform files, where the machine installs them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/flow.mk
include flow/rxdk_top.mk
include flow/handoff.mk
include tests/fourstate.mk
include tests/scan_shift.mk
include tools/bist_netlist.mk
include eco/spares/spares.mk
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
# From a clean build/: the partition to GDS and views and its whole sign-off,
# then the top likewise, flat timing, the scan shift and four-state
# simulations, memory BIST on the whole final netlist, the target scripts and
# the hand-off. Only a sign-off verdict of SIGNOFF PASS lets the run go on.
SIGNOFF_FLAGS ?=
TOP_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeram7_64x256.lef $(PARTITION_VIEWS)/rx_module.lef

.PHONY: signoff-rx_module signoff-rxdk_top targets

signoff:
	$(MAKE) signoff-rx_module
	$(MAKE) signoff-rxdk_top
	$(MAKE) flat-timing
	$(MAKE) scan-shift
	$(MAKE) fourstate
	$(MAKE) bist-netlist
	$(MAKE) bist-netlist-fault
	$(MAKE) targets
	$(MAKE) handoff

signoff-rx_module signoff-rxdk_top: signoff-%:
	$(MAKE) finish-$* views-$* gds-$*
	@mkdir -p $(BUILD_ROOT)/logs
	set -o pipefail; signoff run signoff/$*.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD_ROOT)/logs/signoff_$*.log
	@tail -1 $(BUILD_ROOT)/logs/signoff_$*.log | grep -q '^SIGNOFF PASS' \
		|| { echo "FAIL signoff/$*.toml is not signed off"; exit 1; }

targets:
	python3 scripts/check_vt.py build/rx_module/finish.def
	python3 scripts/check_vt.py build/rxdk_top/finish.def
	python3 scripts/check_channels.py build/rxdk_top/finish.def $(PARTITION_VIEWS)/rx_module.lef
	python3 scripts/check_scan.py build/rx_module/reports/scan_chains.tsv
	python3 scripts/check_scan.py build/rxdk_top/reports/scan_chains.tsv
	python3 scripts/check_ir_sum.py
	python3 scripts/check_floorplan.py rx_module build/rx_module/finish.def flow/rx_module/setup.tcl $(PARTITION_LEFS)
	python3 scripts/check_floorplan.py rxdk_top build/rxdk_top/finish.def flow/rxdk_top/setup.tcl $(TOP_LEFS)

# PROTOCOL MODELS
# Run outside CI; see model/murphi.
model:
	bash model/murphi/run.sh

# CI
# Everything that runs on every landing.
ci: lint bench ci-rx_module check-placed-rx_module early-rx_module early-rxdk_top checks

test: ci
