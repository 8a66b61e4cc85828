# syntheses at other leakage FIR lengths
SIZES_DIR ?= build/sizes
SIZES_TAPS ?= 12 16 32
SIZES_JOBS ?= 2
SIZES_THREADS ?= 4
SIZES_TIME_LIMIT ?= 3600
SIZES_SYNTH := YOSYS_MAX_THREADS=$(SIZES_THREADS) $(MAKE) --no-print-directory
SIZES_FLAT := $(addprefix sizes-flat-,$(SIZES_TAPS))
SIZES_UNITS := $(addprefix sizes-units-,$(SIZES_TAPS))
SIZES_CHECKS := $(addprefix sizes-check-,$(SIZES_TAPS))
SIZES_TIMING := $(addprefix sizes-timing-,$(SIZES_TAPS))

.PHONY: sizes sizes-synth $(SIZES_FLAT) $(SIZES_UNITS) $(SIZES_CHECKS) $(SIZES_TIMING)

# Every part runs even when another fails, the summary is written from what
# exists, and the target fails if any part did or the summary lacks a figure.
sizes:
	@failed= ; \
	$(MAKE) --no-print-directory sizes-synth || failed="$$failed synthesis" ; \
	$(MAKE) --no-print-directory -k -j$(SIZES_JOBS) $(SIZES_CHECKS) $(SIZES_TIMING) || failed="$$failed checks" ; \
	$(PYTHON_EXE) scripts/size_report.py $(SIZES_DIR) $(SIZES_TAPS) > $(SIZES_DIR)/summary.txt || failed="$$failed summary" ; \
	cat $(SIZES_DIR)/summary.txt ; \
	if [ -n "$$failed" ] ; then echo "make sizes: failed:$$failed" ; exit 1 ; fi

# Both syntheses of one length write the build folder's ABC constraints, so the
# unit synthesis waits for the flat one and only syntheses of different lengths
# run side by side.
sizes-synth:
	$(MAKE) --no-print-directory -k -j$(SIZES_JOBS) $(SIZES_UNITS)

$(SIZES_FLAT): sizes-flat-%:
	$(SIZES_SYNTH) synth BUILD=$(SIZES_DIR)/taps$* LEAK_TAPS=$*

$(SIZES_UNITS): sizes-units-%: sizes-flat-%
	$(SIZES_SYNTH) synth-units BUILD=$(SIZES_DIR)/taps$* LEAK_TAPS=$*

$(SIZES_CHECKS): sizes-check-%:
	timeout $(SIZES_TIME_LIMIT) signoff run signoff/sic.toml -D build=$(SIZES_DIR)/taps$* --only size \
	  --out $(SIZES_DIR)/taps$*/signoff-size > $(SIZES_DIR)/taps$*/logs/signoff_size.log 2>&1 ; status=$$? ; \
	  tail -n 3 $(SIZES_DIR)/taps$*/logs/signoff_size.log ; exit $$status

# Timing of the synthesised netlist at SS alone, with ideal clocks and no wire
# parasitics, since nothing is placed.
$(SIZES_TIMING): sizes-timing-%:
	BUILD=$(SIZES_DIR)/taps$* THREADS=$(SIZES_THREADS) VIEW_CORNER=SS timeout $(SIZES_TIME_LIMIT) \
	  openroad -exit -no_init -threads $(SIZES_THREADS) -log $(SIZES_DIR)/taps$*/logs/synth_timing.log scripts/synth_timing.tcl \
	  > /dev/null || { tail -n 5 $(SIZES_DIR)/taps$*/logs/synth_timing.log ; exit 1 ; }
