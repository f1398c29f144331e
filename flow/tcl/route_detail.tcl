source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
read_db $::env(INPUT)
set_thread_count $::env(NUM_CORES)
file mkdir reports

# FILL
# Fill and decap cells go in before routing, because the decaps carry M1
# shapes that later wires must keep clear of.
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc reports/route_drc.rpt -or_seed 1 -verbose 1

# The kit has no antenna rules and no diode cell, so antennas are only checked.
check_antennas -report_file reports/antennas.rpt

write_db $::env(OUTPUT)
