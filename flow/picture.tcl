set input_db $::env(PICTURE_DB)
source $::env(FLOW_DIR)/setup.tcl
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}] $::env(PICTURE)
