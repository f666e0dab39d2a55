ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCH := eco/id_register.patch
ECO_SCRIPT := eco/id_register.tcl
ECO_CONFIG := signoff/sgm_engine_eco.toml
ECO_VIEWS := views-1.1
ECO_COPIED := rtl tb tests model doc
ECO_STAMP_DIR := $(STAMP_ROOT)$(ECO_DIR)/stamps

.PHONY: eco eco-source eco-synth eco-layout eco-relayout eco-gds eco-handoff eco-views eco-picture \
        eco-equivalence eco-netlist-checks eco-targets eco-paths ci-eco

# release 1.1: the patch on a copy of the sources, the patched copy synthesized as the equivalence reference, and
# the ECO on the routed 1.0 database through fill and GDS
eco: eco-synth eco-gds

# the hand-off and check rules below call the base's rules again with FLOW_DIR set to the ECO's folder, where the
# ECO's own file rules stand aside
ifneq ($(FLOW_DIR),$(ECO_DIR))

# sources of release 1.1
eco-source: $(ECO_SOURCE)/patched

$(ECO_STAMP_DIR)/src/patched.md5: $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f)

$(ECO_SOURCE)/patched: $(ECO_STAMP_DIR)/src/patched.md5
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	sed 's|^rtl/|$(ECO_SOURCE)/rtl/|' $(ECO_SOURCE)/rtl/files.f > $(ECO_DIR)/files.f
	touch $@

# the patched RTL through the base's synthesis script
eco-synth: $(ECO_DIR)/synth/sgm_engine.v

# the ECO's own stamps stand apart from those that the base's rules keep in the ECO's folder
$(ECO_STAMP_DIR)/eco/synth.md5: $(ECO_SOURCE)/patched constraints/sgm_engine.sdc tools/synth.tcl
$(ECO_STAMP_DIR)/eco/synth.md5: private STAMP_VALUES = LANES=$(LANES) FLOW_THREADS=$(FLOW_THREADS)
$(ECO_STAMP_DIR)/eco/synth.md5: private STAMP_FILES = $(ECO_DIR)/files.f $(shell cat $(ECO_DIR)/files.f 2> /dev/null)
$(ECO_STAMP_DIR)/eco/synth.md5: private STAMP_TARGETS = $(ECO_DIR)/synth/sgm_engine.v
# a copy remade for a change outside its RTL carries new dates but the same RTL, so synthesis follows the sources
# that the copy's RTL is made from
$(ECO_STAMP_DIR)/eco/synth.md5: private STAMP_SOURCES = rtl/files.f $(RTL_FILES) $(ECO_PATCH) constraints/sgm_engine.sdc \
  tools/synth.tcl

$(ECO_DIR)/synth/sgm_engine.v: $(ECO_STAMP_DIR)/eco/synth.md5
	mkdir -p $(ECO_DIR)/synth $(ECO_DIR)/logs
	gatesyn tools/synth.tcl $(ECO_DIR)/synth $(LANES) $(FLOW_THREADS) $(ECO_DIR)/files.f \
	  > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/synth.log; exit 1; }
	cat $(ECO_DIR)/synth/summary.txt

# the ECO stage on the routed base before fill, then the base's own fill stage and GDS merge
define eco_layout_steps
	mkdir -p $(ECO_DIR)/logs
	FLOW_DIR=$(ECO_DIR) ECO_BASE_DIR=$(FLOW_DIR) laypnr -exit $(ECO_SCRIPT) > $(ECO_DIR)/logs/eco.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/eco.log; exit 1; }
	FLOW_DIR=$(ECO_DIR) laypnr -exit flow/final.tcl > $(ECO_DIR)/logs/final.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/final.log; exit 1; }
	$(PYTHON_EXE) flow/gds.py $(ECO_DIR)/final/sgm_engine.def $(ECO_DIR)/final/sgm_engine.gds \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/gds.log; exit 1; }
	grep '^eco_' $(ECO_DIR)/reports/eco.summary
	cat $(ECO_DIR)/reports/final.summary
endef

# the hand-off and path sub-makes check the ECO's final database and GDS by the base's rules, so the recipes below
# write the stamps of those rules as well, dated as the files, to avoid a second fill stage there
ECO_LAYOUT_INPUTS = $(FLOW_DIR)/eco.odb $(ECO_SCRIPT) flow/final.tcl flow/gds.py $(FLOW_CORNERS)
ECO_LAYOUT_OUTPUTS := $(addprefix $(ECO_DIR)/final, .odb .def /sgm_engine.def /sgm_engine.v /sgm_engine.gds)
ECO_FINAL_INPUTS = $(ECO_DIR)/eco.odb flow/final.tcl $(FLOW_CORNERS)
ECO_GDS_INPUTS := $(ECO_DIR)/final/sgm_engine.def flow/gds.py
define eco_base_stamps
	$(call stamp_write,$(ECO_DIR)/stamps/final.odb.md5,$(STAGE_STAMP_VALUES),$(ECO_FINAL_INPUTS),$(ECO_DIR)/final.odb)
	$(call stamp_write,$(ECO_DIR)/stamps/final/sgm_engine.gds.md5,,$(ECO_GDS_INPUTS),$(ECO_DIR)/final/sgm_engine.gds)
