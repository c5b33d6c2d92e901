# Release 1.3 change on the frozen release 1.2 base
# The committed RTL and model stay as release 1.2 has them. Their patched copies live under build/eco/src, where
# the ECO's synthesis, bench and case files read them.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Copy the frozen sources and apply every patch
$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL_FILES) $(wildcard model/*.py)
	@echo "eco: apply $(notdir $(ECO_PATCHES))"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	@touch $@

eco-src: $(ECO_SRC)/applied

.PHONY: eco-src

# Run the ECO on the routed release 1.2 top
# It reruns when the content of the base database, the script or the top's setup changes.
ECO_LAYOUT_INPUTS = build/pepino_qpv/eco.odb eco/drop_malformed.tcl $(call level_setup,pepino_qpv)

$(ECO_DIR)/layout.sum: $(ECO_LAYOUT_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_LAYOUT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/final.odb: $(ECO_DIR)/layout.sum
	@echo "eco: metal-only change of pepino_qpv"
	$(PNR) -threads $(PNR_THREADS) -exit -log $(ECO_DIR)/eco.log eco/drop_malformed.tcl
	@test -s $(ECO_DIR)/final.def

# Stream the ECO'd top with the same technology file and macros as the base
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(GDS_LEFS_pepino_qpv) $(GDS_FILES_pepino_qpv)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(ECO_DIR)/final.lyt --lef-files $(GDS_CELL_LEFS) $(GDS_LEFS_pepino_qpv) --reference-dir $(ECO_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY_pepino_qpv)' klayout -zz -rd design_name=pepino_qpv -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files="$(GDS_CELL_FILES) $(GDS_FILES_pepino_qpv)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(ECO_DIR)/final.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/gds.log
	@! grep -q '^\[ERROR\]' $(ECO_DIR)/gds.log

eco-layout: $(ECO_DIR)/final.gds

.PHONY: eco-layout

# Own checks of the ECO'd top
# Flat timing and the clock levels read each level's netlist and parasitics from a folder of sign-off runs, so
# the ECO'd top's run stands in for the base top's beside the partitions' runs.
ECO_SIGNOFF_RUNS := $(ECO_DIR)/runs
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

eco-runs:
	@mkdir -p $(ECO_SIGNOFF_RUNS)
	@for level in qpv_lane qpv_budget; do ln -sfn ../../signoff/$$level $(ECO_SIGNOFF_RUNS)/$$level; done
	@ln -sfn ../../signoff/pepino_qpv_eco $(ECO_SIGNOFF_RUNS)/pepino_qpv

check-layout-eco: $(ECO_DIR)/final.odb
	LEVEL=pepino_qpv CHECK_DEF=$(ECO_DIR)/final.def $(PNR) -exit scripts/check_layout.tcl

flat-timing-eco: eco-runs
	@mkdir -p $(ECO_DIR)/flat
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLAT_RUNS=$(ECO_SIGNOFF_RUNS) FLAT_REPORTS=$(ECO_DIR)/flat FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    $(PNR) -threads $(PNR_THREADS) -exit -log $(ECO_DIR)/flat/$${mode}_$$corner.log scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

clock-levels-eco: eco-runs
	@status=0; for corner in $(FLAT_CORNERS); do \
	  FLAT_RUNS=$(ECO_SIGNOFF_RUNS) FLAT_CORNER=$$corner $(PNR) -threads $(PNR_THREADS) -exit scripts/clock_levels.tcl || status=1; \
	done; exit $$status

# Reset check of the patched RTL from all-X
reset-xcheck-eco: $(ECO_SRC)/applied
	$(MAKE) reset-xcheck XCHECK_DIR=$(ECO_DIR)/xcheck RTL_FILES="$(ECO_RTL_FILES)"

# Scan shift through every chain of the ECO'd top, with the partitions as placed
$(SCAN_SHIFT_DIR)/eco/netlist.v: $(ECO_DIR)/final.odb scripts/scan_shift.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(ECO_DIR)/final.odb SCAN_NETLIST=$@ $(PNR) -exit -log $(@D)/netlist.log scripts/scan_shift.tcl

scan-shift-eco: $(SCAN_SHIFT_DIR)/eco/netlist.v $(foreach part,$(PARTITIONS),$(SCAN_SHIFT_DIR)/$(part)/netlist.v)
	$(call scan_shift,pepino_qpv,$(filter %.v,$^)) --out $(SCAN_SHIFT_DIR)/eco/run

.PHONY: eco-runs check-layout-eco flat-timing-eco clock-levels-eco reset-xcheck-eco scan-shift-eco

# Draw the nets of the change over the placed cells
eco-picture: $(ECO_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit eco/picture.tcl

.PHONY: eco-picture
