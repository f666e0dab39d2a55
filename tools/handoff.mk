HANDOFF_DIR := $(FLOW_DIR)/handoff

.PHONY: handoff

# views for chip integration, each timing corner in a session of its own
handoff: $(FLOW_DIR)/final/sgm_engine.gds flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR) $(FLOW_DIR)/logs
	HANDOFF_VIEW=SS laypnr -exit flow/handoff.tcl > $(FLOW_DIR)/logs/handoff_SS.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/handoff_SS.log; exit 1; }
	HANDOFF_VIEW=FF laypnr -exit flow/handoff.tcl > $(FLOW_DIR)/logs/handoff_FF.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/handoff_FF.log; exit 1; }
	HANDOFF_VIEW=layout laypnr -exit flow/handoff.tcl > $(FLOW_DIR)/logs/handoff_layout.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/handoff_layout.log; exit 1; }
	ls -l $(HANDOFF_DIR)
