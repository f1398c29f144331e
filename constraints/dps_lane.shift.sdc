# CLOCKS
# In shift mode the lane's rx domain is switched onto the core_clk pin, so the
# shift clock enters there and reaches every register.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode selects the core_clk pin for the rx domain and holds every scan
# flop on its scan input, with the clock gates open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# SYNCHRONIZER FIRST STAGES
# In shift mode the shift clock reaches both sides of the elastic buffer, so
# its crossings become paths of one clock, and the rx side is clocked about
# 370 ps after the core side. The first stages of the pointer and handshake
# synchronizers are on no scan chain, and their outputs reach only the second
# stages, which load their scan inputs while scan_en is held at 1. What a first
# stage takes in shift mode therefore reaches no chain and no output, and its
# hold check guards nothing. Left in, the shift-mode hold repair put up to
# 260 ps of delay on some read pointer bits (skew 258.6 ps at SS, against the
# Gray bus limit of 150 ps). Setup stays timed.
set_false_path -hold -to [get_pins {u_elastic/*sync*/stage1*/D}]

# ASYNCHRONOUS INPUTS
# rx_rst_n is asserted asynchronously and released through the lane's reset
# synchronizer in every mode, so in shift mode too it takes no input delay,
# only a bound on its wire.
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set shift_inputs [get_ports * -filter "direction == input && name != core_clk && name != test_mode && name != scan_en && name != rx_rst_n"]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs

set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
