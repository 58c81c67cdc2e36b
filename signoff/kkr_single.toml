# ---------------------------------------------------------------------------
# kkr_single.toml  Sign-off of single-frame capture, a metal-only change
# ---------------------------------------------------------------------------

# The change is made on each grade's routed base layout of release 1.2 with
# spare cells and new wiring alone. Its grade file gives its name, its modes
# and the bound on rerouted nets: signoff run signoff/kkr_single.toml
# -D grade=1g2 signs off the 1.2 GHz grade.
include = ["signoff/kkr.limits.toml", "signoff/kkr.bumps.toml", "signoff/kkr.common.toml",
           "signoff/kkr_single.grade_$grade.toml"]
design  = "build/single/design.json"

[vars]
grade = "1g0"

# The netlist synthesized from the patched RTL, and the patched layout
[files]
synth = "build/$grade/single/synth/kkr.v"
def   = "build/$grade/single/final.def"
gds   = "build/$grade/single/final.gds"

# ---------------------------------------------------------------------------
# Base layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/$grade/flow/final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "Single-frame capture is wired on M2 to M4 with the vias up to V3, on spare cells that release 1.2 placed; every cell, fill cell and clock tree pin stays where the base has it."

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------

# The changed layout's abstract, models and SDC views, committed under
# views/single/GRADE by make views-commit CONFIG=kkr_single
[[rebuilt]]
committed = "views/single/$grade/kkr.lef"
built     = "build/$grade/single/views/kkr.lef"

[[rebuilt]]
committed = "views/single/$grade/kkr_func_SS.lib"
built     = "build/$grade/single/views/kkr_func_SS.lib"

[[rebuilt]]
committed = "views/single/$grade/kkr_func_FF.lib"
built     = "build/$grade/single/views/kkr_func_FF.lib"

[[rebuilt]]
committed = "views/single/$grade/kkr_shift_SS.lib"
built     = "build/$grade/single/views/kkr_shift_SS.lib"

[[rebuilt]]
committed = "views/single/$grade/kkr_shift_FF.lib"
built     = "build/$grade/single/views/kkr_shift_FF.lib"

[[rebuilt]]
committed = "views/single/$grade/kkr_func_SS.sdc"
built     = "build/$grade/single/views/kkr_func_SS.sdc"

[[rebuilt]]
committed = "views/single/$grade/kkr_func_FF.sdc"
built     = "build/$grade/single/views/kkr_func_FF.sdc"

[[rebuilt]]
committed = "views/single/$grade/kkr_shift_SS.sdc"
built     = "build/$grade/single/views/kkr_shift_SS.sdc"

[[rebuilt]]
committed = "views/single/$grade/kkr_shift_FF.sdc"
built     = "build/$grade/single/views/kkr_shift_FF.sdc"
