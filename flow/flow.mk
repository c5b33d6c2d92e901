# Layout flow

LAYOUT_LEVELS := qpv_lane qpv_budget pepino_qpv
PARTITIONS := qpv_lane qpv_budget
PNR_THREADS ?= 4

# Inputs of each level
synth_netlist = $(or $(SYNTH_NETLIST_$1),build/$1/synth/$1.v)
level_sdc = $(or $(LEVEL_SDC_$1),constraints/$1_func.sdc)
level_setup = flow/common/views.tcl flow/$1/setup.tcl $(call level_sdc,$1) constraints/$1.sdc $(wildcard $(PNR_SETTINGS)/common.tcl $(PNR_SETTINGS)/$1.tcl) \
  $(if $(filter pepino_qpv,$1),$(foreach part,$(PARTITIONS),build/$(part)/abstract/$(part).lef build/$(part)/abstract/$(part)_SS.lib))
stage_inputs.floorplan = $(call synth_netlist,$1) $(call level_setup,$1) flow/$1/floorplan.tcl flow/$1/pdn.tcl flow/common/strap_pair.tcl \
  flow/common/scan_swap.tcl flow/common/spare_cells.tcl
stage_inputs.place = build/$1/floorplan.odb $(call level_setup,$1) flow/$1/place.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl
stage_inputs.cts = build/$1/place.odb $(call level_setup,$1) flow/$1/cts.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl
stage_inputs.route = build/$1/cts.odb $(call level_setup,$1) flow/$1/route.tcl
stage_inputs.eco = build/$1/route.odb $(call level_setup,$1) flow/$1/eco.tcl

# Run one stage in the router
# A stage reruns when the checksum of its inputs changes, not their dates, so an unchanged netlist or script
# rewritten by an earlier stage leaves the later stages alone.
define layout_stage
build/$1/$2.sum: $$(call stage_inputs.$2,$1) FORCE
	@mkdir -p build/$1
	@md5sum $$(call stage_inputs.$2,$1) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$1/$2.odb: build/$1/$2.sum
	$$(if $$(PNR),,$$(error PNR names no router: include the tool settings before the layout flow))
	@echo "$1: $2"
	SYNTH_NETLIST=$$(call synth_netlist,$1) LEVEL_SDC=$$(call level_sdc,$1) \
	  $$(PNR) -threads $$(PNR_THREADS) -exit -log build/$1/$2.log flow/$1/$2.tcl
	@test -s build/$1/$2.def

$2-$1: build/$1/$2.odb
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,floorplan place cts route eco,$(eval $(call layout_stage,$(level),$(stage)))))

# Write a partition's abstract for the top
# ABSTRACT_STAGE=place gives a first top its views early. Each corner gets a session of its own, because one
# with several corners gives every view the slow clock-to-output.
ABSTRACT_STAGE ?= eco
ABSTRACT_CORNERS := SS TT FF
define partition_abstract
build/$1/abstract/$1.lef $(foreach corner,$(ABSTRACT_CORNERS),build/$1/abstract/$1_$(corner).lib) &: \
    build/$1/$$(ABSTRACT_STAGE).odb flow/common/abstract.tcl $$(call level_setup,$1)
	@mkdir -p build/$1/abstract
	for corner in $(ABSTRACT_CORNERS); do \
	  LEVEL=$1 ABSTRACT_STAGE=$$(ABSTRACT_STAGE) ABSTRACT_CORNER=$$$$corner LEVEL_SDC=$$(call level_sdc,$1) \
	    $$(PNR) -threads $$(PNR_THREADS) -exit -log build/$1/abstract/abstract_$$$$corner.log flow/common/abstract.tcl || exit 1; \
	done

abstract-$1: build/$1/abstract/$1.lef
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_abstract,$(level))))

# Stream the final layout to GDS with the platform's layer map
# The technology file names its LEFs relative to the DEF's folder, so it is written beside the DEF. A level
# adds its macros in GDS_LEFS_LEVEL and GDS_FILES_LEVEL, and those without layout in GDS_ALLOW_EMPTY_LEVEL.
GDS_CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELL_FILES := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_qpv_budget := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
GDS_ALLOW_EMPTY_qpv_budget := fakeregfile_.*
GDS_LEFS_pepino_qpv := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef views/droop_temp_sensor.lef \
  $(foreach part,$(PARTITIONS),build/$(part)/abstract/$(part).lef)
