# ---------------------------------------------------------------------------
# kkr_lowpower.toml  Sign-off of the low-power revision
# ---------------------------------------------------------------------------

# The revision gates the macros' clocks and the frame and intake bank ports
# in a new RTL, single-frame capture included, laid out from synthesis on in
# the base's floorplan. Its grade file gives its name, its modes and its
# power goal: signoff run signoff/kkr_lowpower.toml -D grade=1g2 signs off
# the 1.2 GHz grade.
include = ["signoff/kkr.limits.toml", "signoff/kkr.bumps.toml", "signoff/kkr.common.toml",
           "signoff/kkr_lowpower.grade_$grade.toml"]
design  = "build/lowpower/design.json"

[vars]
grade = "1g0"

# The netlist synthesized from the patched RTL, and the revision's layout
[files]
synth = "build/$grade/lowpower/synth/kkr.v"
def   = "build/$grade/lowpower/final.def"
gds   = "build/$grade/lowpower/final.gds"

# ---------------------------------------------------------------------------
# Base layout
# ---------------------------------------------------------------------------

[frozen]
start  = "build/$grade/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "The revision is a drop-in for the base of its grade: a chip places it in the base's site with the base's abstract, so its ports, pin shapes, pin order and outline are the base's; its cells and wiring are its own layout's."

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The bench's STATUS timing run must fail on the revision's RTL copy with
# STATUS.INTAKE one cycle behind the admission and the commitment.
[[fault]]
name  = "status_lag"
build = "patch -p1 -d build/lowpower -i ../../tests/cases/status_lag.patch"
fails = "bench:run/test=status,seed=9"

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------

# The revision's abstract, models and SDC views, committed under
# views/lowpower/GRADE by make views-commit CONFIG=kkr_lowpower
[[rebuilt]]
committed = "views/lowpower/$grade/kkr.lef"
built     = "build/$grade/lowpower/views/kkr.lef"

[[rebuilt]]
committed = "views/lowpower/$grade/kkr_func_SS.lib"
built     = "build/$grade/lowpower/views/kkr_func_SS.lib"

[[rebuilt]]
committed = "views/lowpower/$grade/kkr_func_FF.lib"
built     = "build/$grade/lowpower/views/kkr_func_FF.lib"

[[rebuilt]]
committed = "views/lowpower/$grade/kkr_shift_SS.lib"
built     = "build/$grade/lowpower/views/kkr_shift_SS.lib"

[[rebuilt]]
committed = "views/lowpower/$grade/kkr_shift_FF.lib"
built     = "build/$grade/lowpower/views/kkr_shift_FF.lib"

[[rebuilt]]
committed = "views/lowpower/$grade/kkr_func_SS.sdc"
built     = "build/$grade/lowpower/views/kkr_func_SS.sdc"

[[rebuilt]]
committed = "views/lowpower/$grade/kkr_func_FF.sdc"
built     = "build/$grade/lowpower/views/kkr_func_FF.sdc"

[[rebuilt]]
committed = "views/lowpower/$grade/kkr_shift_SS.sdc"
built     = "build/$grade/lowpower/views/kkr_shift_SS.sdc"

[[rebuilt]]
committed = "views/lowpower/$grade/kkr_shift_FF.sdc"
built     = "build/$grade/lowpower/views/kkr_shift_FF.sdc"
