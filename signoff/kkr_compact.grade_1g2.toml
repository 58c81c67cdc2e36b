# ---------------------------------------------------------------------------
# kkr_compact.grade_1g2.toml  Compact derivative of the 1.2 GHz grade
# ---------------------------------------------------------------------------

# Its own name gives the derivative its own rows of runs/signoff.csv, apart
# from the base's, the change's and the revision's.
name = "kkr-1g2-compact"

[[mode]]
name = "func"
sdc  = ["constraints/kkr_func.sdc"]
vars = { CLK_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc  = ["constraints/kkr_shift.sdc"]

# The locked period is only the longest one that a grade may have; this
# grade runs the core at 1.2 GHz.
[[goal]]
figure = "period_ns"
max    = 0.8334

# The power check's workload runs the core clock at the grade's period.
[power]
workload = "test=workload,case=cell,seed=1 +period_ns=0.8333"

# The revision's power goal of its grade
[[goal]]
figure = "power_mw"
max    = 59.0

# 80.0% of the base's die of 46,955 um2, for a chip with narrower channel
# columns (specification, Compact derivative)
[[goal]]
figure = "die_area_um2"
max    = 37564