GDS_FILES_pepino_qpv := $(foreach part,$(PARTITIONS),build/$(part)/final.gds)
GDS_ALLOW_EMPTY_pepino_qpv := fakeregfile_.*|droop_temp_sensor
define level_gds
build/$1/final.gds: build/$1/eco.odb $$(GDS_LEFS_$1) $$(GDS_FILES_$1)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output build/$1/final.lyt --lef-files $(GDS_CELL_LEFS) $$(GDS_LEFS_$1) --reference-dir build/$1
	GDS_ALLOW_EMPTY='$$(GDS_ALLOW_EMPTY_$1)' klayout -zz -rd design_name=$1 -rd in_def=build/$1/final.def \
	  -rd in_files="$(GDS_CELL_FILES) $$(GDS_FILES_$1)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=build/$1/final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$1/gds.log
	@! grep -q '^\[ERROR\]' build/$1/gds.log

gds-$1: build/$1/final.gds
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_gds,$(level))))

# Check the floorplan and the chains, and draw the placed level
define level_checks
check-floorplan-$1: build/$1/place.odb
	LEVEL=$1 CHECK_DEF=build/$1/floorplan.def $$(PNR) -exit scripts/check_floorplan.tcl
	LEVEL=$1 CHECK_DEF=build/$1/place.def $$(PNR) -exit scripts/check_floorplan.tcl

picture-$1: build/$1/place.odb
	QT_QPA_PLATFORM=offscreen LEVEL=$1 openroad -no_splash -gui -exit flow/common/picture.tcl
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_checks,$(level))))

# Check the routed levels
# Flat timing and the clock levels read every level's netlist and parasitics from its whole sign-off run. Each
# check also runs on a bad input of its own in tests/cases, and must fail there.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

check-top:
	@status=0; for level in $(LAYOUT_LEVELS); do \
	  LEVEL=$$level $(PNR) -exit scripts/check_layout.tcl || status=1; \
	done; exit $$status

check-top-bad:
	$(PNR) -exit tests/cases/check_layout_bad_top.tcl
	! LEVEL=pepino_qpv CHECK_DEF=build/pepino_qpv/check_layout_bad.def $(PNR) -exit scripts/check_layout.tcl
	! LEVEL=pepino_qpv SENSOR_SPICE=tests/cases/sensor_lvs_bad.sp $(PNR) -exit scripts/check_layout.tcl

# The Vt mix must fail on a placed lane with four cells in ten swapped to SLVT
vt-mix-bad: build/qpv_lane/place.odb
	$(PNR) -exit tests/cases/vt_mix_bad_lane.tcl
	! LEVEL=qpv_lane CHECK_DEF=build/qpv_lane/vt_mix_bad.def $(PNR) -exit scripts/check_layout.tcl \
	  | tee build/qpv_lane/vt_mix_bad.log
	grep -q "FAIL  SLVT" build/qpv_lane/vt_mix_bad.log

flat-timing:
	@mkdir -p build/pepino_qpv/flat
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(PNR) -threads $(PNR_THREADS) -exit \
	    -log build/pepino_qpv/flat/$${mode}_$$corner.log scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

flat-timing-bad:
	@mkdir -p build/pepino_qpv/flat_bad
	! FLAT_CORNER=SS FLAT_SDC=tests/cases/flat_timing_bad.sdc FLAT_REPORTS=build/pepino_qpv/flat_bad \
	  $(PNR) -threads $(PNR_THREADS) -exit -log build/pepino_qpv/flat_bad/func_SS.log scripts/flat_timing.tcl
	! FLAT_CORNER=SS FLAT_SDC=tests/cases/flat_timing_alarm_bad.sdc FLAT_REPORTS=build/pepino_qpv/flat_bad \
	  $(PNR) -threads $(PNR_THREADS) -exit -log build/pepino_qpv/flat_bad/alarm_SS.log scripts/flat_timing.tcl

clock-levels:
	@status=0; for corner in $(FLAT_CORNERS); do \
	  FLAT_CORNER=$$corner $(PNR) -threads $(PNR_THREADS) -exit scripts/clock_levels.tcl || status=1; \
	done; exit $$status

