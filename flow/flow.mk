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

PYTHON_EXE ?= python3
ROUTE_ITERATIONS ?= 64
CTS_SETUP_PASSES ?= 4
CTS_SETUP_MARGIN ?= 40
CTS_HOLD_MARGIN ?= 25
# registers further than this from their leaf buffer, um, get a buffer of their own
CTS_LEAF_REACH ?= 35
# register clock pins slower than this at TT, ps, estimated after the tree, get a buffer of their own
CTS_CLOCK_SLEW_TT ?= 48
# repair on the global routes
GROUTE_SETUP_PASSES ?= 10
GROUTE_SETUP_MARGIN ?= 15
GROUTE_HOLD_MARGIN ?= 10
ECO_SETUP_PASSES ?= 4
# Detailed routing has a thread count of its own, so that it can take more cores than
# the repair stages without changing their results. It is fixed, since the router's
# result depends on it and a call with another count would route again.
ROUTE_THREADS ?= 12
export ROUTE_ITERATIONS CTS_LEAF_REACH CTS_CLOCK_SLEW_TT CTS_SETUP_PASSES CTS_SETUP_MARGIN CTS_HOLD_MARGIN GROUTE_SETUP_PASSES GROUTE_SETUP_MARGIN GROUTE_HOLD_MARGIN \
  ECO_SETUP_PASSES ROUTE_THREADS

.PHONY: synth synth-units floorplan grid place cts groute groute-repair route eco final gds views flow-ci check-floorplan clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
grid: $(BUILD)/3_grid.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_groute.odb
groute-repair: $(BUILD)/6_repair.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/8_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
synth-units: $(BUILD)/reports/synth_units.txt

flow-ci: place check-floorplan

check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# A stage reruns when the content of its inputs changes, never for a date or a
# folder's name alone.
# The new stamp is written under a name of its own process, since the checks of
# make signoff run side by side and each one computes the stamps of its inputs.
define stamp
	@mkdir -p $(@D) ; new=$@.$$$$ ; \
	{ sha256sum $(1) | cut -d ' ' -f 1 ; echo '$(2)' ; } | sha256sum > $$new ; \
	if cmp -s $$new $@ ; then rm $$new ; else mv $$new $@ ; fi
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

$(BUILD)/stamps/5_1_tree: $(BUILD)/4_place.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/cts.tcl $(FUNC_SDC),$(THREADS) $(CTS_LEAF_REACH) $(CTS_CLOCK_SLEW_TT))

$(BUILD)/5_1_tree.odb: $(BUILD)/stamps/5_1_tree
	$(OPENROAD) -log $(BUILD)/logs/5_1_tree.log flow/cts.tcl

$(BUILD)/stamps/5_2_ports: $(BUILD)/5_1_tree.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/cts_ports.tcl $(FUNC_SDC),$(THREADS))

$(BUILD)/5_2_ports.odb: $(BUILD)/stamps/5_2_ports
	$(OPENROAD) -log $(BUILD)/logs/5_2_ports.log flow/cts_ports.tcl

$(BUILD)/stamps/5_cts: $(BUILD)/5_2_ports.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/hold.tcl flow/cts_repair.tcl $(FUNC_SDC),$(THREADS) $(CTS_SETUP_PASSES) $(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN))

$(BUILD)/5_cts.odb: $(BUILD)/stamps/5_cts
	$(OPENROAD) -log $(BUILD)/logs/5_cts.log flow/cts_repair.tcl

$(BUILD)/stamps/6_groute: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/groute.tcl $(FUNC_SDC),$(THREADS))

$(BUILD)/6_groute.odb: $(BUILD)/stamps/6_groute
	$(OPENROAD) -log $(BUILD)/logs/6_groute.log flow/groute.tcl

$(BUILD)/stamps/6_repair: $(BUILD)/6_groute.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/hold.tcl flow/groute_repair.tcl $(FUNC_SDC),$(THREADS) $(GROUTE_SETUP_PASSES) \
	  $(GROUTE_SETUP_MARGIN) $(GROUTE_HOLD_MARGIN))

$(BUILD)/6_repair.odb: $(BUILD)/stamps/6_repair
	$(OPENROAD) -log $(BUILD)/logs/6_repair.log flow/groute_repair.tcl

$(BUILD)/stamps/7_route: $(BUILD)/6_repair.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/droute.tcl,$(ROUTE_THREADS) $(ROUTE_ITERATIONS))

$(BUILD)/7_route.odb: $(BUILD)/stamps/7_route
	openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/logs/7_route.log flow/droute.tcl

$(BUILD)/stamps/7_extract: $(BUILD)/7_route.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/extract.tcl,$(THREADS))

