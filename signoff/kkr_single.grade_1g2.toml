# ---------------------------------------------------------------------------
# kkr_single.grade_1g2.toml  Single-frame change on the 1.2 GHz grade
# ---------------------------------------------------------------------------

# Its own name gives the change its own rows of runs/signoff.csv, apart from
# the base's.
name = "kkr-1g2-single"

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
