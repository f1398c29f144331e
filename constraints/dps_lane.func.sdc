# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name rx_clk -period 9997 [get_ports rx_clk]
set_clock_uncertainty -setup 300 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# MODE
# Functional mode holds the scan controls low, so the rx domain runs on rx_clk
# and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival core_clk]

set core_inputs [get_ports {core_rst_n scan_in[*] seq_* res_pop} -filter "direction == input"]
set_input_delay {*}$outside -max 600 $core_inputs
set_input_delay {*}$outside -min 50 $core_inputs

set_input_delay {*}$outside -max 450 [get_ports {bank_rdata[*]}]
set_input_delay {*}$outside -min 50 [get_ports {bank_rdata[*]}]

set_input_delay {*}$outside -max 700 [get_ports {coef_data[*] coef_valid}]
set_input_delay {*}$outside -min 50 [get_ports {coef_data[*] coef_valid}]

set core_outputs [get_ports {scan_out[*] seq_* coef_* res_*} -filter "direction == output"]
set_output_delay {*}$outside -max 600 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set_output_delay {*}$outside -max 400 [get_ports {bank_addr[*] bank_ce bank_we bank_wdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bank_addr[*] bank_ce bank_we bank_wdata[*]}]

# The lane word is timed at the pin, as the slice's own lane inputs are, and
# keeps 0.1 ns of the window for the top's port buffers.
set_input_delay -clock rx_clk -max 3600 [get_ports {lane_data[*] lane_ctrl}]
set_input_delay -clock rx_clk -min 500 [get_ports {lane_data[*] lane_ctrl}]

# CROSSINGS
# The elastic buffer pointers and its flush handshake cross between the rx and
# core domains through synchronizers. The bound keeps each Gray bus inside one
# core cycle so that its bits stay within one step of each other.
set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# The same holds for the read pointer and the flush acknowledge going back.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# ASYNCHRONOUS INPUTS
# rx_rst_n is asserted asynchronously and released through the lane's own reset
# synchronizer, so only a bound on its wire is needed.
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
