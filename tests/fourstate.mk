# FOUR-STATE SIMULATION
# Both levels from power-up on the final netlists. The top runs its own
# netlist with the partition netlist in each of its four places. The netlists
# are read as they stand, so these targets never start the layout flow.
FOURSTATE_PARTITION ?= build/rx_module/finish.v
FOURSTATE_TOP ?= build/rxdk_top/finish.v
FOURSTATE_DIR ?= build/fourstate

.PHONY: fourstate fourstate-rx_module fourstate-rxdk_top fourstate-bad fourstate-bad-rx_module fourstate-bad-rxdk_top

fourstate: fourstate-rx_module fourstate-rxdk_top

fourstate-rx_module:
	bash tools/fourstate.sh --level rx_module --partition $(FOURSTATE_PARTITION) --out $(FOURSTATE_DIR)/rx_module

fourstate-rxdk_top:
	bash tools/fourstate.sh --level rxdk_top --partition $(FOURSTATE_PARTITION) --top $(FOURSTATE_TOP) \
		--out $(FOURSTATE_DIR)/rxdk_top

# BAD CASES
# Each case leaves one reset high from power-up. The check must fail on it
# with the unknown output named here.
fourstate-bad: fourstate-bad-rx_module fourstate-bad-rxdk_top

fourstate-bad-rx_module:
	@mkdir -p $(FOURSTATE_DIR)
	bash tools/fourstate.sh --level rx_module --partition $(FOURSTATE_PARTITION) --out $(FOURSTATE_DIR)/bad_rx_module \
		--args tests/cases/fourstate/no_rx_reset.args > $(FOURSTATE_DIR)/bad_rx_module.txt; \
		status=$$?; cat $(FOURSTATE_DIR)/bad_rx_module.txt; \
		test $$status -ne 0 && grep -q '^FAIL status_lock unknown' $(FOURSTATE_DIR)/bad_rx_module.txt

fourstate-bad-rxdk_top:
	@mkdir -p $(FOURSTATE_DIR)
	bash tools/fourstate.sh --level rxdk_top --partition $(FOURSTATE_PARTITION) --top $(FOURSTATE_TOP) \
		--out $(FOURSTATE_DIR)/bad_rxdk_top --args tests/cases/fourstate/no_trst.args > $(FOURSTATE_DIR)/bad_rxdk_top.txt; \
		status=$$?; cat $(FOURSTATE_DIR)/bad_rxdk_top.txt; \
		test $$status -ne 0 && grep -q '^FAIL tdo unknown' $(FOURSTATE_DIR)/bad_rxdk_top.txt
