// ===========================================================================
// kkr_pack.sv  Halving, saturation and word assembly of lane results
// ===========================================================================

module kkr_pack
  import kkr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   valid,
  input  logic [LANES-1:0][17:0] a_re,
  input  logic [LANES-1:0][17:0] a_im,
  input  logic [LANES-1:0][17:0] b_re,
  input  logic [LANES-1:0][17:0] b_im,
  input  logic [5:0]             tag,

  output logic [255:0]           bank0_word,
  output logic [255:0]           bank1_word
);

  localparam int PERIOD    = group_period(LANES);
  localparam int STEP_BITS = $clog2(PERIOD);
  localparam int LAST      = PERIOD - 1;

  // Step k of a group leaves the lanes 3 - k cycles before its word goes to
  // the bank ports. At four lanes the results wait one cycle before the
  // hold registers, since the next group's first step would otherwise
  // overwrite them while the word is still needed.
  localparam int DELAY  = (PERIOD < 3) ? 3 - PERIOD : 0;
  localparam bit BYPASS = (DELAY + LAST == 3);

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Forward sums are halved with rounding to even. An odd sum is a tie, and
  // it is rounded up when the halved value would be odd.
  function automatic logic signed [15:0] scale(input logic signed [17:0] value, input logic forward);
    logic signed [17:0] halved;
    if (forward) begin
      halved = {value[17], value[17:1]} + 18'(value[1] & value[0]);
      return sat16(halved);
    end
    return sat16(value);
  endfunction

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

  // -------------------------------------------------------------------------
  // Input delay
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic                        valid;
    logic [5:0]                  tag;
    logic [LANES-1:0][3:0][17:0] data;
  } result_t;

  result_t current;
  result_t arrival;

  assign current.valid = valid;
  assign current.tag   = tag;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      current.data[lane] = {b_im[lane], b_re[lane], a_im[lane], a_re[lane]};
    end
  end

  if (DELAY > 0) begin : g_delay
    result_t delayed [DELAY];

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int index = 0; index < DELAY; index++) begin
          delayed[index].valid <= 1'b0;
        end
      end else begin
        delayed[0].valid <= current.valid;
        for (int index = 1; index < DELAY; index++) begin
          delayed[index].valid <= delayed[index-1].valid;
        end
      end
    end

    always_ff @(posedge clk) begin
      delayed[0].tag  <= current.tag;
      delayed[0].data <= current.data;
      for (int index = 1; index < DELAY; index++) begin
        delayed[index].tag  <= delayed[index-1].tag;
        delayed[index].data <= delayed[index-1].data;
      end
    end

    assign arrival = delayed[DELAY-1];
  end else begin : g_direct
    assign arrival = current;
  end

  // -------------------------------------------------------------------------
  // Halving and saturation
  // -------------------------------------------------------------------------

  logic [1:0]             group_class;
  logic                   group_swap;
  logic [STEP_BITS-1:0]   step;
  logic                   forward;
  logic [LANES-1:0][63:0] scaled;

  assign group_class = arrival.tag[5:4];
  assign group_swap  = arrival.tag[3];
  assign step        = STEP_BITS'(arrival.tag[2:1]);
  assign forward     = arrival.tag[0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 4; part++) begin
        scaled[lane][16 * part +: 16] = scale(arrival.data[lane][part], forward);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Word positions
  // -------------------------------------------------------------------------

  // Position q of the two words is slot q of bank 0 for q < 8 and slot q - 8
  // of bank 1 otherwise. Each step fills the positions whose sample it
  // carries, and the last step at two lanes goes straight to the banks.
  logic [15:0][31:0] candidate;
  logic [15:0]       filled;
  logic [15:0]       last;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      logic [3:0] pos;
      logic [3:0] slot;
      logic [2:0] v;
      pos          = 4'(q) ^ {group_swap, 3'd0};
      slot         = slot_of(pos, group_class);
      v            = slot[2:0];
      candidate[q] = slot[3] ? scaled[int'(v) % LANES][63:32] : scaled[int'(v) % LANES][31:0];
      last[q]      = (int'(v) / LANES) == LAST;
      filled[q]    = arrival.valid && (int'(v) / LANES) == int'(step) && !(BYPASS && last[q]);
    end
  end

  logic [15:0][31:0] held;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (filled[q]) begin
        held[q] <= candidate[q];
      end
    end
  end

  logic [15:0][31:0] word;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      word[q] = (BYPASS && last[q]) ? candidate[q] : held[q];
    end
  end

  assign bank0_word = word[7:0];
  assign bank1_word = word[15:8];

endmodule
