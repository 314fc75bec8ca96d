include = ["signoff/vdsp_cluster.limits.toml", "signoff/vdsp_cluster.design.toml"]
design = "design.json"

[vars]
layout = "build/layout/6_final"
previous = "build/release-1.2/build/layout/6_final"

[files]
synth = "build/synth/vdsp_cluster.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# RELEASE 1.8
# A drop-in replacement for releases 1.2 to 1.7 in every copy at the chip level:
# the chip sees the block's ports, pin shapes and order, outline, and its M8 and
# M9 straps, where the chip's grid meets them. make release-1.2 builds 1.2's final
# database from its release commit.
[frozen]
start = "$previous.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 1.8 mends the hand-over of the transform sequencer from one transform to the next, and keeps release 1.6's gated SRAM clocks and release 1.5's function in its RTL, on the spare-cell groups of release 1.4, so its placement and clock tree are new and are not kept; the chip meets only what is kept here"

[[goal]]
figure = "placed_cells"
max = 64800

[[goal]]
figure = "cell_area_um2"
max = 10200

[[goal]]
figure = "power_mw"
max = 49.0

[[goal]]
figure = "ir_drop_pct"
max = 1.0

[[goal]]
figure = "bench_fft_cycles"
min = 3116
max = 3116
