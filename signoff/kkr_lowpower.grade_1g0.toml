# ---------------------------------------------------------------------------
# kkr_lowpower.grade_1g0.toml  Low-power revision of the 1.0 GHz grade
# ---------------------------------------------------------------------------

# Its own name gives the revision its own rows of runs/signoff.csv, apart
# from the base's and the change's.
name = "kkr-lowpower"

[[mode]]
name = "func"
sdc  = ["constraints/kkr_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/kkr_shift.sdc"]

# At least 18% below the change's 64.63 mW of release 1.3
[[goal]]
figure = "power_mw"
max    = 53.0
