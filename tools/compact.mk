COMPACT_DIR := build/compact
COMPACT_SOURCE := $(COMPACT_DIR)/src
COMPACT_PINS := compact/pins.csv
COMPACT_CONFIG := signoff/sgm_engine_compact.toml
COMPACT_VIEWS := views-compact
COMPACT_STAMP_DIR := $(STAMP_ROOT)$(COMPACT_DIR)/stamps

.PHONY: compact compact-source compact-synth compact-floorplan compact-place compact-cts compact-route compact-gds \
        compact-handoff compact-views compact-picture compact-equivalence compact-netlist-checks compact-targets \
        compact-paths compact-flow-check compact-flow-check-test compact-crossings ci-compact

# the compact derivative: release 1.1's sources and constraints, synthesized from scratch at 841.7 ps and laid out
# by the base's flow in its own outline and folder, through fill and GDS; it has no RTL patch of its own
compact: compact-gds

# sources of the derivative: release 1.1's patch on a copy of the sources
compact-source: $(COMPACT_SOURCE)/patched

$(COMPACT_STAMP_DIR)/src/patched.md5: $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f)

$(COMPACT_SOURCE)/patched: $(COMPACT_STAMP_DIR)/src/patched.md5
	rm -rf $(COMPACT_SOURCE)
	mkdir -p $(COMPACT_SOURCE)
	cp -r $(ECO_COPIED) $(COMPACT_SOURCE)/
	patch -p1 -s -d $(COMPACT_SOURCE) < $(ECO_PATCH)
	sed 's|^rtl/|$(COMPACT_SOURCE)/rtl/|' $(COMPACT_SOURCE)/rtl/files.f > $(COMPACT_DIR)/files.f
	touch $@

# the derivative's synthesis follows the sources that its copy's RTL is made from, as in eco.mk
ifeq ($(FLOW_DIR),$(COMPACT_DIR))
$(STAMP_DIR)/synth/sgm_engine.v.md5: private STAMP_SOURCES = rtl/files.f $(RTL_FILES) $(ECO_PATCH) \
  constraints/sgm_engine.sdc tools/synth.tcl
endif

# the base's rules with the derivative's folder and pin table; the flow scripts read FLOW_GRADE for its outline,
# columns and grid; the recipes mark the sub-make with +, as make sees one only where $(MAKE) is written out
COMPACT_MAKE = $(MAKE) FLOW_DIR=$(COMPACT_DIR) FLOW_GRADE=compact FLOW_PINS=$(COMPACT_PINS) \
               SYNTH_LIST=$(COMPACT_DIR)/files.f SYNTH_INPUTS=$(COMPACT_SOURCE)/patched

compact-synth: compact-source
	+$(COMPACT_MAKE) synth

compact-floorplan: compact-source
	+$(COMPACT_MAKE) floorplan

compact-place: compact-source
	+$(COMPACT_MAKE) place

compact-cts: compact-source
	+$(COMPACT_MAKE) cts

compact-route: compact-source
	+$(COMPACT_MAKE) route

compact-gds: compact-source
	+$(COMPACT_MAKE) gds

compact-flow-check: compact-source
	+$(COMPACT_MAKE) flow-check

compact-flow-check-test: compact-source
	+$(COMPACT_MAKE) flow-check-test

compact-handoff: compact-gds
	+$(COMPACT_MAKE) handoff

compact-views: compact-handoff
	+$(COMPACT_MAKE) views VIEWS_DIR=$(COMPACT_VIEWS)

compact-picture: compact-gds
	mkdir -p runs
	cp $(COMPACT_DIR)/images/final.png runs/compact_layout.png

compact-equivalence: compact-synth
	+$(COMPACT_MAKE) equivalence

# the project's own checks on the derivative: scan shift and four-state reset on its netlist, the targets with the
# horizontal loop timed on the sign-off's extraction, and the worst paths by group
compact-netlist-checks:
	+$(COMPACT_MAKE) netlist-checks NETLIST_SIM_DIR=$(COMPACT_DIR)/netlist_sim

compact-paths:
	+$(COMPACT_MAKE) paths PATHS_SPEF=build/signoff/sgm_engine_compact/parasitics/CORNER.spef

compact-targets: compact-paths
	$(PYTHON) flow/check_targets.py $(COMPACT_DIR)/reports/final.summary --loop-paths $(COMPACT_DIR)/paths/SS_func.tsv

# what CI runs of the derivative
ci-compact: compact-source
	signoff run $(COMPACT_CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/ci_compact

# the floorplan's figures on the built layout: each bay's density and each unit's bays at placement, the worst path
# of each unit-to-unit connection across the columns at placement and routed (flow's extraction, SS), and the metal
# over each column
compact-crossings:
	mkdir -p $(COMPACT_DIR)/crossings $(COMPACT_DIR)/logs
	$(PYTHON) flow/bay_report.py $(COMPACT_DIR)/place.def --plan $(COMPACT_DIR)/reports/floorplan.plan \
	  > $(COMPACT_DIR)/crossings/bays.txt
	for stage in place final; do \
	  FLOW_DIR=$(COMPACT_DIR) FLOW_HOOKS= SIGNOFF_CORNER=SS SIGNOFF_MODE=func CROSSINGS_STAGE=$$stage \
	    CROSSINGS_SPEF=$(COMPACT_DIR)/final.spef CROSSINGS_REPORT=$(COMPACT_DIR)/crossings/$$stage.tsv \
	    openroad -no_init -exit flow/column_crossings.tcl > $(COMPACT_DIR)/logs/crossings_$$stage.log 2>&1 \
	    || { tail -n 5 $(COMPACT_DIR)/logs/crossings_$$stage.log; exit 1; }; \
	done
	$(PYTHON) flow/column_metal.py $(COMPACT_DIR)/final/sgm_engine.def --plan $(COMPACT_DIR)/reports/floorplan.plan \
	  > $(COMPACT_DIR)/crossings/column_metal.txt
	cat $(COMPACT_DIR)/crossings/bays.txt $(COMPACT_DIR)/crossings/final.tsv $(COMPACT_DIR)/crossings/column_metal.txt
