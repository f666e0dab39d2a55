SPARE_DIR ?= build/spare
SPARE_CONFIG := signoff/sgm_engine_spare.toml
SPARE_VIEWS := views-1.2
SPARE_STAMP_DIR := $(STAMP_ROOT)$(SPARE_DIR)/stamps
# left empty, the whole plan; a number places the first clusters only (the one-cluster trial)
SPARE_CLUSTERS ?=
SPARE_TABLE := $(SPARE_DIR)/handoff/sgm_engine_spares.csv

.PHONY: spare spare-layout spare-relayout spare-handoff spare-views spare-table spare-coverage spare-coverage-test \
        spare-netlist-checks spare-targets spare-paths spare-paths-compare spare-paths-compare-test spare-picture \
        verdict-test ci-spare

# release 1.2: spare clusters in release 1.1's routed database before fill, then fill and GDS
spare: spare-layout spare-table spare-coverage

# the hand-off and check rules below call the base's rules again with FLOW_DIR set to release 1.2's folder, where
# these file rules stand aside
ifneq ($(FLOW_DIR),$(SPARE_DIR))

# place and tie the clusters and take their clocks, route those nets alone in a scratch database in which every
# other wire is held, encode that wiring into the placed database, fill and stream out
define spare_layout_steps
	mkdir -p $(SPARE_DIR)/logs $(SPARE_DIR)/reports
	FLOW_DIR=$(SPARE_DIR) SPARE_BASE_DIR=$(ECO_DIR) SPARE_CLUSTERS=$(SPARE_CLUSTERS) \
	  laypnr -exit spare/place_spares.tcl > $(SPARE_DIR)/logs/place_spares.log 2>&1 \
	  || { tail -n 20 $(SPARE_DIR)/logs/place_spares.log; exit 1; }
	for pass in ties branches; do \
	  FLOW_DIR=$(SPARE_DIR) SPARE_ROUTE_PASS=$$pass laypnr -exit spare/route_spares.tcl \
	    > $(SPARE_DIR)/logs/route_spares_$$pass.log 2>&1 || { tail -n 20 $(SPARE_DIR)/logs/route_spares_$$pass.log; exit 1; }; \
	done
	$(PYTHON) spare/route_paths.py $(SPARE_DIR)/spare_scratch_ties.def $(SPARE_DIR)/spare_scratch_branches.def \
	  $(SPARE_DIR)/reports/spare.nets $(SPARE_DIR)/reports/spare.branches $(SPARE_DIR)/reports/spare.paths
	FLOW_DIR=$(SPARE_DIR) laypnr -exit spare/finish_spares.tcl > $(SPARE_DIR)/logs/finish_spares.log 2>&1 \
	  || { tail -n 20 $(SPARE_DIR)/logs/finish_spares.log; exit 1; }
	FLOW_DIR=$(SPARE_DIR) laypnr -exit flow/final.tcl > $(SPARE_DIR)/logs/final.log 2>&1 \
	  || { tail -n 20 $(SPARE_DIR)/logs/final.log; exit 1; }
	$(PYTHON_EXE) flow/gds.py $(SPARE_DIR)/final/sgm_engine.def $(SPARE_DIR)/final/sgm_engine.gds \
	  > $(SPARE_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(SPARE_DIR)/logs/gds.log; exit 1; }
	grep -E 'DRT-9903|spare:' $(SPARE_DIR)/logs/*_spares.log
	cat $(SPARE_DIR)/reports/spare.summary $(SPARE_DIR)/reports/final.summary
endef

# the hand-off sub-makes check the final database and GDS by the base's rules, so the recipe writes the stamps of
# those rules as well, dated as the files, to avoid a second fill stage there
SPARE_SCRIPTS := spare/place_spares.tcl spare/route_spares.tcl spare/route_paths.py spare/finish_spares.tcl
SPARE_LAYOUT_INPUTS = $(ECO_DIR)/eco.odb $(SPARE_SCRIPTS) flow/final.tcl flow/gds.py $(FLOW_CORNERS)
SPARE_LAYOUT_OUTPUTS := $(addprefix $(SPARE_DIR)/, eco.odb eco.def final.odb final.def final/sgm_engine.def \
  final/sgm_engine.v final/sgm_engine.gds)
SPARE_FINAL_INPUTS = $(SPARE_DIR)/eco.odb flow/final.tcl $(FLOW_CORNERS)
SPARE_GDS_INPUTS := $(SPARE_DIR)/final/sgm_engine.def flow/gds.py
define spare_base_stamps
	$(call stamp_write,$(SPARE_DIR)/stamps/final.odb.md5,$(STAGE_STAMP_VALUES),$(SPARE_FINAL_INPUTS),$(SPARE_DIR)/final.odb)
	$(call stamp_write,$(SPARE_DIR)/stamps/final/sgm_engine.gds.md5,,$(SPARE_GDS_INPUTS),$(SPARE_DIR)/final/sgm_engine.gds)
endef

spare-layout: $(SPARE_DIR)/final/sgm_engine.gds $(SPARE_DIR)/images/final.png

# release 1.1's database before fill comes with its layout
$(ECO_DIR)/eco.odb: $(ECO_DIR)/final/sgm_engine.gds ;

$(SPARE_STAMP_DIR)/spare/layout.md5: $(SPARE_LAYOUT_INPUTS)
$(SPARE_STAMP_DIR)/spare/layout.md5: private STAMP_VALUES = $(STAGE_STAMP_VALUES) SPARE_CLUSTERS=$(SPARE_CLUSTERS)
$(SPARE_STAMP_DIR)/spare/layout.md5: private STAMP_TARGETS = $(SPARE_DIR)/final/sgm_engine.gds
$(SPARE_STAMP_DIR)/spare/layout.md5: private STAMP_OUTPUTS = $(SPARE_LAYOUT_OUTPUTS)

$(SPARE_DIR)/final/sgm_engine.gds: $(SPARE_STAMP_DIR)/spare/layout.md5
	$(spare_layout_steps)
	$(spare_base_stamps)

SPARE_IMAGE_INPUTS := $(SPARE_DIR)/final.def flow/image.tcl
$(SPARE_DIR)/final.def: $(SPARE_DIR)/final/sgm_engine.gds ;
$(SPARE_STAMP_DIR)/images/final.png.md5: $(SPARE_IMAGE_INPUTS)

$(SPARE_DIR)/images/final.png: $(SPARE_STAMP_DIR)/images/final.png.md5
	mkdir -p $(SPARE_DIR)/logs
	$(call flow_image,$(SPARE_DIR),final)

# the same from release 1.1's database as it stands, without remaking its stages (for the faults, whose copies
# hold the built base but not the dates that make would need)
spare-relayout:
	$(spare_layout_steps)
	$(call flow_image,$(SPARE_DIR),final)
	$(spare_base_stamps)
	$(call stamp_write,$(SPARE_DIR)/stamps/spare/layout.md5,$(STAGE_STAMP_VALUES) SPARE_CLUSTERS=$(SPARE_CLUSTERS),$(SPARE_LAYOUT_INPUTS),$(SPARE_DIR)/final/sgm_engine.gds)
	$(call stamp_write,$(SPARE_DIR)/stamps/images/final.png.md5,,$(SPARE_IMAGE_INPUTS),$(SPARE_DIR)/images/final.png)

# spare-cell table of the hand-off, from the final DEF
$(SPARE_STAMP_DIR)/handoff/sgm_engine_spares.csv.md5: $(SPARE_DIR)/final/sgm_engine.def spare/spare_table.py \
  flow/check_floorplan.py

$(SPARE_TABLE): $(SPARE_STAMP_DIR)/handoff/sgm_engine_spares.csv.md5
	mkdir -p $(SPARE_DIR)/handoff
	$(PYTHON) spare/spare_table.py $(SPARE_DIR)/final/sgm_engine.def --output $@ || { rm -f $@; exit 1; }

spare-table: $(SPARE_TABLE)

endif

# no cell of release 1.1 farther than 30 um from a cluster, on the final DEF; and the check on a bad input
spare-coverage: $(SPARE_DIR)/final/sgm_engine.gds
	$(PYTHON) spare/spare_coverage.py $(SPARE_DIR)/final/sgm_engine.def --report $(SPARE_DIR)/reports/spare.coverage

spare-coverage-test:
	mkdir -p build/spare_test
	! $(PYTHON) spare/spare_coverage.py tests/cases/spares/far_cell.def > build/spare_test/far_cell.log
	grep -E '^FAIL: 1 cells farther than 30 um' build/spare_test/far_cell.log
	$(PYTHON) spare/spare_coverage.py tests/cases/spares/near_cell.def > /dev/null

# hand-off views of release 1.2 by the base's rules from its database, taken as built, and the spare table
SPARE_HANDOFF_BUILT := -o $(SPARE_DIR)/eco.odb
spare-handoff: $(SPARE_DIR)/final/sgm_engine.gds $(SPARE_TABLE)
	$(MAKE) handoff FLOW_DIR=$(SPARE_DIR) $(SPARE_HANDOFF_BUILT)

spare-views: spare-handoff
	$(MAKE) views FLOW_DIR=$(SPARE_DIR) $(SPARE_HANDOFF_BUILT) VIEWS_DIR=$(SPARE_VIEWS)
	cp $(SPARE_TABLE) $(SPARE_VIEWS)/

# the project's own checks on release 1.2: scan shift with the spares out of the chains and tied, four-state reset,
# the targets on its summary and the worst paths on the sign-off's extraction
spare-netlist-checks: $(SPARE_TABLE)
	$(MAKE) netlist-checks FLOW_DIR=$(SPARE_DIR) NETLIST_SIM_DIR=$(SPARE_DIR)/netlist_sim \
	  SCAN_CHAINS=$(FLOW_DIR)/reports/scan.chains SCAN_SPARES=$(SPARE_TABLE)

spare-targets:
	$(PYTHON) flow/check_targets.py $(SPARE_DIR)/reports/final.summary

spare-paths:
	$(MAKE) paths FLOW_DIR=$(SPARE_DIR) -o $(SPARE_DIR)/eco.odb \
	  PATHS_SPEF=build/signoff/sgm_engine_spare/parasitics/CORNER.spef

# release 1.1's timing stands: setup and hold, the horizontal loop, the port groups and the SRAM groups each
# within 2 ps of release 1.1's on each one's sign-off extraction; the crossings inside the block are reported
spare-paths-compare:
	$(PYTHON) flow/compare_paths.py $(ECO_DIR)/paths $(SPARE_DIR)/paths --within 2 \
	  --report-only apply_request,status_levels,applied_set

spare-paths-compare-test:
	mkdir -p build/spare_test
	! $(PYTHON) flow/compare_paths.py tests/cases/spares/paths_reference tests/cases/spares/paths_moved \
	  > build/spare_test/paths_moved.log
	grep -E '^horizontal_loop .* over the bound' build/spare_test/paths_moved.log
	$(PYTHON) flow/compare_paths.py tests/cases/spares/paths_reference tests/cases/spares/paths_reference > /dev/null

# the picture in runs/ of the whole block with the spare cells and their tie nets highlighted, drawn by
# spare/image.tcl at 0.2 um a pixel; selection needs the GUI, which runs offscreen
spare-picture: $(SPARE_DIR)/final/sgm_engine.gds
	mkdir -p $(SPARE_DIR)/logs
	FLOW_DIR=$(SPARE_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit spare/image.tcl \
	  > $(SPARE_DIR)/logs/spare_clusters.image.log 2>&1
	cp $(SPARE_DIR)/images/spare_clusters.png runs/spare_layout.png

# the verdict reader on a passing and an open report
verdict-test:
	$(PYTHON) flow/verdict.py tests/cases/verdict/pass.out > /dev/null
	! $(PYTHON) flow/verdict.py tests/cases/verdict/open.out > /dev/null

# what CI runs of release 1.2
ci-spare: eco-source
	signoff run $(SPARE_CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/ci_spare