$(BUILD)/7_route.spef: $(BUILD)/stamps/7_extract
	EXTRACT_STAGE=7_route $(OPENROAD) -log $(BUILD)/logs/7_extract.log flow/extract.tcl

# The ECO chooses changes of flavour in one session and applies them to the routed
# database in another.
$(BUILD)/stamps/8_eco: $(BUILD)/7_route.odb $(BUILD)/7_route.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_TCL) flow/eco.tcl flow/eco_apply.tcl $(FUNC_SDC),$(THREADS) $(ECO_SETUP_PASSES))

$(BUILD)/8_eco.odb: $(BUILD)/stamps/8_eco
	$(OPENROAD) -log $(BUILD)/logs/8_eco.log flow/eco.tcl
	$(OPENROAD) -log $(BUILD)/logs/8_eco_apply.log flow/eco_apply.tcl

$(BUILD)/stamps/final: $(BUILD)/8_eco.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/final.tcl,)

$(BUILD)/final.odb: $(BUILD)/stamps/final
	$(OPENROAD) -log $(BUILD)/logs/final.log flow/final.tcl

# hand-off views
# Each timing session measures one mode at one corner with that corner's libraries
# alone and writes its late and early view. The views folder gathers what the
# integrating level reads: GDS, LEF, Liberty by mode and corner, netlist, parasitics
# and the constraints of both modes.
VIEW_MODES := func shift
VIEW_CORNERS := SS FF
VIEW_DERATE ?= 1
VIEWS_DIR ?= $(BUILD)/views
export VIEW_MODES VIEW_CORNERS VIEW_DERATE VIEWS_DIR
VIEW_SESSIONS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_FILES := sic.gds sic.lef $(foreach session,$(VIEW_SESSIONS),sic_$(session)_late.lib sic_$(session)_early.lib) \
  sic.v sic.spef sic_func.sdc sic_shift.sdc
VIEW_SDC_func := $(FUNC_SDC)
VIEW_SDC_shift := $(SHIFT_SDC)

# The stages' stamps hold their thread count, so the views take a count of their own
# and can run on fewer threads without a rebuild of the block.
VIEW_THREADS ?= $(THREADS)
VIEW_OPENROAD = openroad -exit -no_init -threads $(VIEW_THREADS)

# Each views folder has stamps of its own, so that the views without derates of the
# fault demonstration leave the hand-off views in place.
VIEW_STAMPS := $(BUILD)/stamps/$(notdir $(VIEWS_DIR))

$(BUILD)/stamps/final_extract: $(BUILD)/final.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/extract.tcl,$(THREADS))

$(BUILD)/final.spef: $(BUILD)/stamps/final_extract
	EXTRACT_STAGE=final $(OPENROAD) -log $(BUILD)/logs/final_extract.log flow/extract.tcl

$(VIEW_STAMPS)_lef: $(BUILD)/final.odb FORCE
	$(call stamp,$< $(FLOW_TCL) flow/views.tcl,)

$(VIEWS_DIR)/sic.lef: $(VIEW_STAMPS)_lef
	VIEW_CORNER=SS THREADS=$(VIEW_THREADS) $(VIEW_OPENROAD) -log $(BUILD)/logs/$(notdir $(VIEWS_DIR))_lef.log flow/views.tcl

# A static pattern rule: with a plain pattern rule make remade every view on each call,
# however equal the stamp, and so rebuilt the views in make signoff's fault part (run r25).
$(addprefix $(VIEW_STAMPS)_,$(VIEW_SESSIONS)): $(VIEW_STAMPS)_%: $(BUILD)/final.odb $(BUILD)/final.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_TCL) flow/views_liberty.tcl $(VIEW_SDC_$(firstword $(subst _, ,$*))),$* $(VIEW_DERATE))

$(VIEWS_DIR)/sic_%_late.lib $(VIEWS_DIR)/sic_%_early.lib: $(VIEW_STAMPS)_%
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) THREADS=$(VIEW_THREADS) \
	  $(VIEW_OPENROAD) -log $(BUILD)/logs/$(notdir $(VIEWS_DIR))_$*.log flow/views_liberty.tcl

$(VIEWS_DIR)/sic.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/sic.v: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@
$(VIEWS_DIR)/sic.spef: $(BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/%.sdc: constraints/%.sdc $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $< $@

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# stream out
# The kit's cell layouts are merged by the platform's KLayout technology, whose
# LEF list is filled in here. The memories have no layout, so their cells stay empty.
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(abspath $(BUILD))

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(abspath $(BUILD))/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(abspath $(BUILD))/final.tmp.gds \
	  -rd tech_file=$(abspath $(BUILD))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1
	mv $(BUILD)/final.tmp.gds $@

clean-flow:
	rm -rf $(BUILD)

FORCE:
