// ===========================================================================
// kkr_select.sv  Read word routing and sample choice per lane
// ===========================================================================

module kkr_select #(
  parameter int LANES = 2
) (
  input  logic                   clk,

  input  logic [255:0]           fa0_word,
  input  logic [255:0]           fa1_word,
  input  logic [255:0]           fb0_word,
  input  logic [255:0]           fb1_word,
  input  logic [255:0]           intake_word,
  input  logic [255:0]           kernel_word,

  input  logic [1:0]             route_frame_b,
  input  logic [1:0]             route_swap,
  input  logic [LANES-1:0]       select_intake,
  input  logic [LANES-1:0][1:0]  select_class,
  input  logic [LANES-1:0][1:0]  select_step,

  output logic [LANES-1:0][15:0] a_re,
  output logic [LANES-1:0][15:0] a_im,
  output logic [LANES-1:0][15:0] b_re,
  output logic [LANES-1:0][15:0] b_im,
  output logic [LANES-1:0][15:0] a_kentry,
  output logic [LANES-1:0][15:0] b_kentry
);

  // Group position of the A or B sample of lane slot v
  function automatic logic [3:0] position(input logic [2:0] v, input logic is_b, input logic [1:0] cls);
    logic [3:0] x;
    if (cls == 2'd3) begin
      return {is_b, v};
    end
    x = v[cls] ? {1'b1, ~v} : {1'b0, v};
    return x | (4'(is_b) << cls);
  endfunction

  // -------------------------------------------------------------------------
  // Frame choice and bank swap
  // -------------------------------------------------------------------------

  logic [255:0] bank0;
  logic [255:0] bank1;
  logic [255:0] word0;
  logic [255:0] word1;

  assign bank0 = route_frame_b[0] ? fb0_word : fa0_word;
  assign bank1 = route_frame_b[1] ? fb1_word : fa1_word;
  assign word0 = route_swap[0] ? bank1 : bank0;
  assign word1 = route_swap[1] ? bank0 : bank1;

  // -------------------------------------------------------------------------
  // Samples for each lane
  // -------------------------------------------------------------------------

  logic [LANES-1:0][31:0] next_a;
  logic [LANES-1:0][31:0] next_b;
  logic [LANES-1:0][15:0] next_a_kentry;
  logic [LANES-1:0][15:0] next_b_kentry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0]   v;
      logic [3:0]   pos_a;
      logic [3:0]   pos_b;
      logic [3:0]   pos_kernel;
      logic [3:0]   pos_kernel_b;
      logic [255:0] word_a;
      logic [255:0] word_b;
      v            = 3'(LANES * select_step[lane] + lane);
      pos_a        = position(v, 1'b0, select_class[lane]);
      pos_b        = position(v, 1'b1, select_class[lane]);
      pos_kernel   = position(v, 1'b0, 2'd0);
      pos_kernel_b = pos_kernel | 4'd1;
      word_a       = pos_a[3] ? word1 : word0;
      word_b       = pos_b[3] ? word1 : word0;

      // Slots are chosen by comparison, one multiplexer per bit, rather than
      // by indexed part-selects
      next_a[lane]        = '0;
      next_b[lane]        = '0;
      next_a_kentry[lane] = '0;
      next_b_kentry[lane] = '0;
      for (int slot = 0; slot < 8; slot++) begin
        if (select_intake[lane]) begin
          if (v == 3'(slot)) begin
            next_a[lane] = {16'd0, intake_word[16 * slot +: 16]};
            next_b[lane] = {16'd0, intake_word[16 * (slot + 8) +: 16]};
          end
        end else begin
          if (pos_a[2:0] == 3'(slot)) begin
            next_a[lane] = word_a[32 * slot +: 32];
          end
          if (pos_b[2:0] == 3'(slot)) begin
            next_b[lane] = word_b[32 * slot +: 32];
          end
        end
      end

      for (int slot = 0; slot < 16; slot++) begin
        if (pos_kernel == 4'(slot)) begin
          next_a_kentry[lane] = kernel_word[16 * slot +: 16];
        end
        if (pos_kernel_b == 4'(slot)) begin
          next_b_kentry[lane] = kernel_word[16 * slot +: 16];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Lane input registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      a_re[lane]     <= next_a[lane][15:0];
      a_im[lane]     <= next_a[lane][31:16];
      b_re[lane]     <= next_b[lane][15:0];
      b_im[lane]     <= next_b[lane][31:16];
      a_kentry[lane] <= next_a_kentry[lane];
      b_kentry[lane] <= next_b_kentry[lane];
    end
  end

endmodule
