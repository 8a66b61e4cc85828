# abstract of the routed block for the integrating level
set input_db $::env(BUILD)/final.odb
source $::env(FLOW_DIR)/setup.tcl
set views $::env(BUILD)/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/sic.lef.tmp
file rename -force $views/sic.lef.tmp $views/sic.lef
