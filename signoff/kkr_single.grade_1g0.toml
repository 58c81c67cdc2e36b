# ---------------------------------------------------------------------------
# kkr_single.grade_1g0.toml  Single-frame change on the 1.0 GHz grade
# ---------------------------------------------------------------------------

# Its own name gives the change its own rows of runs/signoff.csv, apart from
# the base's.
name = "kkr-single"

[[mode]]
name = "func"
sdc  = ["constraints/kkr_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/kkr_shift.sdc"]
