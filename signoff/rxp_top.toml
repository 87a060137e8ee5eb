include = "signoff/rxp_top.limits.toml"
design = "designs/rxp_top.json"

[files]
synth = "build/flow/rxp_top/1_synth.v"
odb = "build/flow/rxp_top/6_final.odb"
gds = "build/flow/rxp_top/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rxp_lane"
lef = "build/flow/rxp_lane/views/rxp_lane.lef"
gds = "build/flow/rxp_lane/6_final.gds"
lib = { slow = "build/flow/rxp_lane/views/rxp_lane_slow.lib", typical = "build/flow/rxp_lane/views/rxp_lane_typical.lib", fast = "build/flow/rxp_lane/views/rxp_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rxp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxp_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by placement after synthesis"

# Scan and test ports, and the functional buses in shift mode, where the
# locked budgets do not apply.
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "test_mode"
input_pct = [0, 50]

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]
