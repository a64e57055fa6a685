# Guillemot-RXDK build: tests, layout flow of both levels and sign-off.

SHELL := /bin/bash

.PHONY: all test ci model lint bench checks signoff

all: ci

include flow/flow.mk
include flow/rxdk_top.mk

# TESTS
# The bench and the lock of both levels, with the mutants where they are in CI.
SIGNOFF_ONLY ?= lock,design,bench

bench:
	signoff run signoff/rxdk_top.toml --only $(SIGNOFF_ONLY) --out build/signoff/bench_rxdk_top
	signoff run signoff/rx_module.toml --only $(SIGNOFF_ONLY) --out build/signoff/bench_rx_module

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module rxdk_top \
		$$(python3 -c "import json; print(' '.join(json.load(open('designs/rxdk_top.json'))['files']))") macros/*.sv

checks:
	bash tests/run_checks.sh

# PROTOCOL MODELS
# Run outside CI; see model/murphi.
model:
	bash model/murphi/run.sh

# CI
# Everything that runs on every landing.
ci: lint bench ci-rx_module checks

test: ci
