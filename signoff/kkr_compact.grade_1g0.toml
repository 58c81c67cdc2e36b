# ---------------------------------------------------------------------------
# kkr_compact.grade_1g0.toml  Compact derivative of the 1.0 GHz grade
# ---------------------------------------------------------------------------

# Its own name gives the derivative its own rows of runs/signoff.csv, apart
# from the base's, the change's and the revision's.
name = "kkr-compact"

[[mode]]
name = "func"
sdc  = ["constraints/kkr_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/kkr_shift.sdc"]

# The revision's power goal of its grade
[[goal]]
figure = "power_mw"
max    = 53.0

# 80.0% of the base's die of 46,955 um2, for a chip with narrower channel
# columns (specification, Compact derivative)
[[goal]]
figure = "die_area_um2"
max    = 37564
