PYTHON ?= python3
LANES ?= 16
SIGNOFF_CONFIG := signoff/sgm_engine.toml
SIGNOFF_JOBS ?= 8
# --record after a change that moves the main figures, so that the run writes runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all test model-test cases bench bench-four-state ci ci-signoff ci-flow early signoff targets targets-test clean

all: place

include tools/stamps.mk
include tools/sim.mk
include tools/flow.mk
include tools/netlist_sim.mk
include tools/handoff.mk
include tools/eco.mk
include tools/fast.mk
include tools/compact.mk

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci

early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def -j $(SIGNOFF_JOBS) --out build/signoff/early

ci-flow: place flow-check flow-check-test equivalence early

ci: model-test ci-signoff ci-eco ci-fast ci-compact ci-flow

# targets that the sign-off command does not measure, and the check's own failure on a missed summary
targets: $(FLOW_DIR)/final.odb
	$(PYTHON) flow/check_targets.py $(FLOW_DIR)/reports/final.summary

targets-test:
	! $(PYTHON) flow/check_targets.py tests/cases/targets/missed.summary > /dev/null
	$(PYTHON) flow/check_targets.py tests/cases/targets/met.summary > /dev/null
	! $(PYTHON) flow/check_targets.py tests/cases/targets/met.summary \
	  --loop-paths tests/cases/targets/loop_missed.tsv > /dev/null

# the whole sign-off from a clean checkout to GDS, then the project's own checks and the worst paths by group on
# the sign-off's extraction; release 1.0 first, then the ECO of release 1.1 on its database, then the fast grade,
# then the compact derivative
signoff: gds handoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/sgm_engine; \
	  echo $$? > build/signoff/sgm_engine.status
	$(MAKE) netlist-checks targets targets-test handoff-check-test paths-test
	$(MAKE) paths PATHS_SPEF=build/signoff/sgm_engine/parasitics/CORNER.spef
	$(MAKE) eco eco-handoff
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/sgm_engine_eco; \
	  echo $$? > build/signoff/sgm_engine_eco.status
	$(MAKE) eco-netlist-checks eco-targets eco-paths
	$(MAKE) fast-gds fast-handoff
	signoff run $(FAST_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/sgm_engine_fast; \
	  echo $$? > build/signoff/sgm_engine_fast.status
	$(MAKE) fast-flow-check fast-netlist-checks fast-targets
	$(MAKE) compact-gds compact-handoff
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/sgm_engine_compact; \
	  echo $$? > build/signoff/sgm_engine_compact.status
	$(MAKE) compact-flow-check compact-flow-check-test compact-netlist-checks compact-targets
	test "$$(cat build/signoff/sgm_engine.status)" = 0
	test "$$(cat build/signoff/sgm_engine_eco.status)" = 0
	test "$$(cat build/signoff/sgm_engine_fast.status)" = 0
	test "$$(cat build/signoff/sgm_engine_compact.status)" = 0

clean:
	rm -rf build/sim build/flow build/eco build/fast build/compact build/signoff
