# RELEASE 1.5: ECO 2 ON THE 900 MHZ GRADE
# Unmapped bus offsets get ERROR. The patched RTL and bench are copies under
# build/grade-900/eco2 (make eco-sources), and the layout is release 1.4's final database
# with the change wired onto its spare cells in metal alone (make eco-final).
include = ["signoff/vdsp_cluster_900.limits.toml", "signoff/vdsp_cluster.design.toml"]
design = "build/grade-900/eco2/design.json"

[vars]
layout = "build/grade-900/eco2/layout/7_final"
release = "build/grade-900/layout/6_final"

[files]
synth = "build/grade-900/eco2/synth/vdsp_cluster.v"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# METAL-ONLY CHANGE
# The base layers, the clock tree and everything that the chip meets stay as
# release 1.4 of this grade has them; only metal changes.
[frozen]
start = "$release.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "ECO 2 rewires spare cells of release 1.4 in the metal layers alone"

[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[goal]]
figure = "placed_cells"
max = 67300

[[goal]]
figure = "cell_area_um2"
max = 10550

[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "ir_drop_pct"
max = 1.0

[[goal]]
figure = "bench_fft_cycles"
min = 3116
max = 3116
