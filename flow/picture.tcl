set input_db $::env(PICTURE_DB)
source $::env(FLOW_DIR)/setup.tcl
save_image -width 1200 $::env(PICTURE)
