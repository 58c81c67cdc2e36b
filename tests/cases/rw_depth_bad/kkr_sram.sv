// ===========================================================================
// kkr_sram.sv  Memory wrapper that writes four cycles late
// ===========================================================================

// Takes the place of the design's wrapper. Every write reaches the macro
// four cycles after its request, so the read-to-write depth grows by four
// and stays odd. Reads pass at once and never meet a delayed write, because
// reads fall on even and writes on odd cycles.
module kkr_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  localparam int DELAY = 4;

  logic         write_valid [DELAY] = '{default: 1'b0};
  logic [7:0]   write_addr [DELAY];
  logic [255:0] write_data [DELAY];

  always_ff @(posedge clk) begin
    write_valid[0] <= ce & we;
    write_addr[0]  <= addr;
    write_data[0]  <= wdata;
    for (int stage = 1; stage < DELAY; stage++) begin
      write_valid[stage] <= write_valid[stage - 1];
      write_addr[stage]  <= write_addr[stage - 1];
      write_data[stage]  <= write_data[stage - 1];
    end
  end

  logic delayed_write;
  assign delayed_write = write_valid[DELAY - 1];

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (delayed_write | (ce & ~we)),
    .we_in   (delayed_write),
    .addr_in (delayed_write ? write_addr[DELAY - 1] : addr),
    .wd_in   (write_data[DELAY - 1]),
    .rd_out  (rdata)
  );

endmodule
