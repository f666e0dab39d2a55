SIM_BUILD ?= build/sim
SIM_CASES ?= tests/cases
SIM_PERIOD_NS ?= 0.8417
SIM_JOBS ?= 8
LANES ?= 16
TEST ?= ahb

SIM_TESTS := workload change_range row_gaps left_right_ends widths stripe_config reset_compute reset_fabric \
             stream_errors saturation_ties random ahb

SIM_TOP := sgm_engine_tb
SIM_BENCH := tb/sgm_engine_tb.sv
SIM_RTL = $(shell cat rtl/files.f)
SIM_MODELS = $(wildcard tb/models/*.sv)
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# the bench never overrides a parameter of dut, so the lane count reaches it through a define of its own build
ifeq ($(LANES),16)
SIM_DEFINES :=
else
SIM_DEFINES := +define+BENCH_LANES=$(LANES)
endif

SIM_DIR := $(SIM_BUILD)/lanes$(LANES)
SIM_BINARY := $(SIM_DIR)/verilator/V$(SIM_TOP)
SIM_STAMP := $(STAMP_ROOT)$(SIM_DIR)/stamps/verilator/V$(SIM_TOP).md5
SIM_PLUSARGS = +cases=$(SIM_CASES) +period_ns=$(SIM_PERIOD_NS)

.PHONY: sim sim-build sim-run sim-four-state sim-four-state-all

# same compiler and options as the sign-off bench check, so a pass here carries over
$(SIM_STAMP): rtl/files.f $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
$(SIM_STAMP): private STAMP_VALUES = SIM_DEFINES=$(SIM_DEFINES) SIM_CELLS=$(SIM_CELLS)

$(SIM_BINARY): $(SIM_STAMP)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal --top-module $(SIM_TOP) -j $(SIM_JOBS) \
	  -Mdir $(SIM_DIR)/verilator $(SIM_DEFINES) \
	  $(SIM_RTL) $(SIM_MODELS) -v $(SIM_CELLS) $(SIM_BENCH) > $(SIM_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/verilator.log; exit 1; }

sim-build: $(SIM_BINARY)

sim-run: $(SIM_BINARY)
	mkdir -p $(SIM_DIR)/logs
	$(SIM_BINARY) +test=$(TEST) $(SIM_PLUSARGS) > $(SIM_DIR)/logs/$(TEST).log 2>&1 || true
	grep -E '^(MISMATCH|FIGURE)' $(SIM_DIR)/logs/$(TEST).log || true
	test "$$(grep -v '^- ' $(SIM_DIR)/logs/$(TEST).log | tail -n 1)" = "BENCH PASS"

sim: $(SIM_BINARY)
	mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s%N); \
	  $(SIM_BINARY) +test=$$test $(SIM_PLUSARGS) > $(SIM_DIR)/logs/$$test.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/logs/$$test.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-16s %-5s %7d ms  %s\n' $$test $$verdict $$milliseconds "$$(grep -m 1 '^MISMATCH' $(SIM_DIR)/logs/$$test.log)"; \
	done; \
	grep -h '^FIGURE' $(SIM_DIR)/logs/workload.log; \
	exit $$failed

$(SIM_DIR)/files.f: rtl/files.f $(SIM_MODELS)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) -v $(SIM_CELLS) $(SIM_BENCH) > $@

sim-four-state: $(SIM_DIR)/files.f
	mkdir -p $(SIM_DIR)/logs
	poppy sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) $(SIM_DEFINES) +test=$(TEST) $(SIM_PLUSARGS) \
	  > $(SIM_DIR)/logs/$(TEST).four_state.log 2>&1 || true
	grep -E '^(MISMATCH|FIGURE|ERROR)' $(SIM_DIR)/logs/$(TEST).four_state.log || true
	test "$$(tail -n 1 $(SIM_DIR)/logs/$(TEST).four_state.log)" = "BENCH PASS"

sim-four-state-all: $(SIM_DIR)/files.f
	mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s%N); \
	  poppy sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) $(SIM_DEFINES) +test=$$test $(SIM_PLUSARGS) \
	    > $(SIM_DIR)/logs/$$test.four_state.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(tail -n 1 $(SIM_DIR)/logs/$$test.four_state.log); \
	  if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-16s %-5s %7d ms  %s\n' $$test $$verdict $$milliseconds "$$(grep -m 1 '^MISMATCH' $(SIM_DIR)/logs/$$test.four_state.log)"; \
	done; \
	exit $$failed
