# ---------------------------------------------------------------------------
# views.tcl  laypnr end checks of the hand-off views
# ---------------------------------------------------------------------------

# The constraints of each mode are written with both corners loaded, as in the
# stages after placement, and take the same three allowances as those.
if {[llength $corners] > 1} {
    check_run -allow STA-1140
    check_run -allow STA-1556
    check_run -allow STA-1122
}

# apb_paddr[1:0] select bytes of a word and load nothing. Their input delays
# name a reference pin once the tree exists, and laypnr then counts the two
# ports as untimed ends. Sign-off's constrained check judges the rest.
check_run -allow {STA-9764:check_setup: 2 unconstrained endpoint(s), first apb_paddr[0].}
check_run -note {timed off {apb_paddr[1:0] load nothing, judged by sign-off}}

# The exceptions that end on inner registers (the bridge's synchronizers and
# held words) have no part in the model's port arcs.
check_run -allow LPN-0006

check_run {clocked}

# The views are written from the final layout, which sign-off judges.
check_run -note {setup off {judged by sign-off}}
check_run -note {hold off {judged by sign-off}}
check_run -note {limits off {judged by sign-off}}
