# ---------------------------------------------------------------------------
# eco_patch.tcl  laypnr end checks of a patch on the routed base
# ---------------------------------------------------------------------------

# The SRAM's single view is read once for each corner.
check_run -allow STA-1140

# The FF view of the RVT XOR and XNOR cells has one timing group more than
# the SS view, which the slow-first link passes by.
check_run -allow STA-1122

check_run placement

# The patch leaves the changed nets without wires for the next step, and
# times nothing.
check_run -note {routed off {the changed nets are routed by the next step}}
check_run -note {setup off {timed once the changed nets are routed}}
check_run -note {hold off {timed once the changed nets are routed}}
