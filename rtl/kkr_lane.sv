// ===========================================================================
// kkr_lane.sv  Radix-2 lane with rotation on read
// ===========================================================================

module kkr_lane #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_rebuild,
  input  logic             in_kernel,
  input  logic [15:0]      in_a_re,
  input  logic [15:0]      in_a_im,
  input  logic [15:0]      in_b_re,
  input  logic [15:0]      in_b_im,
  input  logic [5:0]       in_a_twiddle,
  input  logic [5:0]       in_b_twiddle,
  input  logic [14:0]      in_a_kangle,
  input  logic [14:0]      in_b_kangle,
  input  logic             in_a_level_round,
  input  logic             in_b_level_round,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [17:0]      out_a_re,
  output logic [17:0]      out_a_im,
  output logic [17:0]      out_b_re,
  output logic [17:0]      out_b_im,
  output logic [TAG_W-1:0] out_tag
);

  localparam int STAGES = 8;

  // =========================================================================
  // Valid pipeline and clock gate
  // =========================================================================

  logic [STAGES:1] valid;
  logic            gate_enable;
  logic            gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
    end
  end

  assign gate_enable = in_valid | (|valid[STAGES-1:1]) | rst;

  kkr_icg u_icg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  assign out_valid = valid[STAGES];

  // =========================================================================
  // Tag pipeline
  // =========================================================================

  logic [TAG_W-1:0] tag [1:STAGES];

  always_ff @(posedge gclk) begin
    tag[1] <= in_tag;
    for (int stage = 2; stage <= STAGES; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  assign out_tag = tag[STAGES];

  // =========================================================================
  // Stages 1 to 4: complex exponentials
  // =========================================================================

  logic signed [15:0] a_re_cos;
  logic signed [15:0] a_re_sin;
  logic signed [15:0] a_im_cos;
  logic signed [15:0] a_im_sin;
  logic signed [15:0] a_cos_re;
  logic signed [15:0] a_cos_im;
  logic signed [15:0] a_sin_re;
  logic signed [15:0] a_sin_im;
  logic signed [15:0] b_re_cos;
  logic signed [15:0] b_re_sin;
  logic signed [15:0] b_im_cos;
  logic signed [15:0] b_im_sin;
  logic signed [15:0] b_cos_re;
  logic signed [15:0] b_cos_im;
  logic signed [15:0] b_sin_re;
  logic signed [15:0] b_sin_im;

  kkr_cexp u_cexp_a (
    .clk            (gclk),
    .in_kernel      (in_kernel),
    .in_rebuild     (in_rebuild),
    .in_re          (in_a_re),
    .in_im          (in_a_im),
    .in_twiddle     (in_a_twiddle),
    .in_kangle      (in_a_kangle),
    .in_level_round (in_a_level_round),
    .out_re_cos     (a_re_cos),
    .out_re_sin     (a_re_sin),
    .out_im_cos     (a_im_cos),
    .out_im_sin     (a_im_sin),
    .out_cos_re     (a_cos_re),
    .out_cos_im     (a_cos_im),
    .out_sin_re     (a_sin_re),
    .out_sin_im     (a_sin_im)
  );

  kkr_cexp u_cexp_b (
    .clk            (gclk),
    .in_kernel      (in_kernel),
    .in_rebuild     (in_rebuild),
    .in_re          (in_b_re),
    .in_im          (in_b_im),
    .in_twiddle     (in_b_twiddle),
    .in_kangle      (in_b_kangle),
    .in_level_round (in_b_level_round),
    .out_re_cos     (b_re_cos),
    .out_re_sin     (b_re_sin),
    .out_im_cos     (b_im_cos),
    .out_im_sin     (b_im_sin),
    .out_cos_re     (b_cos_re),
    .out_cos_im     (b_cos_im),
    .out_sin_re     (b_sin_re),
    .out_sin_im     (b_sin_im)
  );

  // =========================================================================
  // Stages 5 to 7: rotators
  // =========================================================================

  logic signed [15:0] a_rot_re;
  logic signed [15:0] a_rot_im;
  logic signed [15:0] b_rot_re;
  logic signed [15:0] b_rot_im;

  kkr_rot u_rot_a (
    .clk       (gclk),
    .in_re_cos (a_re_cos),
    .in_re_sin (a_re_sin),
    .in_im_cos (a_im_cos),
    .in_im_sin (a_im_sin),
    .in_cos_re (a_cos_re),
    .in_cos_im (a_cos_im),
    .in_sin_re (a_sin_re),
    .in_sin_im (a_sin_im),
    .out_re    (a_rot_re),
    .out_im    (a_rot_im)
  );

  kkr_rot u_rot_b (
    .clk       (gclk),
    .in_re_cos (b_re_cos),
    .in_re_sin (b_re_sin),
    .in_im_cos (b_im_cos),
    .in_im_sin (b_im_sin),
    .in_cos_re (b_cos_re),
    .in_cos_im (b_cos_im),
    .in_sin_re (b_sin_re),
    .in_sin_im (b_sin_im),
    .out_re    (b_rot_re),
    .out_im    (b_rot_im)
  );

  // =========================================================================
  // Stage 7: rotated samples
  // =========================================================================

  logic signed [15:0] s7_a_re;
  logic signed [15:0] s7_a_im;
  logic signed [15:0] s7_b_re;
  logic signed [15:0] s7_b_im;

  always_ff @(posedge gclk) begin
    s7_a_re <= a_rot_re;
    s7_a_im <= a_rot_im;
    s7_b_re <= b_rot_re;
    s7_b_im <= b_rot_im;
  end

  // =========================================================================
  // Stage 8: butterfly into the output registers
  // =========================================================================

  // The pack halves and saturates the sums.
  always_ff @(posedge gclk) begin
    out_a_re <= 18'(s7_a_re) + 18'(s7_b_re);
    out_a_im <= 18'(s7_a_im) + 18'(s7_b_im);
    out_b_re <= 18'(s7_a_re) - 18'(s7_b_re);
    out_b_im <= 18'(s7_a_im) - 18'(s7_b_im);
  end

endmodule
