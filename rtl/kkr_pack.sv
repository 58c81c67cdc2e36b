// ===========================================================================
// kkr_pack.sv  Lane results into the two write words
// ===========================================================================

module kkr_pack
  import kkr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,

  input  logic [LANES-1:0][15:0] a_re,
  input  logic [LANES-1:0][15:0] a_im,
  input  logic [LANES-1:0][15:0] b_re,
  input  logic [LANES-1:0][15:0] b_im,
  input  logic [2:0]             tag,

  output logic [255:0]           bank0_word,
  output logic [255:0]           bank1_word
);

  localparam int PERIOD = group_period(LANES);
  localparam int DEPTH  = 3;

  // -------------------------------------------------------------------------
  // Result delay line
  // -------------------------------------------------------------------------

  // Step k of a group leaves the lanes 3 - k cycles before the word goes to
  // the bank ports. At four lanes the two steps leave 2 and 3 cycles early,
  // which keeps the depth at 15 cycles.
  logic [LANES-1:0][63:0]            current;
  logic [DEPTH-1:0][LANES-1:0][63:0] chain;
  logic [DEPTH-1:0][2:0]             tag_chain;
  logic [DEPTH:0][LANES-1:0][63:0]   taps;
  logic [DEPTH:0][2:0]               tags;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      current[lane] = {b_im[lane], b_re[lane], a_im[lane], a_re[lane]};
    end
  end

  always_ff @(posedge clk) begin
    chain     <= {chain[DEPTH-2:0], current};
    tag_chain <= {tag_chain[DEPTH-2:0], tag};
  end

  assign taps = {chain, current};
  assign tags = {tag_chain, tag};

  // -------------------------------------------------------------------------
  // Word assembly
  // -------------------------------------------------------------------------

  // Inverse of the select unit's position map: lane slot and sample of the
  // group position pos in class cls
  function automatic logic [3:0] slot_of(input logic [3:0] pos, input logic [1:0] cls);
    logic [3:0] x;
    if (cls == 2'd3) begin
      return {pos[3], pos[2:0]};
    end
    x = pos & ~(4'd1 << cls);
    return {pos[cls], x[2:0] ^ {3{x[3]}}};
  endfunction

  logic [2:0]   group_tag;
  logic [1:0]   group_class;
  logic         group_swap;
  logic [255:0] word0;
  logic [255:0] word1;

  assign group_tag   = tags[DEPTH + 1 - PERIOD];
  assign group_class = group_tag[2:1];
  assign group_swap  = group_tag[0];

  always_comb begin
    for (int pos = 0; pos < 16; pos++) begin
      logic [3:0][31:0] candidate;
      for (int cls = 0; cls < 4; cls++) begin
        logic [3:0] slot;
        logic [2:0] v;
        slot           = slot_of(4'(pos), 2'(cls));
        v              = slot[2:0];
        candidate[cls] = slot[3] ? taps[DEPTH - int'(v) / LANES][int'(v) % LANES][63:32]
                                 : taps[DEPTH - int'(v) / LANES][int'(v) % LANES][31:0];
      end
      if (pos < 8) begin
        word0[32 * pos +: 32] = candidate[group_class];
      end else begin
        word1[32 * (pos - 8) +: 32] = candidate[group_class];
      end
    end
  end

  assign bank0_word = group_swap ? word1 : word0;
  assign bank1_word = group_swap ? word0 : word1;

endmodule
