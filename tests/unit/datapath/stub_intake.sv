// ===========================================================================
// stub_intake.sv  Intake stand-in: writes a numbered frame
// ===========================================================================

module kkr_intake #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic         pix_sol,
  input  logic [11:0]  pix_data,
  input  logic         ctrl_enable,
  input  logic [11:0]  dark,
  input  logic         bg_we,
  input  logic [5:0]   bg_index,
  input  logic [15:0]  bg_wdata,
  output logic [15:0]  bg_rdata,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [255:0] mem_wdata,
  output logic         commit,
  output logic         intake_open,
  output logic         ev_dropped,
  output logic         ev_error
);

  // The first pixel carries the frame number in pix_data[3:0]. Sample n of
  // the frame gets the value {frame, n}. Words are written in the last
  // cycles that the schedule allows, the final one presented in cycle 4,108.
  localparam int FIRST_WRITE = 4108 - 255;

  logic        counting;
  logic [12:0] count;
  logic [3:0]  frame;

  function automatic logic [255:0] intake_word(input logic [3:0] number, input int address);
    logic [255:0] word;
    int           row;
    int           quarter;
    int           column;
    row     = address / 4;
    quarter = address % 4;
    for (int slot = 0; slot < 16; slot++) begin
      column = (slot < 8) ? 8 * quarter + slot : 8 * quarter + 32 + slot - 8;
      word[16 * slot +: 16] = {number, 12'(64 * row + column)};
    end
    return word;
  endfunction

  assign bg_rdata    = '0;
  assign intake_open = counting && count <= 13'd4096;
  assign ev_dropped  = 1'b0;
  assign ev_error    = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      count    <= '0;
      commit   <= 1'b0;
      mem_we   <= 1'b0;
    end else begin
      commit <= 1'b0;
      mem_we <= 1'b0;
      if (pix_valid && pix_sof) begin
        counting <= 1'b1;
        count    <= 13'd1;
        frame    <= pix_data[3:0];
      end else if (counting) begin
        count <= count + 13'd1;
        if (count == 13'd4096) begin
          commit <= 1'b1;
        end
        if (count == 13'd4108) begin
          counting <= 1'b0;
        end
        if (count >= 13'(FIRST_WRITE - 1) && count < 13'(FIRST_WRITE + 255)) begin
          mem_we    <= 1'b1;
          mem_addr  <= 8'(count - 13'(FIRST_WRITE - 1));
          mem_wdata <= intake_word(frame, int'(count - 13'(FIRST_WRITE - 1)));
        end
      end
    end
  end

endmodule
