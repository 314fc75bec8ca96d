include = ["signoff/vdsp_cluster_900.limits.toml", "signoff/vdsp_cluster.design.toml"]
design = "design_900.json"

[vars]
layout = "build/grade-900/layout/6_final"
previous = "build/release-1.2/build/layout/6_final"

[files]
synth = "build/grade-900/synth/vdsp_cluster.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
# The functional constraints are the product's, timed at the grade's periods.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# RELEASE 1.8
# The 900 MHz grade goes into the chip in place of releases 1.2 to 1.7, in any copy,
# so the chip must see the same ports, pin shapes and order, outline, and M8 and M9
# straps.
# make release-1.2 builds 1.2's final database from its release commit.
[frozen]
start = "$previous.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the 900 MHz grade of release 1.8 is a new implementation at a shorter core period, with release 1.6's gated SRAM clocks and a mended transform sequencer, and holds release 1.5's function in its RTL, on the spare-cell groups of release 1.4, so its placement and clock tree are new and are not kept; the chip meets only what is kept here"

[[goal]]
figure = "placed_cells"
max = 65500

[[goal]]
figure = "cell_area_um2"
max = 10280

[[goal]]
figure = "power_mw"
max = 55.0

[[goal]]
figure = "bench_fft_cycles"
min = 3116
max = 3116

[[goal]]
figure = "ir_drop_pct"
max = 1.0
