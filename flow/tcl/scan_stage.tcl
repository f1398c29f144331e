source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs.tcl
read_db $::env(INPUT)

source $::env(PROJECT_DIR)/flow/tcl/scan.tcl

write_db $::env(OUTPUT)
