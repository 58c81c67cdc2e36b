// ===========================================================================
// kkr_rot.sv  Complex rotator with rounding and saturation
// ===========================================================================

module kkr_rot (
  input  logic               clk,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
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
  // Stage 5: products
  // =========================================================================

  // Every product fits in 31 bits because |cos| and |sin| never exceed 2^14.
  logic signed [30:0] s5_re_cos;
  logic signed [30:0] s5_im_sin;
  logic signed [30:0] s5_re_sin;
  logic signed [30:0] s5_im_cos;

  always_ff @(posedge clk) begin
    s5_re_cos <= 31'(in_re * in_cos);
    s5_im_sin <= 31'(in_im * in_sin);
    s5_re_sin <= 31'(in_re * in_sin);
    s5_im_cos <= 31'(in_im * in_cos);
  end

  // =========================================================================
  // Stage 6: sums with round-half-up offset
  // =========================================================================

  // Adding 2^13 rounds half up. A tie shows as zero low bits after the offset
  // and is turned into round-half-even by clearing the result LSB.
  logic signed [31:0] real_sum;
  logic signed [31:0] imag_sum;

  assign real_sum = 32'(s5_re_cos) - 32'(s5_im_sin) + 32'sd8192;
  assign imag_sum = 32'(s5_re_sin) + 32'(s5_im_cos) + 32'sd8192;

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
