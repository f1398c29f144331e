source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
read_db $::env(INPUT)

source $::env(PROJECT_DIR)/flow/tcl/stitch.tcl
global_connect

write_db $::env(OUTPUT)
