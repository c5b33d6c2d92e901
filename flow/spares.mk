# Spare cells

SPARE_LEVELS := qpv_lane qpv_budget pepino_qpv

# LEFs of each level
# A partition reads the cell and macro LEFs alone, so its spare list can be written before the other partition's
# abstract exists. The top also reads the partitions' abstracts.
spare_lefs = $(if $(filter $(PARTITIONS),$1),$(filter-out build/%,$(CLASS_LEFS)),$(CLASS_LEFS))
SPARE_CASE_LEFS := $(filter $(FLOW_HOME)/%,$(CLASS_LEFS))

# Spares of the top changed by the ECO, against the released top
SPARE_ECO_LEVEL := pepino_qpv
SPARE_ECO_DEF := build/eco/final.def
SPARE_ECO_BASE := build/$(SPARE_ECO_LEVEL)/final.def
SPARE_ECO_REPORT = python3 scripts/spare_cells.py --level $(SPARE_ECO_LEVEL)_eco --def $(SPARE_ECO_DEF) \
  --used-against $(SPARE_ECO_BASE) $(addprefix --lef ,$(call spare_lefs,$(SPARE_ECO_LEVEL))) \
  --csv build/spares/$(SPARE_ECO_LEVEL)_eco.csv --list build/spares/$(SPARE_ECO_LEVEL)_eco_spares.csv 2>&1 \
  | tee build/spares/$(SPARE_ECO_LEVEL)_eco.txt

# Check every level's spares in its final DEF, then report the ECO'd top's once it exists
spare-cells:
	@mkdir -p build/spares
	@rm -f build/spares/spares.csv build/spares/$(SPARE_ECO_LEVEL)_eco.csv
	@status=0; $(foreach level,$(SPARE_LEVELS),\
	  python3 scripts/spare_cells.py --level $(level) --def build/$(level)/final.def \
	    $(addprefix --lef ,$(call spare_lefs,$(level))) --csv build/spares/spares.csv 2>&1 \
	    | tee build/spares/$(level).txt || status=1;) \
	if [ -e $(SPARE_ECO_DEF) ]; then $(SPARE_ECO_REPORT) || status=1; \
	else echo "spare_cells: no $(SPARE_ECO_DEF), so no report of the spares the ECO used"; fi; \
	exit $$status

# Report the spares the ECO used and those left
# Used spares are reported, not failed. A spare missing, moved or of another master fails.
spare-cells-eco:
	@mkdir -p build/spares
	@rm -f build/spares/$(SPARE_ECO_LEVEL)_eco.csv
	$(SPARE_ECO_REPORT)

# The check must pass its good level and reject the level that lacks a module
spare-cells-bad:
	@mkdir -p build/spares
	python3 scripts/spare_cells.py --level good --def tests/cases/spare_cells_good.def \
	  $(addprefix --lef ,$(SPARE_CASE_LEFS)) 2>&1 | tee build/spares/good.log
	! python3 scripts/spare_cells.py --level bad --def tests/cases/spare_cells_bad.def \
	  $(addprefix --lef ,$(SPARE_CASE_LEFS)) 2>&1 | tee build/spares/bad.log
	grep -q "nearest spare beyond the limit of 30 um" build/spares/bad.log

# The ECO report must pass its changed level and reject the one in which a used spare moved
spare-cells-eco-bad:
	@mkdir -p build/spares
	python3 scripts/spare_cells.py --level eco_good --def tests/cases/spare_cells_eco_good.def \
	  --used-against tests/cases/spare_cells_eco_base.def $(addprefix --lef ,$(SPARE_CASE_LEFS)) 2>&1 \
	  | tee build/spares/eco_good.log
	grep -q "types used up in a module, reported only: m00 (nand2); m01 (mux2)" build/spares/eco_good.log
	! python3 scripts/spare_cells.py --level eco_bad --def tests/cases/spare_cells_eco_bad.def \
	  --used-against tests/cases/spare_cells_eco_base.def $(addprefix --lef ,$(SPARE_CASE_LEFS)) 2>&1 \
	  | tee build/spares/eco_bad.log
	grep -q "spare spare_m00_nand2a moved" build/spares/eco_bad.log

.PHONY: spare-cells spare-cells-bad spare-cells-eco spare-cells-eco-bad
