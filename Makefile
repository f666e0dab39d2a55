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
include tools/spare.mk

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

ci: model-test ci-signoff ci-eco ci-fast ci-compact ci-spare verdict-test spare-coverage-test spare-paths-compare-test \
  ci-flow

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
# then the compact derivative, then release 1.2's spares on release 1.1's database
# SIGNOFF OPEN exits 0, so each run's output is kept beside its folder and the verdict lines are read at the end
signoff_run = signoff run $(1) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/$(2) > build/signoff/$(2).out; \
  echo $$? > build/signoff/$(2).status; tail -n 60 build/signoff/$(2).out
SIGNOFF_LEVELS := sgm_engine sgm_engine_eco sgm_engine_fast sgm_engine_compact sgm_engine_spare

signoff: gds handoff
	mkdir -p build/signoff
	$(call signoff_run,$(SIGNOFF_CONFIG),sgm_engine)
	$(MAKE) netlist-checks targets targets-test handoff-check-test paths-test verdict-test
	$(MAKE) paths PATHS_SPEF=build/signoff/sgm_engine/parasitics/CORNER.spef
	$(MAKE) eco eco-handoff
	$(call signoff_run,$(ECO_CONFIG),sgm_engine_eco)
	$(MAKE) eco-netlist-checks eco-targets eco-paths
	$(MAKE) fast-gds fast-handoff
	$(call signoff_run,$(FAST_CONFIG),sgm_engine_fast)
	$(MAKE) fast-flow-check fast-netlist-checks fast-targets
	$(MAKE) compact-gds compact-handoff
	$(call signoff_run,$(COMPACT_CONFIG),sgm_engine_compact)
	$(MAKE) compact-flow-check compact-flow-check-test compact-netlist-checks compact-targets
	$(MAKE) spare spare-handoff spare-coverage-test spare-paths-compare-test
	$(call signoff_run,$(SPARE_CONFIG),sgm_engine_spare)
	$(MAKE) spare-netlist-checks spare-targets spare-paths
	$(MAKE) spare-paths-compare
	$(PYTHON) flow/verdict.py $(addprefix build/signoff/,$(addsuffix .out,$(SIGNOFF_LEVELS)))
	for level in $(SIGNOFF_LEVELS); do test "$$(cat build/signoff/$$level.status)" = 0 || exit 1; done

clean:
	rm -rf build/sim build/flow build/eco build/fast build/compact build/spare build/signoff
