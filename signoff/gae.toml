include = "signoff/gae.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/gae/1_synth.v"
odb = "build/gae/6_final.odb"
gds = "build/gae/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains after global placement"

# COVERAGE
[[coverage.exclude]]
module = "gae_schedule_pkg"
reason = "generated constant tables and the functions that look them up, all evaluated at elaboration"

[[coverage.exclude]]
module = "gae_datapath"
text = ["return value_time(N"]
reason = "a constant function that looks up copy delays in the schedule at elaboration"
