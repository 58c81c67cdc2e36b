# ---------------------------------------------------------------------------
# kkr_compact.toml  Sign-off of the compact derivative
# ---------------------------------------------------------------------------

# The derivative lays out the low-power revision's synthesized netlist of its
# grade again, from the floorplan on, in a die of the base's height and 80%
# of its area (specification, Compact derivative). Its grade file gives its
# name, its modes and its goals: signoff run signoff/kkr_compact.toml -D
# grade=1g2 signs off the 1.2 GHz grade. Its IR-drop feed points come from
# the bump array laid on its own die (make bumps CONFIG=kkr_compact).
include = ["signoff/kkr.limits.toml", "signoff/kkr_compact.bumps.toml", "signoff/kkr.common.toml",
           "signoff/kkr_compact.grade_$grade.toml"]
design  = "build/lowpower/design.json"

[vars]
grade = "1g0"

# The revision's netlist, and the derivative's layout
[files]
synth = "build/$grade/lowpower/synth/kkr.v"
def   = "build/$grade/compact/final.def"
gds   = "build/$grade/compact/final.gds"

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------

[frozen]
start  = "build/$grade/lowpower/final.def"
keep   = ["ports", "pin_order"]
reason = "The derivative is the revision of its grade in a narrower die: a chip's channel routing keeps the order of the pins along each edge, so its ports and the order of its pins on each edge are the revision's; the pin positions, the outline, the cells and the wiring are its own layout's."

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The bench's STATUS timing run must fail on the revision's RTL copy, which
# the derivative's netlist comes from, with STATUS.INTAKE one cycle behind
# the admission and the commitment.
[[fault]]
name  = "status_lag"
build = "patch -p1 -d build/lowpower -i ../../tests/cases/status_lag.patch"
fails = "bench:run/test=status,seed=9"

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------

# The derivative's abstract, models and SDC views, committed under
# views/compact/GRADE by make views-commit CONFIG=kkr_compact
[[rebuilt]]
committed = "views/compact/$grade/kkr.lef"
built     = "build/$grade/compact/views/kkr.lef"

[[rebuilt]]
committed = "views/compact/$grade/kkr_func_SS.lib"
built     = "build/$grade/compact/views/kkr_func_SS.lib"

[[rebuilt]]
committed = "views/compact/$grade/kkr_func_FF.lib"
built     = "build/$grade/compact/views/kkr_func_FF.lib"

[[rebuilt]]
committed = "views/compact/$grade/kkr_shift_SS.lib"
built     = "build/$grade/compact/views/kkr_shift_SS.lib"

[[rebuilt]]
committed = "views/compact/$grade/kkr_shift_FF.lib"
built     = "build/$grade/compact/views/kkr_shift_FF.lib"

[[rebuilt]]
committed = "views/compact/$grade/kkr_func_SS.sdc"
built     = "build/$grade/compact/views/kkr_func_SS.sdc"

[[rebuilt]]
committed = "views/compact/$grade/kkr_func_FF.sdc"
built     = "build/$grade/compact/views/kkr_func_FF.sdc"

[[rebuilt]]
committed = "views/compact/$grade/kkr_shift_SS.sdc"
built     = "build/$grade/compact/views/kkr_shift_SS.sdc"

[[rebuilt]]
committed = "views/compact/$grade/kkr_shift_FF.sdc"
built     = "build/$grade/compact/views/kkr_shift_FF.sdc"
