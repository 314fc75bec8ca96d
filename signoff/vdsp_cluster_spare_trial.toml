# SPARE TRIAL
# Release 1.2's final database with four spare groups added and routed (make
# spare-trial). Only the checks that read the netlist or the clocks are run on
# it (make spare-trial-signoff); it is not a release.
include = ["signoff/vdsp_cluster.limits.toml", "signoff/vdsp_cluster.design.toml"]
design = "design.json"

[vars]
layout = "build/spare_trial/trial"

[files]
synth = "build/release-1.2/build/synth/vdsp_cluster.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
