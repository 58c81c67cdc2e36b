# ---------------------------------------------------------------------------
# views.tcl  laypnr end checks of the hand-off views
# ---------------------------------------------------------------------------

# laypnr writes the abstract and the timing models, each model in a run of
# one corner. openroad writes the parasitics and the SDC views: laypnr's
# extraction read 7.6% more wire capacitance than sign-off's, and its clock
# arrivals chose other reference registers for the port budgets.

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
