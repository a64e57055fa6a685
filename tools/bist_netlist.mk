# MEMORY BIST OF THE FINAL NETLISTS
# The top's netlist with the partition's netlist in all four places, started
# and read through the TAP from power-up. The netlists are read as they stand,
# so these targets never start the layout flow.
BIST_NETLIST_TOP ?= build/rxdk_top/finish.v
BIST_NETLIST_PARTITION ?= build/rx_module/finish.v
BIST_NETLIST_DIR ?= build/bist_netlist
BIST_NETLIST_FAULTS ?= u_module_3/u_ram_2/u_macro:41 u_capture_ram_5/u_macro:130

BIST_NETLIST_RUN = bash tools/bist_netlist.sh --top $(BIST_NETLIST_TOP) --partition $(BIST_NETLIST_PARTITION)

.PHONY: bist-netlist bist-netlist-fault

bist-netlist:
	$(BIST_NETLIST_RUN) --out $(BIST_NETLIST_DIR)/clean

# Passes only when exactly the planted macros fail. The same transcript judged
# as a clean run must then fail on both of their fail bits.
bist-netlist-fault:
	$(BIST_NETLIST_RUN) --out $(BIST_NETLIST_DIR)/fault $(addprefix --plant ,$(BIST_NETLIST_FAULTS))
	@echo "judged as a clean run:"
	@python3 scripts/bist_report.py --transcript $(BIST_NETLIST_DIR)/fault/transcript.txt --name fault-as-clean \
		--top $(BIST_NETLIST_TOP) --partition $(BIST_NETLIST_PARTITION) > $(BIST_NETLIST_DIR)/fault/as_clean.txt; \
		status=$$?; cat $(BIST_NETLIST_DIR)/fault/as_clean.txt; \
		test $$status -ne 0 && test $$(grep -c '^FAIL fail bit [0-9]* (.*) set$$' $(BIST_NETLIST_DIR)/fault/as_clean.txt) -eq $(words $(BIST_NETLIST_FAULTS))
