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
