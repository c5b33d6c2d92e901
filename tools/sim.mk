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

# Four-state reset check in Poppy, with the design's assertions off until both resets have acted
XCHECK_DIR ?= build/xcheck
XCHECK_FILES = $(filter-out %/droop_temp_sensor.sv,$(RTL_FILES)) tb/qpv_sensor_pkg.sv tb/droop_temp_sensor_model.sv \
  scripts/reset_xcheck.sv

$(XCHECK_DIR)/files.f: $(XCHECK_FILES) | bench-check-files
	@mkdir -p $(@D)
	{ printf '%s\n' $(XCHECK_FILES); echo "-v $(SIM_CELL_LIBRARY)"; } > $@

# Judge by the exit code and the verdict line together
define xcheck_run
$(SIM) sim -f $(XCHECK_DIR)/files.f --top reset_xcheck_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) --cache $(XCHECK_DIR)/cache $(1) > $(2) 2>&1 && grep -q '^RESET XCHECK PASS' $(2)
endef

reset-xcheck: $(XCHECK_DIR)/files.f
	@echo "reset-xcheck: top RTL from all-X, both resets"
	@status=0; $(call xcheck_run,,$(XCHECK_DIR)/reset_xcheck.log) || status=1; \
	grep -E '^reset_xcheck:|XCHECK|ERROR' $(XCHECK_DIR)/reset_xcheck.log; exit $$status

# The check must fail when the core reset is left out
reset-xcheck-bad: $(XCHECK_DIR)/files.f
	@echo "reset-xcheck-bad: top RTL from all-X, core reset left out"
	@if $(call xcheck_run,+omit_reset=core,$(XCHECK_DIR)/reset_xcheck_bad.log); then \
	  echo "reset-xcheck-bad: the check passed without the core reset"; exit 1; \
	else grep -E '^reset_xcheck:|XCHECK' $(XCHECK_DIR)/reset_xcheck_bad.log | head -n 8; \
	  echo "reset-xcheck-bad: failed as it must"; fi

# Scan shift simulation of a placed level in Verilator, its partitions included
SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_LIBERTY = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SCAN_PARTS_pepino_qpv := qpv_lane qpv_budget
SCAN_MODELS_qpv_budget := rtl/macros/fakeregfile_128x64.sv
SCAN_MODELS_pepino_qpv := rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv rtl/droop_temp_sensor.sv
scan_shift = python3 scripts/scan_shift.py --top $1 --netlist $2 --models $(SCAN_MODELS_$1) --cells $(SCAN_CELL_MODELS) \
  --liberty $(SCAN_LIBERTY) --threads $(SIM_THREADS)

# The netlist is written from the placed database as it stands, without running the layout again
define scan_shift_level
$(SCAN_SHIFT_DIR)/$1/netlist.v: scripts/scan_shift.tcl FORCE
	@test -s build/$1/place.odb || { echo "scan-shift: build/$1/place.odb is missing, place $1 first"; exit 1; }
	@mkdir -p $$(@D)
	SCAN_DB=build/$1/place.odb SCAN_NETLIST=$$@ $$(PNR) -exit -log $$(@D)/netlist.log scripts/scan_shift.tcl

scan-shift-$1: $(SCAN_SHIFT_DIR)/$1/netlist.v $(foreach part,$(SCAN_PARTS_$1),$(SCAN_SHIFT_DIR)/$(part)/netlist.v)
	$$(call scan_shift,$1,$$(filter %.v,$$^)) --out $(SCAN_SHIFT_DIR)/$1/run

# The check must fail on a chain with one link cut
scan-shift-cut-$1: $(SCAN_SHIFT_DIR)/$1/netlist.v $(foreach part,$(SCAN_PARTS_$1),$(SCAN_SHIFT_DIR)/$(part)/netlist.v)
	@if $$(call scan_shift,$1,$$(filter %.v,$$^)) --out $(SCAN_SHIFT_DIR)/$1/cut --cut; then \
	  echo "scan-shift-cut-$1: the check passed with a link cut"; exit 1; \
	else echo "scan-shift-cut-$1: failed as it must"; fi
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_level,$(level))))

.PHONY: reset-xcheck reset-xcheck-bad $(foreach level,$(LEVELS),scan-shift-$(level) scan-shift-cut-$(level))

# Lane bench, built once for each SipHash unit count, in Poppy and in Verilator
# The three-cycle rate case needs four units, so the three-unit lane runs only the others.
LANE_BENCH_DIR ?= build/lane_bench
LANE_BENCH_FILES = $(SYNTH_RTL_qpv_lane) tests/qpv_lane_tb.sv
LANE_CASES_3 ?= lane_spaced lane_gaps
LANE_CASES_4 ?= lane_rate lane_spaced lane_gaps
LANE_UNITS ?= 3 4