endef

eco-layout: $(ECO_DIR)/final/sgm_engine.gds $(ECO_DIR)/images/final.png
eco-gds: $(ECO_DIR)/final/sgm_engine.gds $(ECO_DIR)/images/final.png

$(ECO_STAMP_DIR)/eco/layout.md5: $(ECO_LAYOUT_INPUTS)
$(ECO_STAMP_DIR)/eco/layout.md5: private STAMP_VALUES = $(STAGE_STAMP_VALUES)
$(ECO_STAMP_DIR)/eco/layout.md5: private STAMP_TARGETS = $(ECO_DIR)/final/sgm_engine.gds
$(ECO_STAMP_DIR)/eco/layout.md5: private STAMP_OUTPUTS = $(ECO_LAYOUT_OUTPUTS)

$(ECO_DIR)/final/sgm_engine.gds: $(ECO_STAMP_DIR)/eco/layout.md5
	$(eco_layout_steps)
	$(eco_base_stamps)

# picture of the final stage, stamped where the base's picture rule keeps it in the ECO's folder
ECO_IMAGE_INPUTS := $(ECO_DIR)/final.def flow/image.tcl
$(ECO_DIR)/final.def: $(ECO_DIR)/final/sgm_engine.gds ;
$(ECO_STAMP_DIR)/images/final.png.md5: $(ECO_IMAGE_INPUTS)

$(ECO_DIR)/images/final.png: $(ECO_STAMP_DIR)/images/final.png.md5
	mkdir -p $(ECO_DIR)/logs
	$(call flow_image,$(ECO_DIR),final)

# the same from the base database as it stands, without remaking the base's stages (for the faults, whose copies
# hold the built base but not the dates that make would need)
eco-relayout:
	$(eco_layout_steps)
	$(call flow_image,$(ECO_DIR),final)
	$(eco_base_stamps)
	$(call stamp_write,$(ECO_DIR)/stamps/eco/layout.md5,$(STAGE_STAMP_VALUES),$(ECO_LAYOUT_INPUTS),$(ECO_DIR)/final/sgm_engine.gds)
	$(call stamp_write,$(ECO_DIR)/stamps/images/final.png.md5,,$(ECO_IMAGE_INPUTS),$(ECO_DIR)/images/final.png)

endif

# hand-off views of release 1.1, written by the base's hand-off rules from the ECO database, which is taken as
# built; the small ones are committed in their own folder
ECO_HANDOFF_BUILT := -o $(ECO_DIR)/eco.odb
eco-handoff: $(ECO_DIR)/final/sgm_engine.gds
	$(MAKE) handoff FLOW_DIR=$(ECO_DIR) $(ECO_HANDOFF_BUILT)

eco-views: eco-handoff
	$(MAKE) views FLOW_DIR=$(ECO_DIR) $(ECO_HANDOFF_BUILT) VIEWS_DIR=$(ECO_VIEWS)

# the picture in runs/ of the north edge beside the AHB slave, with the ECO's cells in green and its repair
# buffers in yellow, drawn by eco/image.tcl at 0.04 um a pixel; selection needs the GUI, which runs offscreen
eco-picture:
	mkdir -p $(ECO_DIR)/logs
	FLOW_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit eco/image.tcl \
	  > $(ECO_DIR)/logs/eco_region.image.log 2>&1
	cp $(ECO_DIR)/images/eco_region.png runs/eco_region.png

# equivalence of the patched RTL and its synthesis
eco-equivalence: $(ECO_DIR)/synth/sgm_engine.v
	$(MAKE) equivalence FLOW_DIR=$(ECO_DIR) -o $(ECO_DIR)/synth/sgm_engine.v

# the project's own checks on the ECO database: scan shift and four-state reset on its netlist, the targets on
# its summary and the worst paths on the sign-off's extraction
eco-netlist-checks:
	$(MAKE) netlist-checks FLOW_DIR=$(ECO_DIR) NETLIST_SIM_DIR=$(ECO_DIR)/netlist_sim \
	  SCAN_CHAINS=$(FLOW_DIR)/reports/scan.chains

eco-targets:
	$(PYTHON) flow/check_targets.py $(ECO_DIR)/reports/final.summary

eco-paths:
	$(MAKE) paths FLOW_DIR=$(ECO_DIR) -o $(ECO_DIR)/eco.odb \
	  PATHS_SPEF=build/signoff/sgm_engine_eco/parasitics/CORNER.spef

# what CI runs of release 1.1
ci-eco: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_eco
