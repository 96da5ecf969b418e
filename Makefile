PYTHON ?= python3
SIGNOFF_CONFIG := signoff/coloane_scrb.toml
SIGNOFF_CORES ?= 8

.PHONY: all test cases cases-check model-test bench function coverage early signoff clean

all: flow-place

include flow/flow.mk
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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# the test command of the project, run by CI
test: model-test cases-check function flow-place flow-check flow-check-negative early

clean: flow-clean
	rm -rf build/signoff
