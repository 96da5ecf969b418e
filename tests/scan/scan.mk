SCAN_NETLIST ?= build/flow/results/asap7/coloane_scrb/base/6_final.v
SCAN_CHAINS_REPORT ?= build/flow/reports/asap7/coloane_scrb/base/scan_chains.txt
SCAN_CELL_MODELS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODELS ?= $(wildcard rtl/models/*.sv)
SCAN_WORK ?= build/scan

SCAN_FLUSH = python3 tests/scan/scan_flush.py --chains-report $(SCAN_CHAINS_REPORT) \
	--cell-models $(SCAN_CELL_MODELS) --macro-models $(SCAN_MACRO_MODELS) \
	--testbench tests/scan/scan_flush_tb.sv

.PHONY: scan-flush scan-flush-negative

scan-flush:
	$(SCAN_FLUSH) --netlist $(SCAN_NETLIST) --work $(SCAN_WORK)/flush

# The flush must fail on a copy of the netlist in which chain 3 skips one flop (one cycle
# short, and inverted) and the scan input of one flop on chain 6 is tied low.
scan-flush-negative:
	mkdir -p $(SCAN_WORK)/broken
	python3 tests/scan/break_chains.py --netlist $(SCAN_NETLIST) --chains-report $(SCAN_CHAINS_REPORT) \
		--skip 3 --tie 6 --out $(SCAN_WORK)/broken/netlist.v
	! $(SCAN_FLUSH) --netlist $(SCAN_WORK)/broken/netlist.v --work $(SCAN_WORK)/broken \
		> $(SCAN_WORK)/broken/flush.log
	cat $(SCAN_WORK)/broken/flush.log
	grep -q '^FAIL chain 3: flush lag ' $(SCAN_WORK)/broken/flush.log
	grep -q '^FAIL chain 6: flush lag ' $(SCAN_WORK)/broken/flush.log
	test $$(grep -c '^PASS chain ' $(SCAN_WORK)/broken/flush.log) -eq 6
