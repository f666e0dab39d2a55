HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/sgm_engine, .lef .v .spef .gds _scan_chains.csv _scan_order.csv)
HANDOFF_TIMING := $(HANDOFF_DIR)/sgm_engine_SS.lib $(HANDOFF_DIR)/sgm_engine_FF.lib
HANDOFF_SDC := $(HANDOFF_DIR)/sgm_engine_func.sdc $(HANDOFF_DIR)/sgm_engine_shift.sdc
HANDOFF_VIEWS := $(HANDOFF_DIR)/sgm_engine.lef $(HANDOFF_TIMING) $(HANDOFF_SDC) \
                 $(HANDOFF_DIR)/sgm_engine_pins.csv $(HANDOFF_DIR)/sgm_engine_scan_chains.csv

.PHONY: handoff views handoff-check-test

# views for chip integration, all from the routed database
handoff: $(HANDOFF_LAYOUT) $(HANDOFF_VIEWS)
	ls -lh $(addprefix $(HANDOFF_DIR)/sgm_engine, .gds .v .spef)

# the small text views, committed in views/ (release 1.1 in a folder of its own)
VIEWS_DIR ?= views
views: $(HANDOFF_VIEWS)
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_VIEWS) $(VIEWS_DIR)/

# abstract, netlist, parasitics, layout and scan chains
$(STAMP_DIR)/handoff/layout.md5: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final/sgm_engine.gds flow/handoff.tcl $(FLOW_COMMON)
$(STAMP_DIR)/handoff/layout.md5: private STAMP_VALUES = $(FLOW_STAMP_VALUES)
$(STAMP_DIR)/handoff/layout.md5: private STAMP_TARGETS = $(HANDOFF_LAYOUT)

$(HANDOFF_LAYOUT) &: $(STAMP_DIR)/handoff/layout.md5
	mkdir -p $(HANDOFF_DIR) $(FLOW_DIR)/logs
	HANDOFF_VIEW=layout laypnr -exit flow/handoff.tcl > $(FLOW_DIR)/logs/handoff_layout.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/handoff_layout.log; exit 1; }
	touch $(HANDOFF_LAYOUT)

# timing views, each corner in a session of its own
HANDOFF_TIMING_STAMPS := $(patsubst $(FLOW_DIR)/%,$(STAMP_DIR)/%.md5,$(HANDOFF_TIMING))
$(HANDOFF_TIMING_STAMPS): $(FLOW_DIR)/final.odb flow/handoff.tcl $(FLOW_COMMON)
$(HANDOFF_TIMING_STAMPS): private STAMP_VALUES = $(FLOW_STAMP_VALUES)

$(HANDOFF_DIR)/sgm_engine_%.lib: $(STAMP_DIR)/handoff/sgm_engine_%.lib.md5
	mkdir -p $(HANDOFF_DIR) $(FLOW_DIR)/logs
	HANDOFF_VIEW=$* laypnr -exit flow/handoff.tcl > $(FLOW_DIR)/logs/handoff_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/handoff_$*.log; exit 1; }

# constraints of each mode, then read back on the hand-off netlist in a fresh session
HANDOFF_SDC_STAMPS := $(patsubst $(FLOW_DIR)/%,$(STAMP_DIR)/%.md5,$(HANDOFF_SDC))
$(HANDOFF_SDC_STAMPS): $(FLOW_DIR)/final.odb $(HANDOFF_DIR)/sgm_engine.v flow/handoff_sdc.tcl $(FLOW_COMMON)
$(HANDOFF_SDC_STAMPS): private STAMP_VALUES = $(FLOW_STAMP_VALUES)

$(HANDOFF_DIR)/sgm_engine_%.sdc: $(STAMP_DIR)/handoff/sgm_engine_%.sdc.md5
	mkdir -p $(HANDOFF_DIR) $(FLOW_DIR)/logs
	HANDOFF_MODE=$* laypnr -exit flow/handoff_sdc.tcl > $(FLOW_DIR)/logs/handoff_sdc_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/handoff_sdc_$*.log; exit 1; }
	HANDOFF_CHECK=$@ laypnr -exit flow/handoff_sdc.tcl > $(FLOW_DIR)/logs/handoff_sdc_check_$*.log 2>&1 \
	  || { grep -E '^\[WARNING|^handoff' $(FLOW_DIR)/logs/handoff_sdc_check_$*.log | tail -n 20; rm -f $@; exit 1; }
	tail -n 1 $(FLOW_DIR)/logs/handoff_sdc_check_$*.log

# pin order of the final layout, which must equal the table that the pins stage placed from
$(STAMP_DIR)/handoff/sgm_engine_pins.csv.md5: $(FLOW_DIR)/final/sgm_engine.def flow/pin_table.py $(FLOW_PINS)

$(HANDOFF_DIR)/sgm_engine_pins.csv: $(STAMP_DIR)/handoff/sgm_engine_pins.csv.md5
	mkdir -p $(HANDOFF_DIR)
	$(PYTHON) flow/pin_table.py $(FLOW_DIR)/final/sgm_engine.def --output $@ --compare $(FLOW_PINS) || { rm -f $@; exit 1; }

# the pins stage places every pin from the committed table
$(STAMP_DIR)/pins.odb.md5: $(FLOW_PINS)

# both checks of the hand-off on a bad input: a pin table with px_valid moved, and constraints that match nothing
handoff-check-test: $(FLOW_DIR)/final/sgm_engine.def $(HANDOFF_DIR)/sgm_engine.v
	mkdir -p $(FLOW_DIR)/logs
	! $(PYTHON) flow/pin_table.py $(FLOW_DIR)/final/sgm_engine.def --compare tests/cases/handoff/pins_moved.csv \
	  > $(FLOW_DIR)/logs/handoff_pins_test.log
	grep 'px_valid stands at' $(FLOW_DIR)/logs/handoff_pins_test.log
	! HANDOFF_CHECK=tests/cases/handoff/unmatched.sdc laypnr -exit flow/handoff_sdc.tcl \
	  > $(FLOW_DIR)/logs/handoff_sdc_test.log 2>&1
	grep -E "^handoff sdc check: .* draws [0-9]+ warnings" $(FLOW_DIR)/logs/handoff_sdc_test.log
