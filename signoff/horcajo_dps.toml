include = "signoff/horcajo_dps.limits.toml"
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

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
