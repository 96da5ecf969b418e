IR_CHECK_WORK = $(FLOW_ROOT)/build/ir
IR_CHECK_TIMEOUT ?= 3600

# workload activity of the final netlist, gate-level simulation of the bench at the functional clock
IR_ACTIVITY_WORK = $(FLOW_ROOT)/build/ir_activity
IR_ACTIVITY_NETLIST ?= $(FLOW_RESULTS)/6_final.v
IR_ACTIVITY_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
IR_ACTIVITY_VCD = $(IR_ACTIVITY_WORK)/workload.vcd
IR_ACTIVITY_SCOPE = coloane_scrb_tb/dut
IR_ACTIVITY_TIMEOUT ?= 5400
IR_ACTIVITY_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/design.json"))["bench"]["files"]))')
IR_ACTIVITY_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(FLOW_ROOT)/design.json"))["clocks"][0]["period_ns"])')
IR_ACTIVITY_SOURCES = $(FLOW_ROOT)/scripts/cell_models.py $(FLOW_ROOT)/scripts/ir_activity.sv \
	$(FLOW_ROOT)/scripts/ir_activity.vlt $(addprefix $(FLOW_ROOT)/,$(IR_ACTIVITY_BENCH))

# Other long runs share the machine, so the check keeps to 4 threads.
IR_CHECK = IR_CHECK_DB=$(FLOW_RESULTS)/6_final.odb IR_CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	timeout $(IR_CHECK_TIMEOUT) openroad -threads 4 -exit -no_splash $(FLOW_ROOT)/scripts/ir_check.tcl
IR_CHECK_SUMMARY = grep -E '^(FAIL|supply|activity|power|SRAMs|feed points|ir )'

.PHONY: ir-activity ir-check ir-check-negative

ir-activity: $(IR_ACTIVITY_VCD)

# The netlist is compiled with the kit's cell models and the bench runs its workload case.
# The dump is kept only when the bench passes, since a race between clock branches in the
# zero-delay simulation would show as a bench failure.
$(IR_ACTIVITY_VCD): $(IR_ACTIVITY_NETLIST) $(IR_ACTIVITY_SOURCES)
	rm -f $@ $@.part
	mkdir -p $(IR_ACTIVITY_WORK)
	python3 $(FLOW_ROOT)/scripts/cell_models.py --netlist $(IR_ACTIVITY_NETLIST) \
		--cell-models $(IR_ACTIVITY_CELL_MODELS) --out $(IR_ACTIVITY_WORK)/cells.sv
	cd $(FLOW_ROOT) && timeout $(IR_ACTIVITY_TIMEOUT) verilator --binary --timing --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -j 4 --top-module coloane_scrb_tb \
		--trace-vcd --trace-underscore --Mdir $(IR_ACTIVITY_WORK)/obj -o workload \
		scripts/ir_activity.vlt $(IR_ACTIVITY_WORK)/cells.sv $(IR_ACTIVITY_NETLIST) \
		$(IR_ACTIVITY_BENCH) scripts/ir_activity.sv > $(IR_ACTIVITY_WORK)/build.log 2>&1 \
		|| { tail -n 20 $(IR_ACTIVITY_WORK)/build.log; echo "FAIL activity: verilator, see $(IR_ACTIVITY_WORK)/build.log"; exit 1; }
	cd $(FLOW_ROOT) && timeout $(IR_ACTIVITY_TIMEOUT) $(IR_ACTIVITY_WORK)/obj/workload +test=workload \
		+period_ns=$(IR_ACTIVITY_PERIOD_NS) +vcd=$@.part > $(IR_ACTIVITY_WORK)/run.log 2>&1 \
		|| { tail -n 20 $(IR_ACTIVITY_WORK)/run.log; echo "FAIL activity: workload run, see $(IR_ACTIVITY_WORK)/run.log"; exit 1; }
	grep -E '^(bench |FIGURE cycles |BENCH )' $(IR_ACTIVITY_WORK)/run.log
	grep -q '^BENCH PASS$$' $(IR_ACTIVITY_WORK)/run.log || { echo "FAIL activity: the bench did not pass"; exit 1; }
	mv $@.part $@