clock-levels-bad:
	! FLAT_CORNER=SS FLAT_SDC=tests/cases/clock_levels_bad.sdc $(PNR) -threads $(PNR_THREADS) -exit scripts/clock_levels.tcl

bump-sources: build/pepino_qpv/eco.odb
	$(PNR) -exit scripts/bump_sources.tcl

.PHONY: check-top check-top-bad vt-mix-bad flat-timing flat-timing-bad clock-levels clock-levels-bad bump-sources
.PHONY: FORCE $(foreach level,$(PARTITIONS),abstract-$(level)) $(foreach level,$(LAYOUT_LEVELS),gds-$(level)) \
  $(foreach level,$(LAYOUT_LEVELS),floorplan-$(level) place-$(level) cts-$(level) route-$(level) eco-$(level) check-floorplan-$(level) picture-$(level))
FORCE:

# Count each level's cells by class
# The counts come from the final DEF, and the synthesized netlist tells resized cells from those that synthesis placed.
CLASS_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
  views/droop_temp_sensor.lef $(foreach part,$(PARTITIONS),build/$(part)/abstract/$(part).lef)
CLASS_STAGE ?= final

cell-classes:
	@mkdir -p build/classes
	@rm -f build/classes/$(CLASS_STAGE).csv
	@for level in $(LAYOUT_LEVELS); do \
	  python3 scripts/cell_classes.py --level $$level --def build/$$level/$(CLASS_STAGE).def \
	    --synth build/$$level/synth/$$level.v $(addprefix --lef ,$(CLASS_LEFS)) \
	    --csv build/classes/$(CLASS_STAGE).csv | tee build/classes/$${level}_$(CLASS_STAGE).txt || exit 1; \
	done

cell-classes-bad:
	@mkdir -p build/classes
	! python3 scripts/cell_classes.py --level bad --def tests/cases/cell_classes_bad.def \
	  --synth build/qpv_lane/synth/qpv_lane.v $(addprefix --lef ,$(filter $(FLOW_HOME)/%,$(CLASS_LEFS))) \
	  2> build/classes/bad.log
	grep -q "no LEF for NOTACELL" build/classes/bad.log

# Count each level's synthesized cells by unit
unit-cells:
	@mkdir -p build/classes
	@for level in $(LAYOUT_LEVELS); do \
	  python3 scripts/unit_cells.py scripts/units/$$level.txt build/$$level/synth/$$level.v \
	    $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    | tee build/classes/$${level}_units.txt || exit 1; \
	done

unit-cells-bad:
	! python3 scripts/unit_cells.py scripts/units/qpv_lane.txt tests/cases/unit_cells_bad.v

.PHONY: cell-classes cell-classes-bad unit-cells unit-cells-bad

# Map the top's first global route beside the sensor and in the trunk opening
congestion-map: build/pepino_qpv/cts.odb
	$(PNR) -threads $(PNR_THREADS) -exit -log build/pepino_qpv/congestion.log flow/pepino_qpv/congestion.tcl
	python3 scripts/congestion_map.py build/pepino_qpv/congestion_first.rpt $$(cat build/pepino_qpv/congestion_boxes.txt) \
	  --map 0,60,260,140 | tee build/pepino_qpv/congestion_map.txt

.PHONY: congestion-map

# Measure the M1 and M2 rails past their last via on every level
# RAIL_STAGE=floorplan reads the floorplan's DEF, which has the whole grid but no clock tree yet.
RAIL_STAGE ?= final
RAIL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

rail-ends:
	@mkdir -p build/rails
	@status=0; for level in $(LAYOUT_LEVELS); do \
	  python3 scripts/rail_ends.py --level $$level --def build/$$level/$(RAIL_STAGE).def $(addprefix --lef ,$(RAIL_LEFS)) \
	    | tee build/rails/$${level}_$(RAIL_STAGE).txt || status=1; \
	done; exit $$status

rail-ends-bad:
	@mkdir -p build/rails
	@status=0; python3 scripts/rail_ends.py --level bad --def tests/cases/rail_ends_bad.def $(addprefix --lef ,$(RAIL_LEFS)) \
	  > build/rails/bad.txt || status=$$?; cat build/rails/bad.txt; test $$status -eq 1
	grep -q "clock buffer clkbuf_leaf_0_clk" build/rails/bad.txt

.PHONY: rail-ends rail-ends-bad
