# ---------------------------------------------------------------------------
# eco.tcl  laypnr end checks of the routed ECO
# ---------------------------------------------------------------------------

# The SRAM's single view is read once for each corner.
check_run -allow STA-1140

# Checks that time both corners name none and take the first, the slow one.
check_run -allow STA-1556

# apb_paddr[1:0] select bytes of a word and load nothing. Their input delays
# name a reference pin once the tree exists, and laypnr then counts the two
# ports as untimed ends. Sign-off's constrained check judges the rest.
check_run -allow {STA-9764:check_setup: 2 unconstrained endpoint(s), first apb_paddr[0].}
check_run -note {timed off {apb_paddr[1:0] load nothing, judged by sign-off}}

# The kit's LEF has no antenna rules, so the antenna check finds nothing.
check_run -allow ANT-9700

# The FF view of the RVT XOR and XNOR cells has one timing group more than
# the SS view, which the slow-first link passes by.
check_run -allow STA-1122

# The kit's LEF gives density rules for a pad layer that no routing step
# lays. Density is left to the KLayout deck.
check_run -allow DRT-9890

# The port-skew mend moves a register's clock pin onto another routed tree
# net, whose extracted wires then lack the pin: the timer estimates that
# net until the ECO's own extraction after detailed routing.
check_run -allow STA-3192

check_run {routed route_violations antennas clocked setup hold limits}
