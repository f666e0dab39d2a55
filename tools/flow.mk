FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
LANES ?= 16
PYTHON ?= python3
FLOW_HOOKS ?= tools/pnr_hooks.tcl
# the constraints that every stage reads, and the source list that synthesis reads with what it depends on; the
# fast grade names its own (tools/fast.mk)
FLOW_SDC ?= constraints/sgm_engine.sdc
SYNTH_LIST ?= rtl/files.f
RTL_FILES := $(shell cat rtl/files.f)
SYNTH_INPUTS ?= rtl/files.f $(RTL_FILES)
# the pin table that the pins stage places from and the hand-off compares with; the compact derivative names its own
FLOW_PINS ?= flow/pins.csv
export FLOW_DIR FLOW_THREADS FLOW_HOOKS FLOW_SDC FLOW_PINS

# every layout script reads the hook file through flow/common.tcl
FLOW_COMMON := flow/common.tcl constraints/sgm_engine.sdc $(FLOW_SDC) $(FLOW_HOOKS)
FLOW_CORNERS := $(FLOW_COMMON) flow/corners.tcl flow/clock_report.tcl

.PHONY: synth floorplan pins power scan place cts route eco final gds layout-signoff layout-picture flow-images flow-check flow-check-test paths paths-test equivalence

# each stage with its picture and those of the stages before
FLOW_STAGES := floorplan pins power scan place cts route eco final
images_through = $(patsubst %,$(FLOW_DIR)/images/%.png,$(wordlist 1,$(1),$(FLOW_STAGES)))
FLOW_IMAGES := $(call images_through,9)

synth: $(FLOW_DIR)/synth/sgm_engine.v
floorplan: $(FLOW_DIR)/floorplan.odb $(call images_through,1)
pins: $(FLOW_DIR)/pins.odb $(call images_through,2)
power: $(FLOW_DIR)/power.odb $(call images_through,3)
scan: $(FLOW_DIR)/scan.odb $(call images_through,4)
place: $(FLOW_DIR)/place.odb $(call images_through,5)
cts: $(FLOW_DIR)/cts.odb $(call images_through,6)
route: $(FLOW_DIR)/route.odb $(call images_through,7)
eco: $(FLOW_DIR)/eco.odb $(call images_through,8)
final: $(FLOW_DIR)/final.odb $(FLOW_IMAGES)
gds: $(FLOW_DIR)/final/sgm_engine.gds $(FLOW_IMAGES)

# settings kept in the stamps: those that laypnr reads, and the thread count of synthesis and the stages
FLOW_STAMP_VALUES = FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_GRADE=$(FLOW_GRADE)
STAGE_STAMP_VALUES = $(FLOW_STAMP_VALUES) FLOW_THREADS=$(FLOW_THREADS)

# synthesis
$(STAMP_DIR)/synth/sgm_engine.v.md5: $(SYNTH_INPUTS) $(sort constraints/sgm_engine.sdc $(FLOW_SDC)) tools/synth.tcl
$(STAMP_DIR)/synth/sgm_engine.v.md5: private STAMP_VALUES = LANES=$(LANES) FLOW_THREADS=$(FLOW_THREADS) \
  SYNTH_LIST=$(SYNTH_LIST) FLOW_SDC=$(FLOW_SDC)
# the sources that the list names are stamped as well, which for a patched copy are the copy's own files
$(STAMP_DIR)/synth/sgm_engine.v.md5: private STAMP_FILES = $(SYNTH_LIST) $(shell cat $(SYNTH_LIST) 2> /dev/null)

$(FLOW_DIR)/synth/sgm_engine.v: $(STAMP_DIR)/synth/sgm_engine.v.md5
	mkdir -p $(FLOW_DIR)/synth $(FLOW_DIR)/logs
	gatesyn tools/synth.tcl $(FLOW_DIR)/synth $(LANES) $(FLOW_THREADS) $(SYNTH_LIST) $(FLOW_SDC) \
	  > $(FLOW_DIR)/logs/synth.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/synth.log; exit 1; }
	cat $(FLOW_DIR)/synth/summary.txt

