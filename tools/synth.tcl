# ---------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of kkr at the slow corner
# ---------------------------------------------------------------------------

set out       $::env(SYNTH_OUT)
set top       $::env(SYNTH_TOP)
set sources   $::env(SYNTH_SOURCES)
set sdc       $::env(SYNTH_SDC)
set libraries $::env(SYNTH_LIBS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The macro library comes last, because the first one sets the units.
foreach library $libraries { read_liberty $library }

# Plain flops are limited to the QN types whose scan twins (SDFH) share their
# pins, so that layout can swap them. Clock gates come from the RTL alone.
set_dont_use {
    *x1p*_ASAP7*  *xp*_ASAP7*  DFFHQx4*  DFFL*  DFFASRHQN*  DHL*  DLL*
    SDF*  ICG*
}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# The sequencer's duplicated control registers (dup_*) would be joined as
# equal registers. Keeping every register also lets the checkers pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in the netlist's names for the cell count by unit.
set_keep_hierarchy -all -across

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

report_results            > $out/results.txt
report_estimate           > $out/estimate.txt
report_cell_usage         > $out/cell_usage.txt
report_self_check         > $out/self_check.txt
write_register_record       $out/registers.tsv
write_netlist -flat -paths  $out/$top.v
write_netlist               $out/$top.hier.v
