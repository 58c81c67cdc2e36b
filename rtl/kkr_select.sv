// ===========================================================================
// kkr_select.sv  Read word routing, sample choice and gain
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
  input  logic [LANES-1:0]       select_kernel,
  input  logic [LANES-1:0][1:0]  select_a_gain,
  input  logic [LANES-1:0][1:0]  select_b_gain,

  output logic [LANES-1:0][15:0] a_re,
  output logic [LANES-1:0][15:0] a_im,
  output logic [LANES-1:0][15:0] b_re,
  output logic [LANES-1:0][15:0] b_im,
  output logic [LANES-1:0][14:0] a_kangle,
  output logic [LANES-1:0][14:0] b_kangle,
  output logic [LANES-1:0]       a_level_round,
  output logic [LANES-1:0]       b_level_round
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

  function automatic logic [15:0] double_sat(input logic [15:0] value);
    if (value[15] != value[14]) begin
      return {value[15], {15{~value[15]}}};
    end
    return {value[14:0], 1'b0};
  endfunction

  // Gain 3 is not used by the schedule and doubles like gain 2.
  function automatic logic [31:0] apply_gain(input logic [31:0] sample, input logic [1:0] gain);
    case (gain)
      2'd0    : return '0;
      2'd1    : return sample;
      default : return {double_sat(sample[31:16]), double_sat(sample[15:0])};
    endcase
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
  // Gain
  // -------------------------------------------------------------------------

  // The kernel pass takes its gain from the pass bit of the kernel entry.
  logic [LANES-1:0][31:0] gained_a;
  logic [LANES-1:0][31:0] gained_b;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] gain_a;
      logic [1:0] gain_b;
      gain_a         = select_kernel[lane] ? {1'b0, next_a_kentry[lane][15]} : select_a_gain[lane];
      gain_b         = select_kernel[lane] ? {1'b0, next_b_kentry[lane][15]} : select_b_gain[lane];
      gained_a[lane] = apply_gain(next_a[lane], gain_a);
      gained_b[lane] = apply_gain(next_b[lane], gain_b);
    end
  end

  // -------------------------------------------------------------------------
  // Lane input registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      a_re[lane]     <= gained_a[lane][15:0];
      a_im[lane]     <= gained_a[lane][31:16];
      b_re[lane]     <= gained_b[lane][15:0];
      b_im[lane]     <= gained_b[lane][31:16];
      a_kangle[lane] <= next_a_kentry[lane][14:0];
      b_kangle[lane] <= next_b_kentry[lane][14:0];
    end
  end

  // The rounding carry of the level term in the first lane stage is set
  // here, where its input has just been formed. It is 0 only on a tie with
  // an even result, which needs re[14:0] = 0x2000.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      a_level_round[lane] <= gained_a[lane][14:0] != 15'h2000;
      b_level_round[lane] <= gained_b[lane][14:0] != 15'h2000;
    end
  end

endmodule
