# ---------------------------------------------------------------------------
# kkr_single.toml  Sign-off of the single-frame change
# ---------------------------------------------------------------------------

# The change adds the SINGLE bit of CTRL in a new RTL, laid out from synthesis
# on in the base's floorplan. Its grade file gives its name and its modes:
# signoff run signoff/kkr_single.toml -D grade=1g2 signs off the 1.2 GHz
# grade.
include = ["signoff/kkr.limits.toml", "signoff/kkr.bumps.toml", "signoff/kkr.common.toml",
           "signoff/kkr_single.grade_$grade.toml"]
design  = "build/single/design.json"

[vars]
grade = "1g0"

# The netlist synthesized from the patched RTL, and the change's layout
[files]
synth = "build/$grade/single/synth/kkr.v"
def   = "build/$grade/single/final.def"
gds   = "build/$grade/single/final.gds"

# ---------------------------------------------------------------------------
# Base layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/$grade/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "The change is a drop-in for the base of its grade: a chip places it in the base's site with the base's abstract, so its ports, pin shapes, pin order and outline are the base's; its cells and wiring are its own layout's."

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The bench's STATUS timing run must fail on the change's RTL copy with
# STATUS.INTAKE one cycle behind the admission and the commitment.
[[fault]]
name  = "status_lag"
build = "patch -p1 -d build/single -i ../../tests/cases/status_lag.patch"
fails = "bench:run/test=status,seed=9"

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
