# Tool settings

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Router settings of each level, read by its layout setup
export PNR_SETTINGS := $(CURDIR)/tools/pnr

SYNTH_THREADS ?= 4
# Setup margin that synthesis aims past the SDC, by level
# At 40 ps the budget partition's whole-cycle multiplies sat at the tool's floor and it routed at -10.9 ps;
# 30 ps left it +3.1 ps after routing, and 20 ps -16.5 ps.
SYNTH_SETUP_MARGIN ?= 40
SYNTH_SETUP_MARGIN_qpv_budget ?= 30
synth_margin = $(or $(SYNTH_SETUP_MARGIN_$1),$(SYNTH_SETUP_MARGIN))
# Effort of synthesis, by level
# With SLVT and 40 ps the lane took 3,986.8 um2 of cells at max effort (die 7,998.5 um2), 4,013.4 at high (8,022.0,
# within 8 um2 of its goal) and 8,236.9 um2 of die at the default. Max takes three minutes, the default half of one.
SYNTH_EFFORT_qpv_lane ?= max
# The mended budget partition took 3,910 um2 of cells at the default effort (die 15,211 um2 against its goal of
# 15,130) and 3,780 at max (die 14,959 um2), routed at +25.1 ps with 23.6% SLVT.
SYNTH_EFFORT_qpv_budget ?= max
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800

# Cells the layout cannot use
# The platform's weak cells and scan flops stay out as in the layout flow, and DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*

# Synthesize one level
# gatesyn writes its log on standard error, so it goes to the log file through the pipe.
define synth_level
build/$1/synth/$1.v: build/$1/synth/inputs.sum
	@echo "synth: $1"
	@rm -rf build/$1/synth/stages
	SYNTH_LIBS="$$(call synth_libs,$1)" \
	SYNTH_LEFS="$$(SYNTH_LEFS)" \
	SYNTH_WIRE_RC="$$(PLATFORM_DIR)/setRC.tcl" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$$(SYNTH_THREADS) \
	SYNTH_SETUP_MARGIN=$$(call synth_margin,$1) \
	SYNTH_EFFORT=$$(SYNTH_EFFORT_$1) \
	SYNTH_BLACKBOXES="$$(SYNTH_BLACKBOXES_$1)" \
	SYNTH_RTL="$$(SYNTH_RTL_$1)" \
	SYNTH_SDC=constraints/$1_func.sdc \
	SYNTH_SDC_DIR=$$(SIGNOFF_HOME) \
	  $$(SYNTH) tools/synth.tcl $1 build/$1/synth 2>&1 | tee build/$1/synth/synth.log
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# Equivalence of the placed lane against its RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. The scan outputs come off both sides and scan_en is held at 0, because the
# RTL ties scan_out low while the placed netlist drives it from the stitched chains.
EQUIV_LEVEL := qpv_lane
EQUIV_DIR := build/$(EQUIV_LEVEL)/equiv
EQUIV_LIBS = $(call cell_libs,RVT LVT SLVT)

$(EQUIV_DIR)/in/placed.v: build/$(EQUIV_LEVEL)/place.odb tools/eqcheck/placed_netlist.tcl
	@mkdir -p $(@D)
	@echo "equiv: write the placed netlist"
	@EQUIV_DB=$< EQUIV_NETLIST=$@.full $(PNR) -exit -log $(EQUIV_DIR)/placed_netlist.log tools/eqcheck/placed_netlist.tcl
	@python3 tools/eqcheck/drop_outputs.py $@.full $@ scan_out

$(EQUIV_DIR)/in/ref.v: build/$(EQUIV_LEVEL)/synth/$(EQUIV_LEVEL).v
	@mkdir -p $(@D)
	@echo "equiv: write the reference"
	@$(SYNTH) ref --top $(EQUIV_LEVEL) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $@.found -o $@ $(SYNTH_RTL_$(EQUIV_LEVEL)) 2>&1 | tee $(EQUIV_DIR)/ref.log
	@rm -rf $(EQUIV_DIR)/in/stages
	@cp -r build/$(EQUIV_LEVEL)/synth/stages $(EQUIV_DIR)/in/stages

$(EQUIV_DIR)/job.yaml: tools/eqcheck/job.yaml.in $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/placed.v
	@echo "equiv: write the job"
	@sed -e 's|@TOP@|$(EQUIV_LEVEL)|g' \
	    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(EQUIV_LIBS))))|" \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' $< > $@

equiv: $(EQUIV_DIR)/job.yaml
	@echo "equiv: prove $(EQUIV_LEVEL) placed against the RTL"
	@cd $(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml 2>&1 | tee equiv.log
	@echo "equiv: $(EQUIV_LEVEL) equivalent"

.PHONY: equiv
