FAST_DIR := build/fast
FAST_SOURCE := $(FAST_DIR)/src
# the grade's own RTL patch, applied after release 1.1's; while the file is absent the grade is release 1.1's RTL
FAST_PATCH := fast/fast_grade.patch
FAST_SDC := constraints/sgm_engine_fast.sdc
FAST_CONFIG := signoff/sgm_engine_fast.toml
FAST_VIEWS := views-fast
FAST_STAMP_DIR := $(STAMP_ROOT)$(FAST_DIR)/stamps

.PHONY: fast fast-source fast-synth fast-place fast-route fast-gds fast-handoff fast-views fast-picture \
        fast-equivalence fast-netlist-checks fast-targets fast-paths fast-flow-check ci-fast

# the fast grade: release 1.1's sources, with the grade's own patch where one exists, synthesized from scratch at
# 673.4 ps and laid out by the base's flow in a folder of its own, through fill and GDS
fast: fast-gds

# sources of the grade
fast-source: $(FAST_SOURCE)/patched

$(FAST_STAMP_DIR)/src/patched.md5: $(ECO_PATCH) $(wildcard $(FAST_PATCH)) $(shell find $(ECO_COPIED) -type f)

$(FAST_SOURCE)/patched: $(FAST_STAMP_DIR)/src/patched.md5
	rm -rf $(FAST_SOURCE)
	mkdir -p $(FAST_SOURCE)
	cp -r $(ECO_COPIED) $(FAST_SOURCE)/
	patch -p1 -s -d $(FAST_SOURCE) < $(ECO_PATCH)
	$(if $(wildcard $(FAST_PATCH)),patch -p1 -s -d $(FAST_SOURCE) < $(FAST_PATCH))
	sed 's|^rtl/|$(FAST_SOURCE)/rtl/|' $(FAST_SOURCE)/rtl/files.f > $(FAST_DIR)/files.f
	touch $@

# the grade's synthesis follows the sources that its copy's RTL is made from, as in eco.mk
ifeq ($(FLOW_DIR),$(FAST_DIR))
$(STAMP_DIR)/synth/sgm_engine.v.md5: private STAMP_SOURCES = rtl/files.f $(RTL_FILES) $(ECO_PATCH) $(wildcard $(FAST_PATCH)) \
  $(sort constraints/sgm_engine.sdc $(FLOW_SDC)) tools/synth.tcl
endif

# the base's rules with the grade's folder, constraints and sources; the flow scripts read FLOW_GRADE for the
# grade's own settings; the recipes mark the sub-make with +, as make sees one only where $(MAKE) is written out
FAST_MAKE = $(MAKE) FLOW_DIR=$(FAST_DIR) FLOW_SDC=$(FAST_SDC) FLOW_GRADE=fast SYNTH_LIST=$(FAST_DIR)/files.f \
            SYNTH_INPUTS=$(FAST_SOURCE)/patched

fast-synth: fast-source
	+$(FAST_MAKE) synth

fast-place: fast-source
	+$(FAST_MAKE) place

fast-route: fast-source
	+$(FAST_MAKE) route

fast-gds: fast-source
	+$(FAST_MAKE) gds

fast-flow-check: fast-source
	+$(FAST_MAKE) flow-check

fast-handoff: fast-gds
	+$(FAST_MAKE) handoff

fast-views: fast-handoff
	+$(FAST_MAKE) views VIEWS_DIR=$(FAST_VIEWS)

fast-picture: fast-gds
	mkdir -p runs
	cp $(FAST_DIR)/images/final.png runs/fast_layout.png

fast-equivalence: fast-synth
	+$(FAST_MAKE) equivalence

# the project's own checks on the grade: scan shift and four-state reset on its netlist, the targets with the
# horizontal loop timed on the sign-off's extraction, and the worst paths by group
fast-netlist-checks:
	+$(FAST_MAKE) netlist-checks NETLIST_SIM_DIR=$(FAST_DIR)/netlist_sim

fast-paths:
	+$(FAST_MAKE) paths PATHS_SPEF=build/signoff/sgm_engine_fast/parasitics/CORNER.spef

fast-targets: fast-paths
	$(PYTHON) flow/check_targets.py $(FAST_DIR)/reports/final.summary --loop-paths $(FAST_DIR)/paths/SS_func.tsv

# what CI runs of the grade
ci-fast: fast-source
	signoff run $(FAST_CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/ci_fast
