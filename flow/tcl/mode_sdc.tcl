source $::env(PROJECT_DIR)/flow/$::env(LEVEL)/settings.tcl
source $::env(PROJECT_DIR)/flow/tcl/libs.tcl
read_db $::env(INPUT)
read_spef $::env(SPEF)

# The mode's constraints as timed on the routed level, with the port budgets
# resolved against its registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)
