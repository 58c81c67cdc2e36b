# ---------------------------------------------------------------------------
# kkr_func.sdc  Functional mode of kkr, times in ps and loads in fF
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The speed grade sets the core period in ps (CLK_PERIOD_PS: 1000 for the
# 1.0 GHz grade, 833.3 for the 1.2 GHz grade). Every session that reads this
# file sets it: make from GRADE, and the sign-off configuration from its
# modes' variables. There is no default, so that no grade is timed at
# another's period.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]} {
    error "kkr_func.sdc: CLK_PERIOD_PS is not set to a period in ps"
}
set core_period $::env(CLK_PERIOD_PS)
# Test, reset and scan ports take 30 percent of the core period.
set core_test_budget [expr {0.3 * $core_period}]

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The trees are built to this slew at the slow corner, and integration keeps it.
set_max_transition 50 -clock_path [all_clocks]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has one typical view only, so its arcs take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Functional mode runs with the reset synchronizers in circuit.
set_case_analysis 0 [get_ports test_mode]
# Functional mode runs with the scan multiplexers and clock-gate test pins off.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [get_ports fld_*]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out*}]

# ---------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs   [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Pixel stream
set_input_delay  {*}$core_clock -max  350 [get_ports pix_*]
set_input_delay  {*}$core_clock -min    0 [get_ports pix_*]

# Field stream
set_output_delay {*}$core_clock -max  450 [get_ports fld_*]
set_output_delay {*}$core_clock -min    0 [get_ports fld_*]

# APB and interrupt
set_input_delay  {*}$apb_clock  -max 2750 $apb_inputs
set_input_delay  {*}$apb_clock  -min    0 $apb_inputs
set_output_delay {*}$apb_clock  -max 2750 $apb_outputs
set_output_delay {*}$apb_clock  -min    0 $apb_outputs
set_output_delay {*}$apb_clock  -max 2750 [get_ports irq]
set_output_delay {*}$apb_clock  -min    0 [get_ports irq]

# Resets and test ports
set_input_delay  {*}$core_clock -max $core_test_budget [get_ports {rst_n test_mode scan_en}]
set_input_delay  {*}$core_clock -min    0 [get_ports {rst_n test_mode scan_en}]
set_input_delay  {*}$apb_clock  -max 1500 [get_ports presetn]
set_input_delay  {*}$apb_clock  -min    0 [get_ports presetn]
set_input_delay  {*}$core_clock -max $core_test_budget $core_scan_in
set_input_delay  {*}$core_clock -min    0 $core_scan_in
set_output_delay {*}$core_clock -max $core_test_budget $core_scan_out
set_output_delay {*}$core_clock -min    0 $core_scan_out
set_input_delay  {*}$apb_clock  -max 1500 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_clock  -min    0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock  -max 1500 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock  -min    0 [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# rst_n and presetn are asserted at any time and enter two-stage reset
# synchronizers, so their paths keep a bound of one core period past the
# port budget and no hold check.
set_max_delay [expr {$core_test_budget + $core_period}] -ignore_clock_latency -from [get_ports rst_n]
# The same bound past the budget of presetn.
set_max_delay [expr {1500 + $core_period}] -ignore_clock_latency -from [get_ports presetn]
# Hold at the first synchronizer stage has no meaning for an asynchronous edge.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ---------------------------------------------------------------------------
# APB bridge crossings
# ---------------------------------------------------------------------------

# Names are matched on the full path, which reads u_apb/u_sync_request in a
# netlist with hierarchy and u_apb.u_sync_request in a flat one.
proc cells_matching {args} {
    set found {}
    foreach pattern $args {
        set cells [get_cells -hierarchical -filter "full_name =~ $pattern" *]
        if {[llength $cells] == 0} { error "no cell matches $pattern" }
        lappend found {*}$cells
    }
    return $found
}

set core_synchronizers [cells_matching *u_sync_request*stage1*]
set apb_synchronizers  [cells_matching *u_sync_acknowledge*stage1* *u_sync_core_ready*stage1* *u_sync_irq*stage1*]
set held_request       [cells_matching *u_apb*held_*]
set captured_request   [cells_matching *u_apb*captured_*]
set held_response      [cells_matching *u_apb*response_*]

# The request enters a two-stage synchronizer in clk, and one core period
# bounds its wire so that the second stage settles in time.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to $core_synchronizers
# Acknowledge, core ready state and interrupt level enter synchronizers in pclk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $apb_synchronizers
# Address, write data and direction are held while the request is up and are
# captured in clk only after it has been synchronized, so one core period
# bounds their skew to the capture registers.
set_max_delay $core_period -ignore_clock_latency -from $held_request -to $captured_request
# Read data and error are held until the acknowledge has been synchronized.
set_max_delay $core_period -ignore_clock_latency -from $held_response -to [get_clocks pclk]

# A synchronizer's first stage has no hold relation to the other clock.
set_false_path -hold -from [get_clocks pclk] -to $core_synchronizers
# Likewise for the synchronizers in pclk.
set_false_path -hold -from [get_clocks clk] -to $apb_synchronizers
# Held request words change only while no request is up.
set_false_path -hold -from $held_request -to $captured_request
# Held responses change only while no acknowledge is up.
set_false_path -hold -from $held_response -to [get_clocks pclk]
