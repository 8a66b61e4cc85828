CHECKS_BUILD ?= build/checks
CHECK_DESIGN ?= build/sic/1_synth.v
POWER_DESIGN ?= $(CHECK_DESIGN)
POWER_SPEF ?= $(BUILD)/final.spef
POWER_TIME_LIMIT ?= 1800
POWER_BUILD_LIMIT ?= 3600
POWER_BUILD_JOBS ?= 4
CELLS_DESIGN ?= $(CHECK_DESIGN)
SCAN_DESIGN ?= build/sic/4_place.odb
CLOCKS_DESIGN ?= build/sic/5_cts.odb
CLOCKS_SPEF ?=
CHECK_TIME_LIMIT ?= 600
CHECK_OPENROAD := timeout $(CHECK_TIME_LIMIT) openroad -exit -no_init -threads 4
POWER_STA := timeout $(POWER_TIME_LIMIT) sta -no_init -exit -threads 2

.PHONY: check-taps-range check-reset-x check-power-activity check-power check-cells check-scan check-clocks

check-taps-range:
	OUT=$(CHECKS_BUILD)/taps_range scripts/check_taps_range.sh

check-reset-x:
	OUT=$(CHECKS_BUILD)/reset_x scripts/check_reset_x.sh

check-power-activity:
	POWER_DESIGN=$(POWER_DESIGN) OUT=$(CHECKS_BUILD)/power TIME_LIMIT=$(POWER_TIME_LIMIT) \
	  BUILD_TIME_LIMIT=$(POWER_BUILD_LIMIT) BUILD_JOBS=$(POWER_BUILD_JOBS) scripts/power_activity.sh

check-power: check-power-activity
	POWER_DESIGN=$(POWER_DESIGN) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(CHECKS_BUILD)/power \
	  POWER_REPORTS=$(CHECKS_BUILD)/power/reports $(POWER_STA) scripts/check_power.tcl \
	  > $(CHECKS_BUILD)/power/check_power.log 2>&1 ; status=$$? ; \
	  grep '^check_power:' $(CHECKS_BUILD)/power/check_power.log ; \
	  [ $$status -eq 0 ] && grep -qx 'check_power: PASS' $(CHECKS_BUILD)/power/check_power.log

check-cells:
	@mkdir -p $(CHECKS_BUILD)
	CELLS_DESIGN=$(CELLS_DESIGN) $(CHECK_OPENROAD) -log $(CHECKS_BUILD)/check_cells.log scripts/check_cells.tcl

check-scan:
	SCAN_DESIGN=$(SCAN_DESIGN) OUT=$(CHECKS_BUILD)/scan TIME_LIMIT=$(CHECK_TIME_LIMIT) scripts/check_scan.sh

check-clocks:
	CLOCKS_DESIGN=$(CLOCKS_DESIGN) CLOCKS_SPEF=$(CLOCKS_SPEF) OUT=$(CHECKS_BUILD)/clocks TIME_LIMIT=$(CHECK_TIME_LIMIT) \
	  scripts/check_clocks.sh
