PYTHON ?= python3
IVERILOG ?= iverilog
VVP ?= vvp

FOUR_STATE_BUILD := build/fourstate
FOUR_STATE_SCRIPT := tests/four_state/prepare.py
FOUR_STATE_BENCH := tests/unit/ICGx1_ASAP7_75t_L.sv tests/four_state/four_state_tb.sv
FOUR_STATE_TIMEOUT ?= 120

.PHONY: four-state four-state-negative

# compile and run one four-state simulation; $(1) is the run folder, $(2) extra arguments of the file list
define four_state_simulate
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) $(FOUR_STATE_SCRIPT) list --output $(1)/files.txt $(2)
	$(IVERILOG) -g2012 -s four_state_tb -o $(1)/sim.vvp -c $(1)/files.txt $(FOUR_STATE_BENCH) > $(1)/compile.log 2>&1; \
	  status=$$?; cat $(1)/compile.log; \
	  if [ $$status -ne 0 ] || grep -q -i 'error' $(1)/compile.log; then echo "FAIL four-state: compile error in $(1)"; exit 1; fi
	timeout $(FOUR_STATE_TIMEOUT) $(VVP) -n $(1)/sim.vvp > $(1)/sim.log 2>&1; \
	  echo $$? > $(1)/sim.status; cat $(1)/sim.log
endef

four-state:
	$(call four_state_simulate,$(FOUR_STATE_BUILD)/clean,)
	@status=$$(cat $(FOUR_STATE_BUILD)/clean/sim.status); \
	  if [ "$$status" -ne 0 ] || ! grep -q '^PASS four-state' $(FOUR_STATE_BUILD)/clean/sim.log; then \
	    echo "four-state: simulation failed with exit status $$status"; exit 1; fi

# The broken copy must fail on w_evt_valid. A compile error, a crash or a time-out is not the expected failure.
four-state-negative:
	$(PYTHON) $(FOUR_STATE_SCRIPT) break --output $(FOUR_STATE_BUILD)/broken/rtl
	$(call four_state_simulate,$(FOUR_STATE_BUILD)/broken/run,--rtl $(FOUR_STATE_BUILD)/broken/rtl)
	@status=$$(cat $(FOUR_STATE_BUILD)/broken/run/sim.status); log=$(FOUR_STATE_BUILD)/broken/run/sim.log; \
	  if [ "$$status" -eq 1 ] && grep -q 'FAIL four-state' $$log && grep -q 'w_evt_valid is' $$log; then \
	    echo "four-state-negative: the broken copy fails as required"; \
	  else \
	    echo "four-state-negative: expected a four-state failure on w_evt_valid, got exit status $$status"; exit 1; fi

# The same simulation on a gate netlist, with the kit's cell models as the scan flush builds
# them. scan_out is left out there.
FOUR_STATE_NETLIST ?= build/flow/results/asap7/coloane_scrb/base/6_final.v
FOUR_STATE_NETLIST_RUN ?= $(FOUR_STATE_BUILD)/netlist
FOUR_STATE_CELL_MODELS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
FOUR_STATE_NETLIST_TIMEOUT ?= 1200

.PHONY: four-state-netlist
four-state-netlist:
	rm -rf $(FOUR_STATE_NETLIST_RUN) && mkdir -p $(FOUR_STATE_NETLIST_RUN)
	$(PYTHON) tests/four_state/netlist_models.py --netlist $(FOUR_STATE_NETLIST) --cell-models $(FOUR_STATE_CELL_MODELS) \
		--macro-models $(wildcard rtl/models/*.sv) --out $(FOUR_STATE_NETLIST_RUN)/cells.v
	$(IVERILOG) -g2012 -s four_state_tb -o $(FOUR_STATE_NETLIST_RUN)/sim.vvp $(FOUR_STATE_NETLIST_RUN)/cells.v \
		$(FOUR_STATE_NETLIST) $(wildcard rtl/models/*.sv) tests/four_state/four_state_tb.sv > $(FOUR_STATE_NETLIST_RUN)/compile.log 2>&1; \
	  status=$$?; tail -20 $(FOUR_STATE_NETLIST_RUN)/compile.log; \
	  if [ $$status -ne 0 ] || grep -q -i 'error' $(FOUR_STATE_NETLIST_RUN)/compile.log; then echo "FAIL four-state: compile error in $(FOUR_STATE_NETLIST_RUN)"; exit 1; fi
	timeout $(FOUR_STATE_NETLIST_TIMEOUT) $(VVP) -n $(FOUR_STATE_NETLIST_RUN)/sim.vvp +netlist > $(FOUR_STATE_NETLIST_RUN)/sim.log 2>&1; \
	  status=$$?; cat $(FOUR_STATE_NETLIST_RUN)/sim.log; \
	  if [ "$$status" -ne 0 ] || ! grep -q '^PASS four-state' $(FOUR_STATE_NETLIST_RUN)/sim.log; then \
	    echo "four-state: netlist simulation failed with exit status $$status"; exit 1; fi

# The netlist run must fail on a copy whose w_evt_valid register never resets.
.PHONY: four-state-netlist-negative
four-state-netlist-negative:
	mkdir -p $(FOUR_STATE_BUILD)/netlist_broken
	$(PYTHON) tests/four_state/break_netlist.py --netlist $(FOUR_STATE_NETLIST) --out $(FOUR_STATE_BUILD)/netlist_broken/netlist.v
	! $(MAKE) --no-print-directory four-state-netlist FOUR_STATE_NETLIST=$(FOUR_STATE_BUILD)/netlist_broken/netlist.v \
		FOUR_STATE_NETLIST_RUN=$(FOUR_STATE_BUILD)/netlist_broken/run > $(FOUR_STATE_BUILD)/netlist_broken/check.log 2>&1
	grep -q 'FAIL four-state' $(FOUR_STATE_BUILD)/netlist_broken/check.log
	grep -q 'w_evt_valid is' $(FOUR_STATE_BUILD)/netlist_broken/check.log
	echo "four-state-netlist-negative: the broken netlist fails as required"
