# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name rx_clk$lane -period 9997 [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 300 [get_clocks rx_clk*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk*]

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# MODE
# Functional mode holds the scan controls low, so the clock entry selects
# core_clk and hclk and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# LANE INPUTS
# The sensor's lane window is specified at the pin, so these delays count from
# rx_clkN at the port and not from the mean register arrival.
foreach lane {0 1 2 3 4 5 6 7} {
    set lane_inputs [get_ports "lane${lane}_data[*] lane${lane}_ctrl"]
    set_input_delay -clock rx_clk$lane -max 3500 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 500 $lane_inputs
}

# AXI4-STREAM AND FRAME SYNC
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

set stream_outputs [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$core_outside -max 450 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

set_output_delay {*}$core_outside -max 550 [get_ports frame_sync]
set_output_delay {*}$core_outside -min 0 [get_ports frame_sync]

# SCAN PORTS
set_input_delay {*}$core_outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# AHB-LITE
set ahb_outside [at_mean_arrival hclk]

# AHB-Lite releases HRESETn on an HCLK edge, and the register file resets on
# the port, so that a transfer in the first cycle after the reset is served
# (interface specification, Resets). Its release is timed like any AHB input.
set ahb_inputs [get_ports {ahb_* hresetn} -filter "direction == input"]
set_input_delay {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_* irq} -filter "direction == output"]
set_output_delay {*}$ahb_outside -max 2000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# CROSSINGS
# Register and counter transfers between hclk and core_clk use request and
# acknowledge handshakes with held data. The bound keeps the held data and its
# request within one core cycle of each other.
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# The acknowledges and the copied counters return the same way.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ASYNCHRONOUS INPUTS
# core_rst_n is asserted asynchronously and released through the core reset
# synchronizer of the clock entry, so only a bound on its wire is needed.
set async_resets [get_ports core_rst_n]
set_max_delay 800 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# rx_rst_nN goes straight to its lane, which synchronizes it. The lane's
# timing view turns the lane's own bound on that pin into a check against
# rx_clk, so the port is given its lane clock to make that check count, and
# the bound ends at the pin.
for {set lane 0} {$lane < 8} {incr lane} {
    set_input_delay 0 -clock rx_clk$lane [get_ports rx_rst_n$lane]
}
set lane_resets [get_pins u_lane*/rx_rst_n]
set_max_delay 800 -ignore_clock_latency -to $lane_resets
set_false_path -hold -to $lane_resets
