include = "signoff/dps_lane.limits.toml"
design = "designs/dps_lane.json"
patience = 3

[files]
synth = "build/dps_lane/1_synth.v"
odb = "build/dps_lane/6_final.odb"
gds = "build/dps_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dps_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dps_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.5, 3.6]
against = "pin"

[[timing.port]]
name = ["bank_rdata*"]
modes = ["func"]
input_ns = [0.05, 0.45]

[[timing.port]]
name = ["bank_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["coef_data*", "coef_valid"]
modes = ["func"]
input_ns = [0.05, 0.7]

[[timing.port]]
name = ["seq_*", "res_*", "coef_*", "core_rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.05, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.read_flush_request", "u_elastic.read_pointer_gray", "u_elastic.read_pointer[3]", "u_elastic.write_ack", "u_elastic.write_pointer_gray", "u_elastic.write_request"]
reason = "the elastic buffer's Gray pointers, which change one bit a step, and its flush request and acknowledge levels, each through a two-flop synchronizer; the read pointer's top bit equals its Gray code's top bit, and synthesis keeps one register for both"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.stage1"]
reason = "asserted asynchronously into the rx reset synchronizer's first stage, whose second stage takes the assertion and the release on rx_clk"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.storage"]
to = ["u_elastic.read_entry"]
reason = "elastic buffer words, held in storage until the write pointer that marks them full has crossed through its synchronizers"
