// ===========================================================================
// kkr_rst_sync.sv  Reset synchronizer, both edges
// ===========================================================================

module kkr_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both edges pass through the two flops, which have no clear, so every
  // flop and clock-gate enable in the domain sees the reset change at one edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst = test_mode ? !rst_n_in : !stage2;

endmodule
