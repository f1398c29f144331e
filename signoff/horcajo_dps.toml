include = ["signoff/horcajo_dps.limits.toml", "signoff/horcajo_dps.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/horcajo_dps/1_synth.v"
odb = "build/horcajo_dps/6_final.odb"
gds = "build/horcajo_dps/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/horcajo_dps.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/horcajo_dps.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "dps_lane"
lef = "build/dps_lane/dps_lane.lef"
gds = "build/dps_lane/6_final.gds"
lib = { slow = "build/dps_lane/dps_lane_SS.lib", typical = "build/dps_lane/dps_lane_TT.lib", fast = "build/dps_lane/dps_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# hresetn is released on an hclk edge (interface specification, Resets) and
# the register file resets on it, so it takes the AHB inputs' budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 63 to 53 of the result word are zero (interface specification, Result word)"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave ignores HBURST and HPROT (interface specification, AHB registers); only HTRANS[1] marks an active transfer, so SEQ and NONSEQ are alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_clear_cdc.acknowledge", "u_clear_cdc.request", "u_coef_cdc.acknowledge", "u_coef_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.request", "u_report_cdc.acknowledge", "u_report_cdc.request", "u_frame_seq.core_ready"]
reason = "request and acknowledge levels of the four handshakes between hclk and core_clk, and the sequencer's ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_entry.u_core_reset_sync.stage1", "u_clock_entry.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.held_data", "u_coef_cdc.held_data", "u_report_cdc.held_data"]
to = ["u_frame_seq.config_enable", "u_frame_seq.config_subframes", "u_coef.access_addr", "u_coef.access_read_data", "u_coef.access_write", "u_coef.u_sram.wd_in", "u_ahb_regs.residue_errors", "u_ahb_regs.overflows", "u_ahb_regs.frame_count", "u_ahb_regs.fill_packets", "u_ahb_regs.dropped_frames", "u_ahb_regs.crc_errors", "u_ahb_regs.aborted_frames", "u_ahb_regs.irq_status"]
reason = "each handshake's data, held in its source domain from the request until the acknowledge, and taken in the other domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_coef.access_read_data"]
to = ["u_ahb_regs.read_result"]
reason = "the coefficient read word, held in core_clk until the AHB side takes it on the coefficient handshake's synchronized acknowledge"
