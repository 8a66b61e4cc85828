set input_db $::env(BUILD)/7_route.odb
source $::env(FLOW_DIR)/setup.tcl

# The extractor drops the router's patches from the database in memory, so this
# session writes only the parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/7_route.spef.tmp
file rename -force $::env(BUILD)/7_route.spef.tmp $::env(BUILD)/7_route.spef
