PYTHON ?= python3
SIGNOFF_CONFIG := signoff/coloane_scrb.toml
SIGNOFF_CORES ?= 8

.PHONY: all test cases cases-check model-test bench function coverage early feed-points signoff clean

all: flow-place

include flow/flow.mk
include scripts/ir_check.mk
include tests/four_state/four_state.mk
include tests/scan/scan.mk
-include murphi/model.mk

# reference model and generated cases
cases:
	$(PYTHON) model/generate_cases.py

cases-check:
	$(PYTHON) model/generate_cases.py --check

model-test:
	$(PYTHON) -m unittest discover -s model

# sign-off groups used while working
bench: flow-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function: flow-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

early: flow-global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/$(FLOW_CHECK_STAGE).odb -j $(SIGNOFF_CORES) --out build/signoff/early

# the test command of the project, run by CI
test: model-test cases-check function four-state four-state-negative flow-global-place flow-check flow-check-negative early

# feed points where the chip's M8 grid crosses the block's M7 straps
feed-points:
	FEED_DB=$(FLOW_RESULTS)/6_final.odb FEED_OUT=signoff/coloane_scrb.feed.toml \
		openroad -exit -no_splash scripts/feed_points.tcl

# the whole sign-off from a clean checkout, with the project's own checks
# The own checks run beside the sign-off runs, with their output in build/own_checks.log and
# build/eco_own_checks.log. A failing own check does not hold back a sign-off run; the target
# fails after all of them.
OWN_CHECKS = four-state four-state-negative four-state-netlist four-state-netlist-negative scan-flush scan-flush-negative flow-check-final \
	flow-clock-check flow-clock-check-negative ir-check ir-check-negative

# The late change needs only the final database, so its synthesis, patch and change up to its
# global route run while coloane_scrb is signed off, with that run's output in
# build/signoff_base.log. Its routes wait for the sign-off run, since a route beside a sign-off
# run was killed for memory in late_5, and its own sign-off copies the figures that the first
# one recorded.
signoff: flow-final flow-handoff feed-points
	status=0; \
	$(MAKE) -k $(OWN_CHECKS) > build/own_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record > build/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) eco-start; eco=$$?; \
	wait $$base || status=1; \
	cat build/signoff_base.log; \
	wait $$checks || status=1; \
	cat build/own_checks.log; \
	[ $$eco -eq 0 ] || exit 1; \
	$(MAKE) eco-end eco-handoff eco-record || exit 1; \
	$(MAKE) -k $(ECO_OWN_CHECKS) > build/eco_own_checks.log 2>&1 & checks=$$!; \
	$(MAKE) eco-signoff || status=1; \
	wait $$checks || status=1; \
	cat build/eco_own_checks.log; \
	exit $$status

clean: flow-clean
	rm -rf build/signoff

# the late change applied to a copy of the tracked files
# Git must not find the repository around the copy, since inside one it applies only the paths below the current folder.
ECO_TREE := build/eco/tree
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/pipeline.patch

.PHONY: eco-tree
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_TREE)
	cd $(ECO_TREE) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply $(addprefix $(CURDIR)/,$(ECO_PATCHES))

# synthesis of the changed RTL, with the same script and settings as the signed-off block
ECO_RTL_FILES = $(shell $(PYTHON) -c "import json,sys; print(' '.join('$(ECO_TREE)/' + f for f in json.load(open(sys.argv[1]))['files']))" $(ECO_TREE)/design.json)

.PHONY: eco-synth
eco-synth: eco-tree
	$(MAKE) flow-synth FLOW_VARIANT=eco FLOW_RTL_FILES="$(ECO_RTL_FILES)"

# The late change on the signed-off database, as the flow variant eco. The patch comes from
# the two syntheses and the routed netlist; the routed block then takes the change, is
# repaired and routed again incrementally, and runs through the final stage.
ECO_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/coloane_scrb/eco
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/coloane_scrb/eco
BASE_RESULTS = $(FLOW_WORK)/results/asap7/coloane_scrb/base
ECO_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(ECO_LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ECO_LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ECO_LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ECO_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ECO_LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach m,fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64,$(ECO_LIBERTY_DIR)/$(m).lib) \
	$(foreach m,fakeram_256x128_wide fakeram7_64x256_wide,$(FLOW_VIEWS)/$(m).lib)
ECO_MODULES = coloane_scrb trial_unit domain_event_unit device_marks
ECO_JSON = yosys -q -p "read_liberty -lib $(ECO_LIBERTY); read_verilog $(1); hierarchy -top coloane_scrb; write_json $(2)"

