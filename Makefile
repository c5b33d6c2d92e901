# pepino-qpv build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

LEVELS := qpv_lane qpv_budget pepino_qpv
PARTITIONS := qpv_lane qpv_budget

# PDK
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
SIGNOFF_HOME ?= /opt/signoff

empty :=
space := $(empty) $(empty)
comma := ,

# RTL
# The package comes first, then the units and the macro models.
RTL_PACKAGE := rtl/qpv_pkg.sv
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
SENSOR_STUB := rtl/droop_temp_sensor.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv))) $(MACRO_MODELS)

# Synthesis reads the Liberty of the macros and the sensor in place of their models.
SYNTH_RTL_FILES := $(filter-out $(MACRO_MODELS) $(SENSOR_STUB),$(RTL_FILES))

# A partition is synthesized from the files of its own design description, so a change elsewhere
# leaves it alone. The top reads every file, the partitions' ports included.
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1)
SYNTH_RTL_qpv_lane := $(call design_files,designs/qpv_lane.json)
SYNTH_RTL_qpv_budget := $(call design_files,designs/qpv_budget.json)
SYNTH_RTL_pepino_qpv := $(SYNTH_RTL_FILES)

# Slow-corner cells by threshold voltage
cell_libs = $(foreach vt,$1,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Threshold voltages of each level
# Every level starts with RVT and LVT. SLVT is added only where a level misses the clock or its die goal
# without it. The lane takes SLVT for its die area, and its repair may keep SLVT cells in SLVT.
SYNTH_VT_qpv_lane ?= RVT LVT SLVT
SYNTH_VT_qpv_budget ?= RVT LVT
SYNTH_VT_pepino_qpv ?= RVT LVT

# Macros of each level, read after the cells
# The top takes the partitions' timing views once the layout has written them, and treats the
# partitions as black boxes until then.
PARTITION_VIEWS := $(foreach part,$(PARTITIONS),$(wildcard build/$(part)/abstract/$(part)_SS.lib))
MACRO_LIBS_qpv_lane :=
MACRO_LIBS_qpv_budget := $(LIB_DIR)/fakeregfile_128x64.lib
MACRO_LIBS_pepino_qpv := $(LIB_DIR)/fakeregfile_64x64.lib views/droop_temp_sensor_ss.lib $(PARTITION_VIEWS)
SYNTH_BLACKBOXES_pepino_qpv := $(PARTITIONS)
synth_libs = $(call cell_libs,$(SYNTH_VT_$1)) $(MACRO_LIBS_$1)

# Synthesis inputs
# A level is synthesized again when the content of its inputs or its settings change, not their dates.
synth_inputs = $(SYNTH_RTL_$1) constraints/$1.sdc constraints/$1_func.sdc tools/synth.tcl tools/tools.mk \
  $(filter-out $(LIB_DIR)/%,$(MACRO_LIBS_$1))
synth_settings = $(call synth_libs,$1) $(SYNTH_BLACKBOXES_$1)

define synth_stamp
build/$1/synth/inputs.sum: $$(call synth_inputs,$1) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(call synth_inputs,$1); echo "$$(call synth_settings,$1)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

synth-$1: build/$1/synth/$1.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_stamp,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))

# Tools, layout and testbench runs
include tools/tools.mk
-include flow/flow.mk
-include flow/spares.mk
-include flow/handoff.mk
-include flow/docs.mk
-include tools/sim.mk

sim: sim-rtl

# Continuous integration
# scripts/ci.sh runs each step, keeps going after a failure and ends with a count of passed and failed steps.
ci:
	bash scripts/ci.sh

# Rebuild every level from the RTL to GDS and sign each off, then run the project's own checks
signoff:
	bash scripts/signoff.sh

# The floorplan check must reject its bad input
check-floorplan-bad:
	LEVEL=qpv_lane CHECK_DEF=tests/cases/check_floorplan_bad_lane.def $(PNR) -exit scripts/check_floorplan.tcl

# Protocol models
model:
	@test -f model/murphi/Makefile || { echo "model: model/murphi/Makefile is missing, so the protocol models cannot run"; exit 1; }
	$(MAKE) -C model/murphi

.PHONY: FORCE synth sim model ci signoff handoff check-floorplan-bad $(foreach level,$(LEVELS),synth-$(level))
FORCE:
