FLOW_DIR ?= build/flow
PYTHON ?= python3
NETLIST_SIM_DIR ?= build/netlist_sim
NETLIST_SIM_THREADS ?= 4
SCAN_CHAINS ?= $(FLOW_DIR)/reports/scan.chains
SCAN_SWAP ?= 3:100 9:500
# release 1.2's spare-cell table: its cells stay out of the chains with their scan inputs tied low
SCAN_SPARES ?=
SCAN_SPARE_OPTION = $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))
export FLOW_DIR

# left empty, the final netlist is taken, else the DEF of route, cts or place
NETLIST ?=

NETLIST_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
                   AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
                   SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
NETLIST_MODELS := $(wildcard tb/models/*.sv)

# verilator lets a flop on a buffered clock take the new value of a flop ahead of the buffers,
# which breaks every chain of the routed netlist, so the netlist runs in poppy from X
POPPY_NETLIST = poppy sim -nospecify --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS)

.PHONY: scan-shift scan-shift-broken scan-spare-open reset-four-state reset-four-state-broken netlist-checks

define netlist_files
	printf '%s\n' $(1)/netlist.v $(NETLIST_MODELS) $(addprefix -v ,$(NETLIST_CELLS)) $(2) > $(1)/files.f
endef

# scan shift through every chain
scan-shift:
	mkdir -p $(NETLIST_SIM_DIR)/scan
	$(PYTHON) flow/scan_shift.py $(NETLIST) --chains $(SCAN_CHAINS) --output-dir $(NETLIST_SIM_DIR)/scan $(SCAN_SPARE_OPTION)
	$(call netlist_files,$(NETLIST_SIM_DIR)/scan,tb/scan_shift_tb.sv)
	$(POPPY_NETLIST) -f $(NETLIST_SIM_DIR)/scan/files.f --top scan_shift_tb \
	  +chains=$(NETLIST_SIM_DIR)/scan/chains.txt > $(NETLIST_SIM_DIR)/scan/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(MISMATCH|chain|FATAL)' $(NETLIST_SIM_DIR)/scan/sim.log; \
	test $$status -eq 0 && grep -qx 'SCAN PASS' $(NETLIST_SIM_DIR)/scan/sim.log

# the same on a copy with two scan inputs swapped, which must fail
scan-shift-broken:
	mkdir -p $(NETLIST_SIM_DIR)/scan_broken
	$(PYTHON) flow/scan_shift.py $(NETLIST) --chains $(SCAN_CHAINS) --output-dir $(NETLIST_SIM_DIR)/scan_broken \
	  --swap $(SCAN_SWAP) $(SCAN_SPARE_OPTION) || true
	$(call netlist_files,$(NETLIST_SIM_DIR)/scan_broken,tb/scan_shift_tb.sv)
	$(POPPY_NETLIST) -f $(NETLIST_SIM_DIR)/scan_broken/files.f --top scan_shift_tb \
	  +chains=$(NETLIST_SIM_DIR)/scan_broken/chains.txt > $(NETLIST_SIM_DIR)/scan_broken/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(MISMATCH|chain|FATAL)' $(NETLIST_SIM_DIR)/scan_broken/sim.log; \
	test $$status -ne 0 && grep -q 'SCAN FAIL' $(NETLIST_SIM_DIR)/scan_broken/sim.log

# a copy with the scan input of the first spare flop left open, which the check of the spares must fail
scan-spare-open:
	mkdir -p $(NETLIST_SIM_DIR)/scan_spare_open
	! $(PYTHON) flow/scan_shift.py $(NETLIST) --chains $(SCAN_CHAINS) --output-dir $(NETLIST_SIM_DIR)/scan_spare_open \
	  --spares $(SCAN_SPARES) --open-spare-si > $(NETLIST_SIM_DIR)/scan_spare_open/check.log
	grep -E '^SI of spare_.* is open' $(NETLIST_SIM_DIR)/scan_spare_open/check.log

# control outputs known after each reset, four states from X
reset-four-state:
	mkdir -p $(NETLIST_SIM_DIR)/reset
	$(PYTHON) flow/netlist_copy.py $(NETLIST) --output $(NETLIST_SIM_DIR)/reset/netlist.v
	$(call netlist_files,$(NETLIST_SIM_DIR)/reset,tb/reset_netlist_tb.sv)
	$(POPPY_NETLIST) -f $(NETLIST_SIM_DIR)/reset/files.f --top reset_netlist_tb \
	  > $(NETLIST_SIM_DIR)/reset/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(MISMATCH|checked|FATAL)' $(NETLIST_SIM_DIR)/reset/sim.log; \
	test $$status -eq 0 && grep -qx 'RESET PASS' $(NETLIST_SIM_DIR)/reset/sim.log

# the same on a copy whose res_valid register has lost its reset, which must fail
reset-four-state-broken:
	mkdir -p $(NETLIST_SIM_DIR)/reset_broken
	$(PYTHON) flow/netlist_copy.py $(NETLIST) --output $(NETLIST_SIM_DIR)/reset_broken/netlist.v --cut-valid-reset
	$(call netlist_files,$(NETLIST_SIM_DIR)/reset_broken,tb/reset_netlist_tb.sv)
	$(POPPY_NETLIST) -f $(NETLIST_SIM_DIR)/reset_broken/files.f --top reset_netlist_tb \
	  > $(NETLIST_SIM_DIR)/reset_broken/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(MISMATCH|checked|FATAL)' $(NETLIST_SIM_DIR)/reset_broken/sim.log; \
	test $$status -ne 0 && grep -q 'RESET FAIL' $(NETLIST_SIM_DIR)/reset_broken/sim.log

netlist-checks: scan-shift scan-shift-broken reset-four-state reset-four-state-broken $(if $(SCAN_SPARES),scan-spare-open)
