# ---------------------------------------------------------------------------
# activity.tcl  Pin activity of the power table's bad run
# ---------------------------------------------------------------------------

set "::so::activity(clkbuf_leaf_0_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_leaf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(u_bank_fa0.mem_addr\[0\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_bank_fa0.mem_addr\[0\]\$_DFF_P_.D)" {9.96002e+06 0.00498001}
set "::so::activity(u_fmt.u_icg.u_cell.CLK)" {2e+09 0.5}
set "::so::activity(u_fmt.u_icg.u_cell.GCLK)" {8.0006e+07 0.0200015}
set "::so::activity(u_mem_fa0.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_mem_fa1.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_mem_fb0.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_mem_fb1.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_mem_intake.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_mem_kernel.u_macro.clk)" {2e+09 0.5}
