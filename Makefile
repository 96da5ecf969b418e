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
# The own checks run beside the sign-off run, with their output in build/own_checks.log. A
# failing own check does not hold back the sign-off run; the target fails after both.
OWN_CHECKS = four-state four-state-negative scan-flush scan-flush-negative flow-check-final \
	flow-clock-check flow-clock-check-negative ir-check ir-check-negative

signoff: flow-final flow-handoff feed-points
	status=0; \
	$(MAKE) -k $(OWN_CHECKS) > build/own_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record || status=1; \
	wait $$checks || status=1; \
	cat build/own_checks.log; \
	exit $$status

clean: flow-clean
	rm -rf build/signoff

# the late change applied to a copy of the tracked files
# Git must not find the repository around the copy, since inside one it applies only the paths below the current folder.
ECO_TREE := build/eco/tree
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch

.PHONY: eco-tree
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_TREE)
	cd $(ECO_TREE) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply $(addprefix $(CURDIR)/,$(ECO_PATCHES))
