# ---------------------------------------------------------------------------
# route_changed.tcl  laypnr end checks of changed-net routing
# ---------------------------------------------------------------------------

# The run loads no timing, so global routing weighs no net by slack.
check_run -allow GRT-0300

# The kit's LEF gives density rules for a pad layer that no routing step
# lays. Density is left to the KLayout deck.
check_run -allow DRT-9890

check_run {routed route_violations}
