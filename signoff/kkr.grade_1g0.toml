# ---------------------------------------------------------------------------
# kkr.grade_1g0.toml  Speed grade of 1.0 GHz (release 1.0), for kkr.toml
# ---------------------------------------------------------------------------

# The run keeps the level's name, kkr, and its rows of runs/signoff.csv.

[[mode]]
name = "func"
sdc  = ["constraints/kkr_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/kkr_shift.sdc"]
