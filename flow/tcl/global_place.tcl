source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)
# Leave the scan enable free, so that its net is buffered like any other and
# the shift paths are seen by the repairs.
unset_case_analysis [get_ports scan_en]
set_thread_count $::env(NUM_CORES)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $::env(DONT_USE)

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

write_db $::env(OUTPUT)