# layout, one database a stage
$(STAMP_DIR)/floorplan.odb.md5: $(FLOW_DIR)/synth/sgm_engine.v flow/floorplan.tcl flow/floorplan_compact.tcl $(FLOW_COMMON)
$(STAMP_DIR)/pins.odb.md5: $(FLOW_DIR)/floorplan.odb flow/pins.tcl $(FLOW_COMMON)
$(STAMP_DIR)/power.odb.md5: $(FLOW_DIR)/pins.odb flow/power.tcl $(FLOW_COMMON)
$(STAMP_DIR)/scan.odb.md5: $(FLOW_DIR)/power.odb flow/scan.tcl $(FLOW_COMMON)
$(STAMP_DIR)/place.odb.md5: $(FLOW_DIR)/scan.odb flow/place.tcl $(FLOW_COMMON)
$(STAMP_DIR)/cts.odb.md5: $(FLOW_DIR)/place.odb flow/cts.tcl $(FLOW_CORNERS)
$(STAMP_DIR)/route.odb.md5: $(FLOW_DIR)/cts.odb flow/route.tcl $(FLOW_CORNERS)
$(STAMP_DIR)/eco.odb.md5: $(FLOW_DIR)/route.odb flow/eco.tcl $(FLOW_CORNERS)
$(STAMP_DIR)/final.odb.md5: $(FLOW_DIR)/eco.odb flow/final.tcl $(FLOW_CORNERS)
$(STAMP_DIR)/%.odb.md5: private STAMP_VALUES = $(STAGE_STAMP_VALUES)
# what a stage writes beside its database, for a dry run's view of the rules that read it
$(STAMP_DIR)/%.odb.md5: private STAMP_OUTPUTS = $(STAMP_TARGETS) $(STAMP_TARGETS:.odb=.def)
$(STAMP_DIR)/final.odb.md5: private STAMP_OUTPUTS = $(addprefix $(FLOW_DIR)/final,.odb .def /sgm_engine.def /sgm_engine.v)

$(FLOW_DIR)/%.odb: $(STAMP_DIR)/%.odb.md5
	mkdir -p $(FLOW_DIR)/logs
	laypnr -exit flow/$*.tcl > $(FLOW_DIR)/logs/$*.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/$*.log; exit 1; }
	cat $(FLOW_DIR)/reports/$*.summary

# each stage writes its DEF beside its database
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;
$(FLOW_DIR)/final/sgm_engine.def $(FLOW_DIR)/final/sgm_engine.v: $(FLOW_DIR)/final.odb ;

# pictures drawn from each stage's DEF, in a rule of their own so that a change of flow/image.tcl redoes no stage
FLOW_IMAGE_STAMPS := $(patsubst $(FLOW_DIR)/%,$(STAMP_DIR)/%.md5,$(FLOW_IMAGES))
flow_image = QT_QPA_PLATFORM=offscreen FLOW_DIR=$(1) FLOW_STAGE=$(2) openroad -no_init -exit flow/image.tcl \
  > $(1)/logs/$(2).image.log 2>&1

$(FLOW_IMAGE_STAMPS): $(STAMP_DIR)/images/%.png.md5: $(FLOW_DIR)/%.def flow/image.tcl

$(FLOW_IMAGES): $(FLOW_DIR)/images/%.png: $(STAMP_DIR)/images/%.png.md5
	mkdir -p $(FLOW_DIR)/logs
	$(call flow_image,$(FLOW_DIR),$*)

# layout merged with the kit's cell layouts in KLayout; the SRAMs have no layout in the kit and stay empty
$(STAMP_DIR)/final/sgm_engine.gds.md5: $(FLOW_DIR)/final/sgm_engine.def flow/gds.py

$(FLOW_DIR)/final/sgm_engine.gds: $(STAMP_DIR)/final/sgm_engine.gds.md5
	$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final/sgm_engine.def $@ > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/gds.log; exit 1; }

# timing and layout groups of the sign-off on the final layout, at most eight cores
layout-signoff: $(FLOW_DIR)/final/sgm_engine.gds
	signoff run $(SIGNOFF_CONFIG) --only timing,layout -j $(FLOW_THREADS) --out build/signoff/layout

