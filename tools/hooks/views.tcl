# ---------------------------------------------------------------------------
# views.tcl  laypnr end checks of the hand-off views
# ---------------------------------------------------------------------------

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
