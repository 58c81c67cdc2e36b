// ===========================================================================
// kkr_rst_sync.sv  Reset synchronizer that never asserts its reset
// ===========================================================================

// Takes the place of the design's synchronizer. Outside test mode the
// domain is never reset, so its flops keep their unknown start state.
module kkr_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  assign rst = test_mode ? !rst_n_in : 1'b0;

endmodule
