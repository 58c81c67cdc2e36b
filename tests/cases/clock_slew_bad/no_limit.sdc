# ---------------------------------------------------------------------------
# no_limit.sdc  Clocks alone, with no clock slew limit
# ---------------------------------------------------------------------------

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
