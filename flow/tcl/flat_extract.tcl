# Parasitics and netlist of a routed database, for flat_paths.tcl.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(INPUT)
set_thread_count $::env(NUM_CORES)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/$::env(LEVEL).spef
write_verilog $::env(OUT_DIR)/$::env(LEVEL).v
