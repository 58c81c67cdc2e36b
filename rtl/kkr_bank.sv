// ===========================================================================
// kkr_bank.sv  Bank port beside one memory macro
// ===========================================================================

module kkr_bank #(
  parameter bit GATED = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [7:0]   req_addr,
  input  logic [255:0] req_wdata,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [255:0] mem_wdata,
  input  logic [255:0] mem_rdata,

  output logic [255:0] rdata
);

  logic read_pending;
  logic request_clk;
  logic capture_clk;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  if (GATED) begin : g_gated
    kkr_icg u_icg_request (
      .clk         (clk),
      .enable      (rst | req_valid | mem_ce | read_pending),
      .test_enable (scan_en),
      .gclk        (request_clk)
    );

    kkr_icg u_icg_capture (
      .clk         (clk),
      .enable      (rst | read_pending),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );
  end else begin : g_free
    assign request_clk = clk;
    assign capture_clk = clk;
  end

  // -------------------------------------------------------------------------
  // Address stage
  // -------------------------------------------------------------------------

  always_ff @(posedge request_clk) begin
    if (rst) begin
      mem_ce       <= 1'b0;
      mem_we       <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      mem_ce       <= req_valid;
      mem_we       <= req_valid & req_write;
      read_pending <= mem_ce & ~mem_we;
    end
  end

  always_ff @(posedge request_clk) begin
    mem_addr  <= req_addr;
    mem_wdata <= req_wdata;
  end

  // -------------------------------------------------------------------------
  // Read capture
  // -------------------------------------------------------------------------

  // The macro's read data is valid only in the cycle after a read, and a
  // write or an idle edge changes it, so the word is held from the read
  // until the next read. The gated port's capture clock already runs only
  // after a read.
  always_ff @(posedge capture_clk) begin
    if (GATED || read_pending) begin
      rdata <= mem_rdata;
    end
  end

endmodule
