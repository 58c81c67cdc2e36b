// ===========================================================================
// kkr_fmt.sv  Field stream formatter
// ===========================================================================

module kkr_fmt (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic [255:0] fb0_word,
  input  logic [255:0] fb1_word,

  output logic         fld_valid,
  output logic         fld_sof,
  output logic         fld_sol,
  output logic [63:0]  fld_data,
  output logic         ev_done
);

  logic        running;
  logic [10:0] pair;
  logic        pair_valid;
  logic        pair_sof;
  logic        pair_sol;
  logic        pair_last;
  logic [63:0] pair_data;
  logic        gclk;

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------

  kkr_icg u_icg (
    .clk         (clk),
    .enable      (rst | start | running | pair_valid | fld_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // -------------------------------------------------------------------------
  // Pair counter
  // -------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (rst) begin
      running <= 1'b0;
      pair    <= '0;
    end else if (start) begin
      running <= 1'b1;
      pair    <= '0;
    end else if (running) begin
      pair <= pair + 11'd1;
      if (pair == 11'd2047) begin
        running <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Transport stage
  // -------------------------------------------------------------------------

  // Word pair >> 2 sits in bank parity(pair >> 2). Its capture register holds
  // it for the four cycles in which its pairs are taken.
  logic [255:0] word;

  assign word = (^pair[10:2]) ? fb1_word : fb0_word;

  always_ff @(posedge gclk) begin
    if (rst || !running) begin
      pair_valid <= 1'b0;
      pair_sof   <= 1'b0;
      pair_sol   <= 1'b0;
      pair_last  <= 1'b0;
      pair_data  <= '0;
    end else begin
      pair_valid <= 1'b1;
      pair_sof   <= pair == 11'd0;
      pair_sol   <= pair[4:0] == 5'd0;
      pair_last  <= pair == 11'd2047;
      for (int part = 0; part < 4; part++) begin
        if (pair[1:0] == 2'(part)) begin
          pair_data <= word[64 * part +: 64];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output registers
  // -------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (rst) begin
      fld_valid <= 1'b0;
      fld_sof   <= 1'b0;
      fld_sol   <= 1'b0;
      fld_data  <= '0;
      ev_done   <= 1'b0;
    end else begin
      fld_valid <= pair_valid;
      fld_sof   <= pair_sof;
      fld_sol   <= pair_sol;
      fld_data  <= pair_data;
      ev_done   <= pair_last;
    end
  end

endmodule
