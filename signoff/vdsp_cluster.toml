include = "signoff/vdsp_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vdsp_cluster.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latch are inserted by the layout flow after the floorplan"

# POWER
[power]
workload = "test=workload"
