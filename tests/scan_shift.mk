# SCAN SHIFT SIMULATION
# Both levels on their finished netlists, the top with its four partitions.
# The targets do not depend on the layout's files, so that make never
# rebuilds a layout for them.
SCAN_PARTITION_NETLIST ?= build/rx_module/finish.v
SCAN_PARTITION_CHAINS ?= build/rx_module/reports/scan_chains.tsv
SCAN_PARTITION_REPORT ?= build/rx_module/reports/scan_chains.rpt
SCAN_TOP_NETLIST ?= build/rxdk_top/finish.v
SCAN_TOP_CHAINS ?= build/rxdk_top/reports/scan_chains.tsv
SCAN_TOP_REPORT ?= build/rxdk_top/reports/scan_chains.rpt
SCAN_SIM_DIR ?= build/scan_sim

# Resets inactive; trst_n stays at 0 and tms at 1, so the TAP rests in Test-Logic-Reset
SCAN_SHIFT_PORTS := --clocks core_clk 'rx_clk*' --high test_mode scan_en core_rst_n 'rx_rst_n*' tms \
	--macro macros/fakeregfile_128x64.sv --macro macros/fakeram7_64x256.sv

.PHONY: scan-shift scan-shift-rx_module scan-shift-rxdk_top scan-doc

scan-shift: scan-shift-rx_module scan-shift-rxdk_top

scan-shift-rx_module:
	python3 scripts/scan_shift.py --level rx_module --netlist $(SCAN_PARTITION_NETLIST) \
		--report rx_module=$(SCAN_PARTITION_CHAINS) $(SCAN_SHIFT_PORTS) --work $(SCAN_SIM_DIR)/rx_module

scan-shift-rxdk_top:
	python3 scripts/scan_shift.py --level rxdk_top --netlist $(SCAN_PARTITION_NETLIST) --netlist $(SCAN_TOP_NETLIST) \
		--report rx_module=$(SCAN_PARTITION_CHAINS) --report rxdk_top=$(SCAN_TOP_CHAINS) \
		$(SCAN_SHIFT_PORTS) --work $(SCAN_SIM_DIR)/rxdk_top

# The chain tables of doc/scan_and_bist.rst
scan-doc:
	python3 scripts/scan_doc.py --partition rx_module=$(SCAN_PARTITION_CHAINS),$(SCAN_PARTITION_REPORT) \
		--top rxdk_top=$(SCAN_TOP_CHAINS),$(SCAN_TOP_REPORT) --doc doc/scan_and_bist.rst
