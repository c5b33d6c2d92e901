# Testbench runs

BENCH_TOP ?= pepino_qpv_tb
BENCH_FILES ?= tb/qpv_sensor_pkg.sv tb/droop_temp_sensor_model.sv tb/pepino_qpv_tb.sv
BENCH_TESTS ?= $(basename $(notdir $(wildcard tests/cases/*.hex)))
BENCH_PERIOD_NS ?= 1
BENCH_PLUSARGS ?=
BENCH_DIR ?= build/bench
SIM_THREADS ?= 2

# The behavioural sensor model replaces the ports-only stub in simulation
SIM_FILES = $(filter-out %/droop_temp_sensor.sv,$(RTL_FILES)) $(BENCH_FILES)

# Kit cells that the RTL instantiates (the clock gate) come from the platform's models
FLOW_HOME ?= /opt/orfs/flow
SIM_CELL_LIBRARY ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Judge a run by its last BENCH line, and fail it on any BENCH FAIL
define bench_verdict
last=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1); \
if grep -q '^BENCH FAIL' $(1) || [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
echo "$$test: $${last:-no verdict} ($(1))"
endef

.PHONY: sim-rtl sim-verilator bench-check-files FORCE

bench-check-files:
	@test -n "$(strip $(RTL_FILES))" || { echo "RTL_FILES is empty"; exit 1; }
	@test -n "$(strip $(BENCH_TESTS))" || { echo "no case files in tests/cases"; exit 1; }

# Run every case in Poppy
$(BENCH_DIR)/poppy/files.f: $(SIM_FILES) | bench-check-files
	@mkdir -p $(@D)
	{ printf '%s\n' $(SIM_FILES); echo "-v $(SIM_CELL_LIBRARY)"; } > $@

sim-rtl: $(BENCH_DIR)/poppy/files.f | bench-check-files
	@status=0; for test in $(BENCH_TESTS); do \
	  echo "poppy: run $$test"; \
	  poppy sim -f $< --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    --build-threads $(SIM_THREADS) --cache $(BENCH_DIR)/poppy/cache \
	    +test=$$test $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/poppy/$$test.log 2>&1 || status=1; \
	  $(call bench_verdict,$(BENCH_DIR)/poppy/$$test.log); \
	done; exit $$status

# Build in Verilator, then run every case. Verilator is called every time and rebuilds only what changed, because
# sources that arrive from a merge can be older than the last build.
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(SIM_FILES) bench-check-files FORCE
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator $(SIM_FILES) -v $(SIM_CELL_LIBRARY)

sim-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@status=0; for test in $(BENCH_TESTS); do \
	  echo "verilator: run $$test"; \
	  $< +test=$$test $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/verilator/$$test.log 2>&1 || status=1; \
	  $(call bench_verdict,$(BENCH_DIR)/verilator/$$test.log); \
	done; exit $$status

FORCE:
