# ---------------------------------------------------------------------------
# tight_limit.sdc  Functional constraints with a clock slew limit no tree meets
# ---------------------------------------------------------------------------

source constraints/kkr_func.sdc

# 5 ps is below the output slew of every kit cell.
set_max_transition 5 -clock_path [all_clocks]
