// ===========================================================================
// kkr_rot.sv  Complex rotator with rounding and saturation
// ===========================================================================

module kkr_rot (
  input  logic               clk,
  input  logic signed [15:0] in_re_cos,
  input  logic signed [15:0] in_re_sin,
  input  logic signed [15:0] in_im_cos,
  input  logic signed [15:0] in_im_sin,
  input  logic signed [15:0] in_cos_re,
  input  logic signed [15:0] in_cos_im,
  input  logic signed [15:0] in_sin_re,
  input  logic signed [15:0] in_sin_im,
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
  // Every product has its own copy of both factors.
  logic signed [7:0] cos_re_high;
  logic signed [8:0] cos_re_low;
  logic signed [7:0] cos_im_high;
  logic signed [8:0] cos_im_low;
  logic signed [7:0] sin_re_high;
  logic signed [8:0] sin_re_low;
  logic signed [7:0] sin_im_high;
  logic signed [8:0] sin_im_low;

  assign cos_re_high = in_cos_re[15:8];
  assign cos_re_low  = {1'b0, in_cos_re[7:0]};
  assign cos_im_high = in_cos_im[15:8];
  assign cos_im_low  = {1'b0, in_cos_im[7:0]};
  assign sin_re_high = in_sin_re[15:8];
  assign sin_re_low  = {1'b0, in_sin_re[7:0]};
  assign sin_im_high = in_sin_im[15:8];
  assign sin_im_low  = {1'b0, in_sin_im[7:0]};

  logic signed [23:0] s5_re_cos_high;
  logic signed [23:0] s5_re_cos_low;
  logic signed [23:0] s5_im_sin_high;
  logic signed [23:0] s5_im_sin_low;
  logic signed [23:0] s5_re_sin_high;
  logic signed [23:0] s5_re_sin_low;
  logic signed [23:0] s5_im_cos_high;
  logic signed [23:0] s5_im_cos_low;

  always_ff @(posedge clk) begin
    s5_re_cos_high <= 24'(in_re_cos * cos_re_high);
    s5_re_cos_low  <= 24'(in_re_cos * cos_re_low);
    s5_im_sin_high <= 24'(in_im_sin * sin_im_high);
    s5_im_sin_low  <= 24'(in_im_sin * sin_im_low);
    s5_re_sin_high <= 24'(in_re_sin * sin_re_high);
    s5_re_sin_low  <= 24'(in_re_sin * sin_re_low);
    s5_im_cos_high <= 24'(in_im_cos * cos_im_high);
    s5_im_cos_low  <= 24'(in_im_cos * cos_im_low);
  end

  // =========================================================================
  // Stage 6: product sums in carry-save form
  // =========================================================================

  typedef struct packed {
    logic [31:0] sum;
    logic [31:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    compress.sum   = a ^ b ^ c;
    compress.carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // The subtracted products enter inverted, and their two ones join the
  // round-half-up offset 2^13.
  logic [31:0] real_row [4];
  logic [31:0] imag_row [4];

  assign real_row[0] = 32'(s5_re_cos_high) << 8;
  assign real_row[1] = 32'(s5_re_cos_low);
  assign real_row[2] = ~(32'(s5_im_sin_high) << 8);
  assign real_row[3] = ~32'(s5_im_sin_low);
  assign imag_row[0] = 32'(s5_re_sin_high) << 8;
  assign imag_row[1] = 32'(s5_re_sin_low);
  assign imag_row[2] = 32'(s5_im_cos_high) << 8;
  assign imag_row[3] = 32'(s5_im_cos_low);

  carry_save_t real_first;
  carry_save_t real_second;
  carry_save_t real_words;
  carry_save_t imag_first;
  carry_save_t imag_second;
  carry_save_t imag_words;

  assign real_first  = compress(real_row[0], real_row[1], real_row[2]);
  assign real_second = compress(real_first.sum, real_first.carry, real_row[3]);
  assign real_words  = compress(real_second.sum, real_second.carry, 32'd8194);
  assign imag_first  = compress(imag_row[0], imag_row[1], imag_row[2]);
  assign imag_second = compress(imag_first.sum, imag_first.carry, imag_row[3]);
  assign imag_words  = compress(imag_second.sum, imag_second.carry, 32'd8192);

  // Bits below the result are added here, which gives the carry into the
  // result and the tie (zero low bits after the offset).
  logic [14:0] real_low;
  logic [14:0] imag_low;

  assign real_low = 15'(real_words.sum[13:0]) + 15'(real_words.carry[13:0]);
  assign imag_low = 15'(imag_words.sum[13:0]) + 15'(imag_words.carry[13:0]);

  logic [17:0] s6_real_sum;
  logic [17:0] s6_real_carry;
  logic        s6_real_low_carry;
  logic        s6_real_tie;
  logic [17:0] s6_imag_sum;
  logic [17:0] s6_imag_carry;
  logic        s6_imag_low_carry;
  logic        s6_imag_tie;

  always_ff @(posedge clk) begin
    s6_real_sum       <= real_words.sum[31:14];
    s6_real_carry     <= real_words.carry[31:14];
    s6_real_low_carry <= real_low[14];
    s6_real_tie       <= real_low[13:0] == 14'd0;
    s6_imag_sum       <= imag_words.sum[31:14];
    s6_imag_carry     <= imag_words.carry[31:14];
    s6_imag_low_carry <= imag_low[14];
    s6_imag_tie       <= imag_low[13:0] == 14'd0;
  end

  // =========================================================================
  // Stage 7: final add, even rounding and saturation
  // =========================================================================

  // Adding 2^13 rounded half up. A tie is turned into round-half-even by
  // clearing the result LSB.
  logic signed [17:0] real_result;
  logic signed [17:0] imag_result;

  assign real_result = s6_real_sum + s6_real_carry + 18'(s6_real_low_carry);
  assign imag_result = s6_imag_sum + s6_imag_carry + 18'(s6_imag_low_carry);

  assign out_re = sat16({real_result[17:1], real_result[0] & ~s6_real_tie});
  assign out_im = sat16({imag_result[17:1], imag_result[0] & ~s6_imag_tie});

endmodule