# the picture in the README and runs/: the final stage's picture, drawn by flow/image.tcl at 0.2 um a pixel
layout-picture: $(FLOW_DIR)/images/final.png
	cp $(FLOW_DIR)/images/final.png runs/layout.png

flow-images: $(FLOW_IMAGES)

# floorplan and scan targets on the placed design
flow-check: $(FLOW_DIR)/place.odb
	$(PYTHON) flow/check_floorplan.py $(FLOW_DIR)/place.def --plan $(FLOW_DIR)/reports/floorplan.plan \
	  --floorplan $(FLOW_DIR)/floorplan.def $(if $(FLOW_GRADE),--grade $(FLOW_GRADE))

flow-check-test: $(FLOW_DIR)/place.odb
	$(PYTHON) flow/test_check_floorplan.py $(FLOW_DIR) $(FLOW_GRADE)

# worst path of each group on the final layout, one corner a session; CORNER in PATHS_SPEF stands for SS or FF,
# so that sign-off's own extraction serves (PATHS_SPEF=build/signoff/sgm_engine/parasitics/CORNER.spef)
# openroad times the final DEF without the hooks: laypnr reads some complex cells slower and picks another reference
# register for the port budgets, up to 28 ps off the sign-off's figures, where openroad matches them
PATHS_SPEF ?= $(FLOW_DIR)/final.spef
paths: $(FLOW_DIR)/final/sgm_engine.def flow/path_groups.tcl flow/path_excerpt.py
	rm -rf $(FLOW_DIR)/paths
	mkdir -p $(FLOW_DIR)/paths $(FLOW_DIR)/logs
	pids=; for session in SS:func SS:shift FF:func; do \
	  corner=$${session%:*}; mode=$${session#*:}; \
	  SIGNOFF_CORNER=$$corner SIGNOFF_MODE=$$mode PATHS_SPEF=$(subst CORNER,$$corner,$(PATHS_SPEF)) \
	    PATHS_REPORT=$(FLOW_DIR)/paths/$${corner}_$$mode.tsv FLOW_HOOKS= openroad -no_init -exit flow/path_groups.tcl \
	    > $(FLOW_DIR)/logs/paths_$${corner}_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed = 1 ]; then tail -n 5 $(FLOW_DIR)/logs/paths_*.log; exit 1; fi
	$(PYTHON) flow/path_excerpt.py $(FLOW_DIR)/paths/SS_func.tsv $(FLOW_DIR)/paths/SS_shift.tsv \
	  $(FLOW_DIR)/paths/FF_func.tsv --output $(FLOW_DIR)/paths/excerpt.rst

# the excerpt's own failure on a damaged report
paths-test:
	! $(PYTHON) flow/path_excerpt.py tests/cases/paths/damaged.tsv --output /dev/null

# equivalence of the synthesized netlist with the RTL
# the checker refuses paths through links and inputs in its working folder, so it runs in the resolved folder
EQCHECK_DIR = $(realpath $(FLOW_DIR))/eqcheck
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
equivalence: $(FLOW_DIR)/synth/sgm_engine.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in/libs
	cp -r $(FLOW_DIR)/synth/reference.v $(FLOW_DIR)/synth/reference.v.boxes $(FLOW_DIR)/synth/sgm_engine.v \
	  $(FLOW_DIR)/synth/stages $(EQCHECK_DIR)/in/
	for family in AO INVBUF OA SEQ SIMPLE; do \
	  for lib in $(LIB_DIR)/asap7sc7p5t_$${family}_*VT_SS_nldm_*.lib*; do \
	    zcat -f $$lib > $(EQCHECK_DIR)/in/libs/$$(basename $$lib .gz); \
	  done; \
	done
	cp $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib $(EQCHECK_DIR)/in/libs/
	cd $(EQCHECK_DIR) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/sgm_engine.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: sgm_engine"; \
	  echo "verilog_design2_top: sgm_engine"; \
	  echo "liberty_files: [$$(ls in/libs/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "report_json: report.json"; \
	} > job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -n 20 eqcheck.log; exit 1; }
