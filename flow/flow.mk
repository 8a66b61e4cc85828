FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build/sic
THREADS ?= 8

FLOW_DIR := flow
DESIGN_TOP := sic
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
LEAK_TAPS ?=
CLOCK_PERIOD := 1017.25
VT_LIST := LVT RVT SLVT
MACROS := fakeram7_256x32 fakeregfile_128x64
ABC_SCRIPT ?= abc_speed.script
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FUNC_SDC := constraints/sic_func.sdc
SHIFT_SDC := constraints/sic_shift.sdc

export FLOW_DIR FLOW_HOME PLATFORM_DIR BUILD THREADS DESIGN_TOP LEAK_TAPS CLOCK_PERIOD VT_LIST MACROS \
  ABC_SCRIPT DONT_USE_CELLS FUNC_SDC SHIFT_SDC

OPENROAD := openroad -exit -no_init -threads $(THREADS)
FLOW_TCL := flow/setup.tcl flow/checks.tcl

.PHONY: synth synth-units floorplan grid place cts picture flow-ci check-floorplan clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
grid: $(BUILD)/3_grid.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
synth-units: $(BUILD)/reports/synth_units.txt

flow-ci: place check-floorplan

check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# A stage reruns when the content of its inputs changes, never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) ; echo '$(2)' ; } | sha256sum > $@.new
	@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; fi
endef

$(BUILD)/stamps/1_synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(VT_LIST) $(ABC_SCRIPT) $(DONT_USE_CELLS) $(LEAK_TAPS) $(CLOCK_PERIOD))

$(BUILD)/1_synth.v: $(BUILD)/stamps/1_synth
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	RTL_FILES="$(RTL_FILES)" SYNTH_UNITS=0 SYNTH_OUT=$@ \
	  yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

$(BUILD)/reports/synth_units.txt: $(BUILD)/stamps/1_synth
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	RTL_FILES="$(RTL_FILES)" SYNTH_UNITS=1 SYNTH_OUT=$@ \
	  yosys -q -l $(BUILD)/logs/1_synth_units.log -c flow/synth.tcl

$(BUILD)/stamps/2_floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(FLOW_TCL) flow/floorplan.tcl flow/scan.tcl $(FUNC_SDC),$(THREADS))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/2_floorplan
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/stamps/3_grid: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/grid.tcl,$(THREADS))

$(BUILD)/3_grid.odb: $(BUILD)/stamps/3_grid
	$(OPENROAD) -log $(BUILD)/logs/3_grid.log flow/grid.tcl

$(BUILD)/stamps/4_place: $(BUILD)/3_grid.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/place.tcl flow/scan.tcl flow/spares.tcl $(FUNC_SDC),$(THREADS))

$(BUILD)/4_place.odb: $(BUILD)/stamps/4_place
	$(OPENROAD) -log $(BUILD)/logs/4_place.log flow/place.tcl

$(BUILD)/stamps/5_cts: $(BUILD)/4_place.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/cts.tcl $(FUNC_SDC),$(THREADS))

$(BUILD)/5_cts.odb: $(BUILD)/stamps/5_cts
	$(OPENROAD) -log $(BUILD)/logs/5_cts.log flow/cts.tcl

clean-flow:
	rm -rf $(BUILD)

FORCE:

picture: $(BUILD)/4_place.png

$(BUILD)/4_place.png: $(BUILD)/4_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE=$@ \
	  $(OPENROAD) -log $(BUILD)/logs/picture.log flow/picture.tcl
