# ---------------------------------------------------------------------------
# kkr.toml  Sign-off configuration of the kkr block
# ---------------------------------------------------------------------------

# The IR-drop check's feed points under the chip's bumps come from make bumps,
# and the design file, which names the bench with the STATUS timing test,
# from make base-sources.
# The speed grade's file holds its modes, with the core period that the
# functional SDC reads, and its name and goals: signoff run signoff/kkr.toml
# -D grade=1g2 signs off the 1.2 GHz grade, and the default the 1.0 GHz one.
include = ["signoff/kkr.limits.toml", "signoff/kkr.bumps.toml", "signoff/kkr.common.toml",
           "signoff/kkr.grade_$grade.toml"]
design  = "build/base/design.json"

[vars]
grade = "1g0"

[files]
synth = "build/$grade/flow/synth/kkr.v"
def   = "build/$grade/flow/final.def"
gds   = "build/$grade/flow/final.gds"

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The bench's STATUS timing run must fail on the RTL whose STATUS.INTAKE
# lags the admission and the commitment by one cycle.
[[fault]]
patch = "tests/cases/status_lag.patch"
fails = "bench:run/test=status,seed=9"

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------

# Each grade's abstract, timing models and SDC views are committed under
# views/GRADE by make views-commit, and must equal the ones just built.
[[rebuilt]]
committed = "views/$grade/kkr.lef"
built     = "build/$grade/flow/views/kkr.lef"

[[rebuilt]]
committed = "views/$grade/kkr_func_SS.lib"
built     = "build/$grade/flow/views/kkr_func_SS.lib"

[[rebuilt]]
committed = "views/$grade/kkr_func_FF.lib"
built     = "build/$grade/flow/views/kkr_func_FF.lib"

[[rebuilt]]
committed = "views/$grade/kkr_shift_SS.lib"
built     = "build/$grade/flow/views/kkr_shift_SS.lib"

[[rebuilt]]
committed = "views/$grade/kkr_shift_FF.lib"
built     = "build/$grade/flow/views/kkr_shift_FF.lib"

[[rebuilt]]
committed = "views/$grade/kkr_func_SS.sdc"
built     = "build/$grade/flow/views/kkr_func_SS.sdc"

[[rebuilt]]
committed = "views/$grade/kkr_func_FF.sdc"
built     = "build/$grade/flow/views/kkr_func_FF.sdc"

[[rebuilt]]
committed = "views/$grade/kkr_shift_SS.sdc"
built     = "build/$grade/flow/views/kkr_shift_SS.sdc"

[[rebuilt]]
committed = "views/$grade/kkr_shift_FF.sdc"
built     = "build/$grade/flow/views/kkr_shift_FF.sdc"
