# hand-off views read back
# Each timing session loads one corner, because with several corners loaded a
# fast view takes the slow corner's delays. The sessions run side by side with
# a fixed thread count each, so their results do not depend on the job count.
VIEWS_DIR ?= $(BUILD)/views
READBACK_DIR ?= $(BUILD)/readback
VIEWS_NODERATE_DIR ?= $(BUILD)/views-noderate
VIEW_MODES ?= func shift
READBACK_JOBS ?= 4
READBACK_THREADS ?= 3
READBACK_STA := sta -no_init -exit -threads $(READBACK_THREADS)
READBACK_OPENROAD := openroad -exit -no_init -threads $(READBACK_THREADS)
export VIEWS_DIR READBACK_DIR VIEWS_NODERATE_DIR VIEW_MODES VIEW_CORNERS READBACK_THREADS

READBACK_SESSIONS := layout $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  timing_netlist_$(mode)_$(corner) timing_parent_$(mode)_$(corner) skew_$(mode)_$(corner)))

.PHONY: views-readback views-readback-only views-noderate views-faults

# The views' sessions run two at a time, on as many threads each as a readback session.
# In make signoff they share the machine with the sign-off run and the power check,
# whose gate-level testbench must build within its time limit: with four sessions
# at a time (run r25) the load stood near 20 on 15 cores and the build was stopped
# at 30 minutes, where it had taken 24 beside one session (run r24).
VIEW_JOBS ?= 2
views-readback:
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) views VIEW_THREADS=$(READBACK_THREADS)
	$(MAKE) --no-print-directory views-readback-only

# the readback of an existing views folder
views-readback-only:
	rm -rf $(READBACK_DIR)
	mkdir -p $(READBACK_DIR)
	tclsh scripts/views_parent.tcl
	-$(MAKE) --no-print-directory -k -j $(READBACK_JOBS) $(foreach session,$(READBACK_SESSIONS),$(READBACK_DIR)/$(session).txt)
	tclsh scripts/views_readback.tcl

# A session that fails leaves no figures, and the verdict counts that as a fault.
$(READBACK_DIR)/layout.txt:
	-$(READBACK_OPENROAD) -log $(READBACK_DIR)/layout.log scripts/views_layout.tcl > /dev/null 2>&1

$(READBACK_DIR)/timing_%.txt:
	set -- $(subst _, ,$*) ; \
	VIEW_SOURCE=$$1 VIEW_MODE=$$2 VIEW_CORNER=$$3 $(READBACK_STA) scripts/views_timing.tcl > $(READBACK_DIR)/timing_$*.log 2>&1

$(READBACK_DIR)/skew_%.txt:
	set -- $(subst _, ,$*) ; \
	VIEW_MODE=$$1 VIEW_CORNER=$$2 $(READBACK_STA) scripts/views_skew.tcl > $(READBACK_DIR)/skew_$*.log 2>&1

# The readback must fail on each fault put into a copy of the views. One fault is
# the func SS view written without the block's derates, in a folder of its own.
views-noderate:
	$(MAKE) --no-print-directory $(VIEWS_NODERATE_DIR)/sic_func_SS_late.lib VIEW_DERATE=0 VIEWS_DIR=$(VIEWS_NODERATE_DIR) \
	  VIEW_THREADS=$(READBACK_THREADS)

views-faults: views views-noderate
	sh scripts/views_faults.sh
