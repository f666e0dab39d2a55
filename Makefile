PYTHON ?= python3
LANES ?= 16
SIGNOFF_CONFIG := signoff/sgm_engine.toml
SIGNOFF_JOBS ?= 8

.PHONY: all test model-test cases bench bench-four-state ci ci-signoff ci-flow early signoff clean

all: place

include tools/sim.mk
include tools/flow.mk
include tools/netlist_sim.mk

# reference model and generated bench cases
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/make_cases.py

bench: sim

bench-four-state: sim-four-state-all

test: model-test sim

# what CI runs on every landing
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci

early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def -j $(SIGNOFF_JOBS) --out build/signoff/early

ci-flow: place flow-check flow-check-test eqcheck early

ci: model-test ci-signoff ci-flow

clean:
	rm -rf build/sim build/flow build/signoff
