// ===========================================================================
// kkr_cexp.sv  Field rebuild and cosine/sine of one input
// ===========================================================================

module kkr_cexp (
  input  logic               clk,
  input  logic               in_kernel,
  input  logic               in_rebuild,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic        [5:0]  in_twiddle,
  input  logic        [14:0] in_kangle,
  input  logic               in_level_round,
  output logic signed [15:0] out_re_cos,
  output logic signed [15:0] out_re_sin,
  output logic signed [15:0] out_im_cos,
  output logic signed [15:0] out_im_sin,
  output logic signed [15:0] out_cos_re,
  output logic signed [15:0] out_cos_im,
  output logic signed [15:0] out_sin_re,
  output logic signed [15:0] out_sin_im
);

  typedef struct packed {
    logic [31:0] sum;
    logic [31:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    compress.sum   = a ^ b ^ c;
    compress.carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Kogge-Stone adder
  function automatic logic [31:0] prefix_sum(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_word;
    logic [31:0] propagate_word;
    generate_word  = a & b;
    propagate_word = a | b;
    for (int span = 1; span < 32; span = span * 2) begin
      generate_word  = generate_word | (propagate_word & (generate_word << span));
      propagate_word = propagate_word & (propagate_word << span);
    end
    return a ^ b ^ (generate_word << 1);
  endfunction

  // =========================================================================
  // Stage 1: level product and sum
  // =========================================================================

  // The sample arrives with its gain applied.
  logic [14:0] kernel_angle;

  assign kernel_angle = in_kernel ? in_kangle : 15'd0;

  // The level term is rhe(re * 47274, 15). Its seven rows and one constant
  // are reduced to a sum and a carry word and added. The row -(re << 11) is
  // taken as (~re << 11) + 2^11, and the constant 0x47ff holds that 2^11 and
  // the rounding offset 16383.
  logic [31:0] level_wide;
  logic [31:0] level_row [7];
  carry_save_t level_first;
  carry_save_t level_second;
  carry_save_t level_third;
  carry_save_t level_fourth;
  carry_save_t level_fifth;
  carry_save_t level_words;

  assign level_wide   = {{16{in_re[15]}}, in_re};
  assign level_row[0] = level_wide << 15;
  assign level_row[1] = level_wide << 14;
  assign level_row[2] = ~level_wide << 11;
  assign level_row[3] = level_wide << 7;
  assign level_row[4] = level_wide << 5;
  assign level_row[5] = level_wide << 3;
  assign level_row[6] = level_wide << 1;

  assign level_first  = compress(level_row[0], level_row[1], level_row[2]);
  assign level_second = compress(level_row[3], level_row[4], level_row[5]);
  assign level_third  = compress(level_first.sum, level_first.carry, level_second.sum);
  assign level_fourth = compress(level_second.carry, level_row[6], 32'h47ff);
  assign level_fifth  = compress(level_third.sum, level_third.carry, level_fourth.sum);
  assign level_words  = compress(level_fifth.sum, level_fifth.carry, level_fourth.carry);

  // The rounding carry comes with the sample and takes bit 0 of the carry
  // word, which is always free.
  logic [31:0] level_sum;

  assign level_sum = prefix_sum(level_words.sum, {level_words.carry[31:1], in_level_round});

  logic signed [15:0] s1_re;
  logic signed [15:0] s1_im;
  logic        [5:0]  s1_twiddle;
  logic        [14:0] s1_kernel_angle;
  logic               s1_rebuild;
  logic signed [16:0] s1_level;

  always_ff @(posedge clk) begin
    s1_re           <= in_re;
    s1_im           <= in_im;
    s1_twiddle      <= in_twiddle;
    s1_kernel_angle <= kernel_angle;
    s1_rebuild      <= in_rebuild;
    s1_level        <= level_sum[31:15];
  end

  // =========================================================================
  // Stage 2: angle sum
  // =========================================================================

  // The phase term rhe(im * 41722, 13) joins the twiddle and kernel angle at
  // bit 13 of one sum. A rounding tie needs im[11:0] = 0x800, and the bit
  // above the tie is then im[12], so the rounding carry is known from im.
  logic signed [15:0] phase;
  logic signed [28:0] phase_wide;
  logic               phase_carry;
  logic        [28:0] phase_sum;

  assign phase       = s1_rebuild ? s1_im : 16'sd0;
  assign phase_wide  = {{13{phase[15]}}, phase};
  assign phase_carry = phase[12:0] != 13'h0800;
  assign phase_sum   = {s1_twiddle, 23'd0}
                     + {s1_kernel_angle, 14'd0}
                     + (phase_wide <<< 15)
                     + (phase_wide <<< 13)
                     + (phase_wide <<< 9)
                     + (phase_wide <<< 8)
                     - (phase_wide <<< 3)
                     + (phase_wide <<< 1)
                     + 29'd4095
                     + 29'(phase_carry);

  // The fraction is registered once for each table's product, which halves
  // the fanout of its bits.
  logic signed [15:0] s2_re;
  logic signed [15:0] s2_im;
  logic        [15:0] s2_angle;
  logic        [6:0]  s2_cosine_fraction;
  logic signed [16:0] s2_level;
  logic               s2_rebuild;

  always_ff @(posedge clk) begin
    s2_re              <= s1_re;
    s2_im              <= s1_im;
    s2_angle           <= phase_sum[28:13];
    s2_cosine_fraction <= phase_sum[19:13];
    s2_level           <= s1_level;
    s2_rebuild         <= s1_rebuild;
  end

  // =========================================================================
  // Stage 3: table reads and interpolation products
  // =========================================================================

  // The cosine table runs backwards from T[128] and its interpolation term is
  // subtracted, which avoids forming 16384 - r. Rounding the subtracted term
  // to even must then look at the parity of step - term, not of the term.
  logic [6:0]  index;
  logic [6:0]  fraction;
  logic [6:0]  cosine_fraction;
  logic [13:0] sine_base;
  logic [7:0]  sine_step;
  logic [14:0] cosine_base;
  logic [7:0]  cosine_step;
  logic [14:0] sine_product;
  logic [14:0] cosine_product;

  assign index           = s2_angle[13:7];
  assign fraction        = s2_angle[6:0];
  assign cosine_fraction = s2_cosine_fraction;

  kkr_sine_rom u_sine_rom (
    .index (index),
    .base  (sine_base),
    .step  (sine_step)
  );

  kkr_cosine_rom u_cosine_rom (
    .index (index),
    .base  (cosine_base),
    .step  (cosine_step)
  );

  assign sine_product   = sine_step * fraction;
  assign cosine_product = cosine_step * cosine_fraction;

  logic signed [5:0] exponent;
  logic        [5:0] exp_index;
  logic        [4:0] exp_fraction;
  logic        [14:0] exp_base;
  logic        [8:0]  exp_step;
  logic        [13:0] exp_product;
  logic signed [6:0]  shift_wide;
  logic        [4:0]  shift;

  assign exponent     = s2_level[16:11];
  assign exp_index    = s2_level[10:5];
  assign exp_fraction = s2_level[4:0];

  kkr_exp2_rom u_exp2_rom (
    .index (exp_index),
    .base  (exp_base),
    .step  (exp_step)
  );

  assign exp_product = exp_step * exp_fraction;
  assign shift_wide  = 7'sd3 - exponent;
  assign shift       = (shift_wide > 7'sd16) ? 5'd16 : shift_wide[4:0];

  logic signed [15:0] s3_re;
  logic signed [15:0] s3_im;
  logic               s3_rebuild;
  logic        [1:0]  s3_quadrant;
  logic        [13:0] s3_sine_base;
  logic        [7:0]  s3_sine_interp;
  logic               s3_sine_round;
  logic        [14:0] s3_cosine_base;
  logic        [7:0]  s3_cosine_interp;
  logic               s3_cosine_round;
  logic        [14:0] s3_exp_base;
  logic        [8:0]  s3_exp_interp;
  logic               s3_exp_round;
  logic               s3_overflow;
  logic        [4:0]  s3_shift;

  always_ff @(posedge clk) begin
    s3_re            <= s2_re;
    s3_im            <= s2_im;
    s3_rebuild       <= s2_rebuild;
    s3_quadrant      <= s2_angle[15:14];
    s3_sine_base     <= sine_base;
    s3_sine_interp   <= sine_product[14:7];
    s3_sine_round    <= sine_product[6] & (sine_product[7] | (|sine_product[5:0]));
    s3_cosine_base   <= cosine_base;
    s3_cosine_interp <= cosine_product[14:7];
    s3_cosine_round  <= cosine_product[6] & ((cosine_product[7] ^ cosine_step[0]) | (|cosine_product[5:0]));
    s3_exp_base      <= exp_base;
    s3_exp_interp    <= exp_product[13:5];
    s3_exp_round     <= exp_product[4] & (exp_product[5] | (|exp_product[3:0]));
    s3_overflow      <= shift_wide < 7'sd0;
    s3_shift         <= shift;
  end

  // =========================================================================
  // Stage 4: interpolation add, quadrant and exponent shift
  // =========================================================================

  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  assign sine   = 16'(s3_sine_base) + 16'(s3_sine_interp) + 16'(s3_sine_round);
  assign cosine = 16'(s3_cosine_base) - 16'(s3_cosine_interp) - 16'(s3_cosine_round);

  logic signed [15:0] quadrant_cos;
  logic signed [15:0] quadrant_sin;

  always_comb begin
    case (s3_quadrant)
      2'd0 : quadrant_cos = cosine;
      2'd1 : quadrant_cos = -sine;
      2'd2 : quadrant_cos = -cosine;
      2'd3 : quadrant_cos = sine;
    endcase
  end

  always_comb begin
    case (s3_quadrant)
      2'd0 : quadrant_sin = sine;
      2'd1 : quadrant_sin = cosine;
      2'd2 : quadrant_sin = -sine;
      2'd3 : quadrant_sin = -cosine;
    endcase
  end

  // A zero shift leaves the half mask empty, so the value passes unrounded.
  logic [14:0] level;
  logic [14:0] half_mask;
  logic [14:0] shifted;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [14:0] magnitude;

  assign level     = s3_exp_base + 15'(s3_exp_interp) + 15'(s3_exp_round);
  assign half_mask = 15'((16'd1 << s3_shift) >> 1);
  assign shifted   = level >> s3_shift;
  assign guard     = |(level & half_mask);
  assign sticky    = |(level & (half_mask - 15'd1));
  assign round_up  = guard & (sticky | shifted[0]);
  assign magnitude = s3_overflow ? 15'h7fff : shifted + 15'(round_up);

  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  assign result_re = s3_rebuild ? {1'b0, magnitude} : s3_re;
  assign result_im = s3_rebuild ? 16'sd0 : s3_im;

  // Every word is registered once for each rotator product that it enters,
  // named by the product's other factor, which splits its fanout of some 40
  // loads.
  always_ff @(posedge clk) begin
    out_re_cos <= result_re;
    out_re_sin <= result_re;
    out_im_cos <= result_im;
    out_im_sin <= result_im;
    out_cos_re <= quadrant_cos;
    out_cos_im <= quadrant_cos;
    out_sin_re <= quadrant_sin;
    out_sin_im <= quadrant_sin;
  end

endmodule
