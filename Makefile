include flow/flow.mk
include mk/pictures.mk
include mk/handoff.mk
include mk/verify.mk
include mk/checks.mk
include mk/lengths.mk
include mk/sizes.mk
include mk/power.mk

.PHONY: ci signoff

ci: model-test cases-check check-taps-range function bench-taps32 flow-ci early check-reset-x

# Every result from a clean checkout to GDS, the sign-off run and the own checks.
# Each part runs even when an earlier one fails, and the target fails if any did.
# The checks of the routed block read it without changing it, so they run side by
# side once the layout is built; each keeps its output in a log of its own, which
# is printed when all have ended.
SIGNOFF_FIRST := tools model-test cases-check cases-lengths-check check-taps-range function bench-lengths
SIGNOFF_CHECKS := views-readback signoff-run check-power views-noderate check-clocks check-scan check-cells \
  check-reset-x check-floorplan views-faults
SIGNOFF_JOBS ?= 3
SIGNOFF_LOGS := $(BUILD)/signoff-parts
SIGNOFF_DESIGNS := SCAN_DESIGN=$(BUILD)/final.odb CLOCKS_DESIGN=$(BUILD)/final.odb CLOCKS_SPEF=$(BUILD)/final.spef \
  CHECK_DESIGN=$(BUILD)/final.v POWER_SPEF=$(BUILD)/final.spef

signoff:
	@failed= ; for part in $(SIGNOFF_FIRST) ; do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part" ; \
	done ; \
	rm -rf $(SIGNOFF_LOGS) ; mkdir -p $(SIGNOFF_LOGS) ; \
	if $(MAKE) --no-print-directory $(BUILD)/final.gds $(BUILD)/final.spef ; then \
	  $(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(addprefix signoff-part-,$(SIGNOFF_CHECKS)) ; \
	  for part in $(SIGNOFF_CHECKS) ; do \
	    echo "==== $$part" ; cat $(SIGNOFF_LOGS)/$$part.log ; \
	    [ -f $(SIGNOFF_LOGS)/$$part.pass ] || failed="$$failed $$part" ; \
	  done ; \
	else \
	  failed="$$failed layout $(SIGNOFF_CHECKS)" ; \
	fi ; \
	if [ -n "$$failed" ] ; then echo "make signoff: failed:$$failed" ; exit 1 ; fi

# The faults are put into copies of the views that the readback's part builds.
signoff-part-views-faults: signoff-part-views-readback signoff-part-views-noderate

signoff-part-%:
	@echo "$$(date -u +%T) start $*"
	@$(MAKE) --no-print-directory $* $(SIGNOFF_DESIGNS) > $(SIGNOFF_LOGS)/$*.log 2>&1 && touch $(SIGNOFF_LOGS)/$*.pass ; \
	  echo "$$(date -u +%T) end $* $$([ -f $(SIGNOFF_LOGS)/$*.pass ] && echo pass || echo FAIL)"