# static drop on VDD and VSS of the final database at the workload activity, fed at the chip's feed points
ir-check: ir-activity
	mkdir -p $(IR_CHECK_WORK)
	status=0; \
	IR_CHECK_OUT=$(IR_CHECK_WORK) IR_CHECK_ACTIVITY=$(IR_ACTIVITY_VCD) IR_CHECK_ACTIVITY_SCOPE=$(IR_ACTIVITY_SCOPE) \
		$(IR_CHECK) > $(IR_CHECK_WORK)/ir_check.log 2>&1 || status=$$?; \
	$(IR_CHECK_SUMMARY) $(IR_CHECK_WORK)/ir_check.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(IR_CHECK_WORK)/ir_check.log)" = "ir check: 0 failed"

# The check must fail on a copy of the feed file that keeps only the first feed point of each
# net, without an activity file, and on the dump read at the bench's top, above the DUT.
IR_CHECK_BROKEN = $(IR_CHECK_WORK)/broken

ir-check-negative: ir-activity
	mkdir -p $(IR_CHECK_BROKEN)
	awk '/^sources\./ { first = 1 } /^ +\[/ && !first { next } /^ +\[/ { first = 0 } { print }' \
		$(FLOW_ROOT)/signoff/coloane_scrb.feed.toml > $(IR_CHECK_BROKEN)/one_feed.toml
	status=0; \
	IR_CHECK_OUT=$(IR_CHECK_BROKEN) IR_CHECK_FEED=$(IR_CHECK_BROKEN)/one_feed.toml \
		IR_CHECK_ACTIVITY=$(IR_ACTIVITY_VCD) IR_CHECK_ACTIVITY_SCOPE=$(IR_ACTIVITY_SCOPE) $(IR_CHECK) > $(IR_CHECK_WORK)/ir_check_broken.log 2>&1 || status=$$?; \
	$(IR_CHECK_SUMMARY) $(IR_CHECK_WORK)/ir_check_broken.log; \
	test $$status -ne 0
	grep -q '^feed points VDD: 1 read, 1 on its M7 straps$$' $(IR_CHECK_WORK)/ir_check_broken.log
	grep -q '^feed points VSS: 1 read, 1 on its M7 straps$$' $(IR_CHECK_WORK)/ir_check_broken.log
	grep -q '^FAIL ir VDD: worst drop over the limit$$' $(IR_CHECK_WORK)/ir_check_broken.log
	grep -q '^FAIL ir VSS: worst drop over the limit$$' $(IR_CHECK_WORK)/ir_check_broken.log
	grep -q '^ir check: [1-9][0-9]* failed$$' $(IR_CHECK_WORK)/ir_check_broken.log
	! IR_CHECK_OUT=$(IR_CHECK_BROKEN) IR_CHECK_ACTIVITY=$(IR_CHECK_BROKEN)/none.vcd \
		IR_CHECK_ACTIVITY_SCOPE=$(IR_ACTIVITY_SCOPE) $(IR_CHECK) > $(IR_CHECK_WORK)/ir_check_no_activity.log 2>&1
	grep -q '^FAIL IR_CHECK_ACTIVITY: cannot read ' $(IR_CHECK_WORK)/ir_check_no_activity.log
	! IR_CHECK_OUT=$(IR_CHECK_BROKEN) IR_CHECK_ACTIVITY=$(IR_ACTIVITY_VCD) IR_CHECK_ACTIVITY_SCOPE=coloane_scrb_tb \
		$(IR_CHECK) > $(IR_CHECK_WORK)/ir_check_wrong_scope.log 2>&1
	$(IR_CHECK_SUMMARY) $(IR_CHECK_WORK)/ir_check_wrong_scope.log
	grep -q '^FAIL activity: [0-9.]*% of the pins annotated, the check needs 90%$$' $(IR_CHECK_WORK)/ir_check_wrong_scope.log