.PHONY: eco eco-patch eco-start eco-end
eco-patch: eco-synth
	mkdir -p $(ECO_REPORTS)
	$(call ECO_JSON,$(BASE_RESULTS)/1_2_yosys.v,$(ECO_RESULTS)/gold.json)
	$(call ECO_JSON,$(ECO_RESULTS)/1_2_yosys.v,$(ECO_RESULTS)/gate.json)
	$(call ECO_JSON,$(BASE_RESULTS)/6_final.v,$(ECO_RESULTS)/routed.json)
	$(PYTHON) flow/scripts/eco_patch.py --gold $(ECO_RESULTS)/gold.json --gate $(ECO_RESULTS)/gate.json \
		--routed $(ECO_RESULTS)/routed.json --changed $(ECO_MODULES) --new-scope u_trial_unit/u_device_marks \
		--liberty $(filter %_SS_nldm_211120.lib.gz %_SS_nldm_220122.lib.gz %_SS_nldm_220123.lib,$(ECO_LIBERTY)) \
		--out $(ECO_RESULTS)/late_change_patch.tcl --report $(ECO_REPORTS)/late_change_patch.txt

eco: eco-start
	$(MAKE) --no-print-directory eco-end

# the change up to its global route, and the routes, repairs and final stage after it
eco-start: eco-patch
	rm -f $(ECO_RESULTS)/5_*.odb $(ECO_RESULTS)/6_*
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/5_2_route.odb
	cp $(BASE_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_FLOW) eco-extract eco-change

eco-end:
	$(ECO_FLOW) eco-route eco-slew
	$(ECO_FLOW) eco-finish

# the placement exceptions of the change, its figures, and the room it used
eco-record:
	$(PYTHON) scripts/frozen_except.py --start-def $(BASE_RESULTS)/6_final.def --final-def $(ECO_RESULTS)/6_final.def \
		--start '$$build/flow/results/asap7/coloane_scrb/base/6_final.odb' --added $(ECO_REPORTS)/late_change_cells.txt \
		--out signoff/coloane_scrb_eco.frozen.toml --report $(ECO_REPORTS)/late_change_frozen.txt
	rm -f $(ECO_REPORTS)/spare_room.txt
	SPARE_DB=$(ECO_RESULTS)/6_final.odb SPARE_CELLS=$(ECO_REPORTS)/late_change_cells.txt SPARE_LABEL=changed \
		SPARE_OUT=$(ECO_REPORTS)/spare_room.txt openroad -exit -no_splash flow/scripts/spare_room.tcl
	SPARE_DB=$(BASE_RESULTS)/6_final.odb SPARE_REGION="$$(cat $(ECO_REPORTS)/spare_room.txt.region)" SPARE_LABEL=signed-off \
		SPARE_OUT=$(ECO_REPORTS)/spare_room.txt openroad -exit -no_splash flow/scripts/spare_room.tcl
	cat $(ECO_REPORTS)/late_change_frozen.txt $(ECO_REPORTS)/spare_room.txt

# the hand-off views of the changed block, and the project's own checks on its database and netlist
eco-handoff:
	$(ECO_FLOW) flow-handoff-views

ECO_OWN_CHECKS = eco-scan-flush eco-four-state eco-floorplan-check eco-clock-check

eco-scan-flush:
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
		SCAN_CHAINS_REPORT=$(ECO_REPORTS)/scan_chains.txt SCAN_WORK=build/scan/eco

eco-four-state:
	$(MAKE) --no-print-directory four-state-netlist FOUR_STATE_NETLIST=$(ECO_RESULTS)/6_final.v \
		FOUR_STATE_NETLIST_RUN=build/fourstate/eco

eco-floorplan-check:
	$(ECO_FLOW) flow-check-final FLOW_FLOORPLAN_REPORTS=$(FLOW_WORK)/reports/asap7/coloane_scrb/base

eco-clock-check:
	$(ECO_FLOW) flow-clock-check

# Sign-off of the changed block runs from the root of the patched tree, with this
# configuration and its [frozen] table copied in, and its recorded figures copied back.
ECO_SIGNOFF_CONFIG = signoff/coloane_scrb_eco.toml

eco-signoff:
	cp $(ECO_SIGNOFF_CONFIG) signoff/coloane_scrb_eco.frozen.toml runs/signoff.csv $(ECO_TREE)/signoff/
	mv $(ECO_TREE)/signoff/signoff.csv $(ECO_TREE)/runs/signoff.csv
	cd $(ECO_TREE) && signoff run $(ECO_SIGNOFF_CONFIG) -D tree=. -j $(SIGNOFF_CORES) --record --out ../../signoff/coloane_scrb_eco
	cp $(ECO_TREE)/runs/signoff.csv runs/signoff.csv
