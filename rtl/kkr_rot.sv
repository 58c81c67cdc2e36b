// ===========================================================================
// kkr_rot.sv  Complex rotator with rounding and saturation
// ===========================================================================

module kkr_rot (
  input  logic               clk,
  input  logic signed [15:0] in_re_cos,
  input  logic signed [15:0] in_re_sin,
  input  logic signed [15:0] in_im_cos,
  input  logic signed [15:0] in_im_sin,
  input  logic signed [15:0] in_cos,
  input  logic signed [15:0] in_sin,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // =========================================================================
  // Stage 5: partial products
  // =========================================================================

  // Cosine and sine are split into a signed high byte and an unsigned low
  // byte, so each 16 x 16 product is finished by the sum in the next stage.
  // The data words come in two copies, one for each kind of product.
  logic signed [7:0] cos_high;
  logic signed [8:0] cos_low;
  logic signed [7:0] sin_high;
  logic signed [8:0] sin_low;

  assign cos_high = in_cos[15:8];
  assign cos_low  = {1'b0, in_cos[7:0]};
  assign sin_high = in_sin[15:8];
  assign sin_low  = {1'b0, in_sin[7:0]};

  logic signed [23:0] s5_re_cos_high;
  logic signed [23:0] s5_re_cos_low;
  logic signed [23:0] s5_im_sin_high;
  logic signed [23:0] s5_im_sin_low;
  logic signed [23:0] s5_re_sin_high;
  logic signed [23:0] s5_re_sin_low;
  logic signed [23:0] s5_im_cos_high;
  logic signed [23:0] s5_im_cos_low;

  always_ff @(posedge clk) begin
    s5_re_cos_high <= 24'(in_re_cos * cos_high);
    s5_re_cos_low  <= 24'(in_re_cos * cos_low);
    s5_im_sin_high <= 24'(in_im_sin * sin_high);
    s5_im_sin_low  <= 24'(in_im_sin * sin_low);
    s5_re_sin_high <= 24'(in_re_sin * sin_high);
    s5_re_sin_low  <= 24'(in_re_sin * sin_low);
    s5_im_cos_high <= 24'(in_im_cos * cos_high);
    s5_im_cos_low  <= 24'(in_im_cos * cos_low);
  end

  // =========================================================================
  // Stage 6: product sums with round-half-up offset
  // =========================================================================

  // Adding 2^13 rounds half up. A tie shows as zero low bits after the offset
  // and is turned into round-half-even by clearing the result LSB.
  logic signed [31:0] real_sum;
  logic signed [31:0] imag_sum;

  assign real_sum = (32'(s5_re_cos_high) <<< 8)
                  + 32'(s5_re_cos_low)
                  - (32'(s5_im_sin_high) <<< 8)
                  - 32'(s5_im_sin_low)
                  + 32'sd8192;
  assign imag_sum = (32'(s5_re_sin_high) <<< 8)
                  + 32'(s5_re_sin_low)
                  + (32'(s5_im_cos_high) <<< 8)
                  + 32'(s5_im_cos_low)
                  + 32'sd8192;

  logic signed [17:0] s6_real;
  logic               s6_real_tie;
  logic signed [17:0] s6_imag;
  logic               s6_imag_tie;

  always_ff @(posedge clk) begin
    s6_real     <= real_sum[31:14];
    s6_real_tie <= real_sum[13:0] == 14'd0;
    s6_imag     <= imag_sum[31:14];
    s6_imag_tie <= imag_sum[13:0] == 14'd0;
  end

  // =========================================================================
  // Stage 7: even rounding and saturation
  // =========================================================================

  assign out_re = sat16({s6_real[17:1], s6_real[0] & ~s6_real_tie});
  assign out_im = sat16({s6_imag[17:1], s6_imag[0] & ~s6_imag_tie});

endmodule
