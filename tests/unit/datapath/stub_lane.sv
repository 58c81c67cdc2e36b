// ===========================================================================
// stub_lane.sv  Lane stand-in: eight stages, pass count in imag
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

  // A forward pass's results are halved by the pack, so they leave at twice
  // the value. The pass follows from the count in the imaginary part.
  function automatic logic [17:0] unscaled(input logic [15:0] value, input logic [15:0] passes);
    logic forward;
    forward = passes < 16'd6 || (passes >= 16'd12 && passes < 16'd24);
    if (!forward) begin
      return 18'(signed'(value));
    end
    return 18'(signed'(value)) << 1;
  endfunction

  logic [STAGES-1:0]             valid;
  logic [STAGES-1:0][71:0]       data;
  logic [STAGES-1:0][TAG_W-1:0]  tag;

  // Each sample keeps its real part, and its imaginary part counts the
  // passes that it has been through.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
    data <= {data[STAGES-2:0], {unscaled(in_b_im + 16'd1, in_b_im), unscaled(in_b_re, in_b_im),
                                unscaled(in_a_im + 16'd1, in_a_im), unscaled(in_a_re, in_a_im)}};
    tag  <= {tag[STAGES-2:0], in_tag};
  end

  assign out_valid = valid[STAGES-1];
  assign out_a_re  = data[STAGES-1][17:0];
  assign out_a_im  = data[STAGES-1][35:18];
  assign out_b_re  = data[STAGES-1][53:36];
  assign out_b_im  = data[STAGES-1][71:54];
  assign out_tag   = tag[STAGES-1];

endmodule
