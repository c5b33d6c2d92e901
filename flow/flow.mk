# Layout flow

LAYOUT_LEVELS := qpv_lane qpv_budget pepino_qpv
PARTITIONS := qpv_lane qpv_budget
PNR_THREADS ?= 4

# Inputs of each level
synth_netlist = $(or $(SYNTH_NETLIST_$1),build/$1/synth/$1.v)
level_sdc = $(or $(LEVEL_SDC_$1),constraints/$1_func.sdc)
level_setup = flow/common/views.tcl flow/$1/setup.tcl $(call level_sdc,$1) \
  $(if $(filter pepino_qpv,$1),$(foreach part,$(PARTITIONS),build/$(part)/abstract/$(part).lef build/$(part)/abstract/$(part)_SS.lib))
stage_inputs.floorplan = $(call synth_netlist,$1) $(call level_setup,$1) flow/$1/floorplan.tcl flow/$1/pdn.tcl flow/common/scan_swap.tcl
stage_inputs.place = build/$1/floorplan.odb $(call level_setup,$1) flow/$1/place.tcl flow/common/scan_stitch.tcl
stage_inputs.cts = build/$1/place.odb $(call level_setup,$1) flow/$1/cts.tcl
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
define partition_abstract
build/$1/abstract/$1.lef build/$1/abstract/$1_SS.lib &: build/$1/place.odb flow/common/abstract.tcl
	@mkdir -p build/$1/abstract
	LEVEL=$1 LEVEL_SDC=$$(call level_sdc,$1) $$(PNR) -threads $$(PNR_THREADS) -exit -log build/$1/abstract/abstract.log flow/common/abstract.tcl

abstract-$1: build/$1/abstract/$1.lef
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_abstract,$(level))))

# Check the floorplan and the chains, and draw the placed level
define level_checks
check-floorplan-$1: build/$1/place.odb
	LEVEL=$1 CHECK_DEF=build/$1/floorplan.def $$(PNR) -exit scripts/check_floorplan.tcl
	LEVEL=$1 CHECK_DEF=build/$1/place.def $$(PNR) -exit scripts/check_floorplan.tcl

picture-$1: build/$1/place.odb
	QT_QPA_PLATFORM=offscreen LEVEL=$1 openroad -no_splash -gui -exit flow/common/picture.tcl
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_checks,$(level))))

.PHONY: FORCE $(foreach level,$(PARTITIONS),abstract-$(level)) \
  $(foreach level,$(LAYOUT_LEVELS),floorplan-$(level) place-$(level) cts-$(level) route-$(level) eco-$(level) check-floorplan-$(level) picture-$(level))
FORCE:
