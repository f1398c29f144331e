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
