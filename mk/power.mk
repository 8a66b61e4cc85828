# power analysis of the routed block
POWER_BREAKDOWN_DESIGN ?= $(BUILD)/final.v
POWER_BREAKDOWN_SPEF ?= $(BUILD)/final.spef
POWER_BREAKDOWN_ACTIVITY ?= $(CHECKS_BUILD)/power
POWER_BREAKDOWN_ODB ?= $(basename $(POWER_BREAKDOWN_DESIGN)).odb
POWER_BREAKDOWN_OUT ?= build/power
POWER_BREAKDOWN_LIMIT ?= 1800
POWER_BREAKDOWN_STA := timeout $(POWER_BREAKDOWN_LIMIT) sta -no_init -exit -threads 2
POWER_BREAKDOWN_FILES := classes.tsv gates.tsv units.npz leakage_TT.tsv leakage_SS.tsv leakage_FF.tsv breakdown.rpt

.PHONY: power-breakdown

# Full-load power by unit and kind from the power check's activity, with leakage at
# every corner. It reads the check's simulations and runs the check's power analysis
# again, so the check must have run on the same netlist. Not part of CI or make signoff.
power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN_OUT)
	@cd $(POWER_BREAKDOWN_OUT) && rm -rf check $(POWER_BREAKDOWN_FILES) && mkdir check
	@echo "power-breakdown: cell classes of $(POWER_BREAKDOWN_ODB)"
	@POWER_ODB=$(POWER_BREAKDOWN_ODB) POWER_CLASSES=$(POWER_BREAKDOWN_OUT)/classes.tsv \
	  POWER_GATES=$(POWER_BREAKDOWN_OUT)/gates.tsv timeout $(POWER_BREAKDOWN_LIMIT) \
	  openroad -python -no_init -threads 2 -exit scripts/power_classes.py > $(POWER_BREAKDOWN_OUT)/classes.log 2>&1 ; \
	  status=$$? ; grep '^power_classes:' $(POWER_BREAKDOWN_OUT)/classes.log ; [ $$status -eq 0 ]
	@for corner in TT SS FF ; do \
	  POWER_CORNER=$$corner POWER_DESIGN=$(POWER_BREAKDOWN_DESIGN) POWER_ACTIVITY=$(POWER_BREAKDOWN_ACTIVITY) \
	    POWER_CLASSES=$(POWER_BREAKDOWN_OUT)/classes.tsv POWER_LEAKAGE=$(POWER_BREAKDOWN_OUT)/leakage_$$corner.tsv \
	    $(POWER_BREAKDOWN_STA) scripts/power_leakage.tcl > $(POWER_BREAKDOWN_OUT)/leakage_$$corner.log 2>&1 ; \
	  status=$$? ; grep '^power_leakage:' $(POWER_BREAKDOWN_OUT)/leakage_$$corner.log ; \
	  [ $$status -eq 0 ] || exit 1 ; \
	done
	@POWER_DESIGN=$(POWER_BREAKDOWN_DESIGN) POWER_SPEF=$(POWER_BREAKDOWN_SPEF) POWER_ACTIVITY=$(POWER_BREAKDOWN_ACTIVITY) \
	  POWER_REPORTS=$(POWER_BREAKDOWN_OUT)/check POWER_OUT=$(POWER_BREAKDOWN_OUT) \
	  $(POWER_BREAKDOWN_STA) scripts/power_breakdown.tcl > $(POWER_BREAKDOWN_OUT)/breakdown.log 2>&1 ; \
	  status=$$? ; grep -E '^(check_power|power_breakdown):' $(POWER_BREAKDOWN_OUT)/breakdown.log ; \
	  [ $$status -eq 0 ] && grep -q '^power_breakdown: tables in' $(POWER_BREAKDOWN_OUT)/breakdown.log