$(LANE_BENCH_DIR)/files.f: $(LANE_BENCH_FILES) FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(LANE_BENCH_FILES); echo "-v $(SIM_CELL_LIBRARY)"; } > $@

# Judge one run by its exit code and its verdict lines
define lane_run
echo "lane-bench: $(1) $(2) units, $(3)"; \
if $(4) +case=tests/cases/$(3).mem > $(LANE_BENCH_DIR)/$(1)_$(2)_$(3).log 2>&1 \
  && grep -q '^LANE BENCH PASS' $(LANE_BENCH_DIR)/$(1)_$(2)_$(3).log \
  && ! grep -q '^LANE BENCH FAIL' $(LANE_BENCH_DIR)/$(1)_$(2)_$(3).log; then \
  echo "lane-bench: $(1) $(2) units, $(3) passed"; \
else status=1; grep -E 'MISMATCH|lane_bench: [0-9]+ cycles|LANE BENCH|rror' $(LANE_BENCH_DIR)/$(1)_$(2)_$(3).log | sed -n 1,30p || true; \
  echo "lane-bench: $(1) $(2) units, $(3) FAILED ($(LANE_BENCH_DIR)/$(1)_$(2)_$(3).log)"; fi
endef

lane_poppy = poppy sim -f $(LANE_BENCH_DIR)/files.f --top qpv_lane_tb -G SIPHASH_UNITS=$(1) --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(LANE_BENCH_DIR)/poppy_cache_$(1)

$(LANE_BENCH_DIR)/verilator_%/Vqpv_lane_tb: $(LANE_BENCH_FILES) FORCE
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) -GSIPHASH_UNITS=$* \
	  --top-module qpv_lane_tb --Mdir $(@D) $(LANE_BENCH_FILES) -v $(SIM_CELL_LIBRARY) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

lane-bench: $(LANE_BENCH_DIR)/files.f $(foreach units,$(LANE_UNITS),$(LANE_BENCH_DIR)/verilator_$(units)/Vqpv_lane_tb)
	@status=0; \
	$(foreach units,$(LANE_UNITS),$(foreach case,$(LANE_CASES_$(units)), \
	  $(call lane_run,poppy,$(units),$(case),$(call lane_poppy,$(units))); \
	  $(call lane_run,verilator,$(units),$(case),$(LANE_BENCH_DIR)/verilator_$(units)/Vqpv_lane_tb);)) \
	exit $$status

# The bench must reject a case with one wrong expected class
lane-bench-bad: $(LANE_BENCH_DIR)/files.f $(LANE_BENCH_DIR)/verilator_3/Vqpv_lane_tb
	@status=0; \
	$(call lane_run,poppy,3,lane_bad,$(call lane_poppy,3)); \
	$(call lane_run,verilator,3,lane_bad,$(LANE_BENCH_DIR)/verilator_3/Vqpv_lane_tb); \
	if [ $$status = 0 ]; then echo "lane-bench-bad: the bench passed a wrong expected value"; exit 1; fi; \
	echo "lane-bench-bad: failed as it must"

.PHONY: lane-bench lane-bench-bad

# Listed misses: cases that the design is known to fail, each named in the README's open items
# The target reports every case and fails while any of them fails, so it stays out of CI and sign-off.
BENCH_MISSES ?= $(basename $(notdir $(wildcard tests/cases/misses/*.hex)))

.PHONY: bench-misses
bench-misses: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@test -n "$(strip $(BENCH_MISSES))" || { echo "no case files in tests/cases/misses"; exit 1; }
	@status=0; for test in $(BENCH_MISSES); do \
	  echo "verilator: run listed miss $$test"; \
	  $< +test=$$test +cases=tests/cases/misses +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/verilator/$$test.log 2>&1 || status=1; \
	  $(call bench_verdict,$(BENCH_DIR)/verilator/$$test.log); \
	done; exit $$status

# Flood cases, in which entries that floods or a source that finds no room keep from the sweep must still keep
# exact ages. The target reports every case and fails while any of them fails.
BENCH_FLOODS ?= $(basename $(notdir $(wildcard tests/cases/floods/*.hex)))

.PHONY: bench-floods
bench-floods: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@test -n "$(strip $(BENCH_FLOODS))" || { echo "no case files in tests/cases/floods"; exit 1; }
	@status=0; for test in $(BENCH_FLOODS); do \
	  echo "verilator: run flood case $$test"; \
	  $< +test=$$test +cases=tests/cases/floods +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/verilator/$$test.log 2>&1 || status=1; \
	  $(call bench_verdict,$(BENCH_DIR)/verilator/$$test.log); \
	  grep -E '^MISMATCH' $(BENCH_DIR)/verilator/$$test.log | head -n 4 || true; \
	done; exit $$status
