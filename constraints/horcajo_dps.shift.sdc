# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode selects scan_clk for the core and AHB trees (each lane then takes
# its core_clk pin for its rx domain) and holds every scan flop on its scan
# input, with the clock gates open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ASYNCHRONOUS INPUTS
# The resets are asserted asynchronously and released through the reset
# synchronizers of the clock entry and of each lane in every mode, so in shift
# mode too they take no input delay, only a bound on their wires.
set async_resets [get_ports {core_rst_n hresetn rx_rst_n*}]
set_max_delay 800 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set shift_inputs [get_ports * -filter "direction == input && name != scan_clk && name != test_mode && name != scan_en && name != core_rst_n && name != hresetn && name !~ rx_rst_n*"]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
