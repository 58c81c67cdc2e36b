// ===========================================================================
// kkr_seq.sv  Pass sequencer and read-out schedule
// ===========================================================================

module kkr_seq
  import kkr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      commit,
  output logic                      engine_busy,

  // Macro requests, at the bank port one cycle before the macro
  output logic                      kernel_ce,
  output logic [7:0]                kernel_addr,
  output logic                      intake_ce,
  output logic [7:0]                intake_addr,
  output logic                      fa0_ce,
  output logic                      fa0_we,
  output logic [7:0]                fa0_addr,
  output logic                      fa1_ce,
  output logic                      fa1_we,
  output logic [7:0]                fa1_addr,
  output logic                      fb0_ce,
  output logic                      fb0_we,
  output logic [7:0]                fb0_addr,
  output logic                      fb1_ce,
  output logic                      fb1_we,
  output logic [7:0]                fb1_addr,

  // Word routing for the select unit, one copy per bank
  output logic [1:0]                route_frame_b,
  output logic [1:0]                route_swap,

  // Sample choice for each lane
  output logic [LANES-1:0]          select_intake,
  output logic [LANES-1:0][1:0]     select_class,
  output logic [LANES-1:0][1:0]     select_step,

  // First lane stage
  output logic [LANES-1:0]          lane_valid,
  output logic [LANES-1:0]          lane_inverse,
  output logic [LANES-1:0]          lane_rebuild,
  output logic [LANES-1:0]          lane_kernel,
  output logic [LANES-1:0][15:0]    lane_a_twiddle,
  output logic [LANES-1:0][15:0]    lane_b_twiddle,
  output logic [LANES-1:0][1:0]     lane_a_gain,
  output logic [LANES-1:0][1:0]     lane_b_gain,
  output logic [LANES-1:0][2:0]     lane_tag,

  output logic                      readout_start
);

  // -------------------------------------------------------------------------
  // Schedule constants
  // -------------------------------------------------------------------------

  localparam int PERIOD      = group_period(LANES);
  localparam int STEP_BITS   = $clog2(PERIOD);
  localparam int PASS_CYCLES = GROUPS * PERIOD;
  localparam int PASS_TOTAL  = PASSES * PASS_CYCLES;

  // frame_time is 0 in the cycle after the commit pulse. A request register
  // loaded at the end of cycle X drives the bank port in X + 1 and the macro
  // samples it at edge X + 2.
  localparam int READ_START   = PASS1_EDGE - 2 - (COMMIT_EDGE + 2);
  localparam int SELECT_START = READ_START + 3;
  localparam int LANE_START   = READ_START + 4;
  localparam int WRITE_START  = READ_START + RW_DEPTH;
  localparam int LAST_WRITE   = WRITE_START + PASS_TOTAL - PERIOD;

  // readout_time is 0 in the cycle that issues the first read of frame B
  localparam int READOUT_WORDS = 512;
  localparam int READOUT_PAIRS = 2048;
  localparam int READOUT_START = 2;
  localparam int READOUT_LAST  = 2 + 4 + READOUT_PAIRS - 1;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("kkr_seq supports LANES of 2 or 4");
  end

  // -------------------------------------------------------------------------
  // Pass table
  // -------------------------------------------------------------------------

  function automatic logic [3:0] pairing_bit(input logic [5:0] index);
    if (index == 0) begin
      return 4'd5;
    end else if (index <= 5) begin
      return 4'(5 - index);
    end else if (index <= 11) begin
      return 4'(index - 6);
    end else if (index == 12) begin
      return 4'd5;
    end else if (index <= 17) begin
      return 4'(17 - index);
    end else if (index <= 23) begin
      return 4'(29 - index);
    end else begin
      return 4'(index - 24);
    end
  endfunction

  function automatic logic is_forward(input logic [5:0] index);
    return (index <= 5) || (index >= 12 && index <= 23);
  endfunction

  function automatic logic follows_forward(input logic [5:0] index);
    return (index >= 1 && index <= 6) || (index >= 13 && index <= 24);
  endfunction

  function automatic logic [3:0] word_bit(input logic [3:0] bit_index);
    return (bit_index >= 3) ? 4'(bit_index - 3) : 4'd0;
  endfunction

  function automatic logic [1:0] pair_class(input logic [5:0] index);
    logic [3:0] bit_index;
    bit_index = pairing_bit(index);
    if (index == 0 || bit_index >= 3) begin
      return 2'd3;
    end
    return bit_index[1:0];
  endfunction

  // -------------------------------------------------------------------------
  // Word and sample arithmetic
  // -------------------------------------------------------------------------

  function automatic logic [8:0] first_word(input logic [7:0] group, input logic [3:0] z);
    logic [8:0] low;
    low = (9'd1 << z) - 9'd1;
    return ((9'(group) & ~low) << 1) | (9'(group) & low);
  endfunction

  function automatic logic [7:0] group_of_word(input logic [8:0] word, input logic [3:0] z);
    logic [8:0] low;
    low = (9'd1 << z) - 9'd1;
    return 8'(((word >> 1) & ~low) | (word & low));
  endfunction

  // Lane slot v of a pair maps to group positions so that a position keeps
  // its lane and step in every class where it is the A sample.
  function automatic logic [3:0] position(input logic [2:0] v, input logic is_b, input logic [1:0] cls);
    logic [3:0] x;
    if (cls == 2'd3) begin
      return {is_b, v};
    end
    x = v[cls] ? {1'b1, ~v} : {1'b0, v};
    return x | (4'(is_b) << cls);
  endfunction

  function automatic logic [11:0] sample(input logic [8:0] w0, input logic [3:0] z, input logic [3:0] pos);
    logic [8:0] word;
    word = pos[3] ? (w0 | (9'd1 << z)) : w0;
    return {word, pos[2:0]};
  endfunction

  function automatic logic [15:0] twiddle(input logic [11:0] n, input logic [3:0] bit_index);
    logic [5:0] local_index;
    logic [2:0] local_bit;
    logic [5:0] k;
    local_index = (bit_index < 6) ? n[5:0] : n[11:6];
    local_bit   = (bit_index < 6) ? 3'(bit_index) : 3'(bit_index - 6);
    k           = local_index & ((6'd1 << local_bit) - 6'd1);
    return 16'(k) << (15 - local_bit);
  endfunction

  function automatic logic [15:0] angle(input logic [11:0] n, input logic [5:0] index);
    logic [3:0]  bit_index;
    logic [3:0]  prev_bit;
    logic [15:0] sum;
    bit_index = pairing_bit(index);
    prev_bit  = pairing_bit(index - 6'd1);
    sum       = 16'd0;
    if (follows_forward(index) && n[prev_bit]) begin
      sum = sum - twiddle(n, prev_bit);
    end
    if (!is_forward(index) && n[bit_index]) begin
      sum = sum + twiddle(n, bit_index);
    end
    return sum;
  endfunction

  // One-sided mask of pass 7 by the bit-reversed column
  function automatic logic [1:0] gain(input logic [11:0] n, input logic [5:0] index);
    logic [5:0] frequency;
    if (index != 6) begin
      return 2'd1;
    end
    frequency = {n[0], n[1], n[2], n[3], n[4], n[5]};
    if (frequency == 0 || frequency == 32) begin
      return 2'd1;
    end
    return (frequency < 32) ? 2'd2 : 2'd0;
  endfunction

  // -------------------------------------------------------------------------
  // Frame and read-out timers
  // -------------------------------------------------------------------------

  logic        pass_active;
  logic [15:0] frame_time;
  logic        readout_active;
  logic [11:0] readout_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active    <= 1'b0;
      frame_time     <= '0;
      readout_active <= 1'b0;
      readout_time   <= '0;
    end else begin
      if (commit) begin
        pass_active <= 1'b1;
        frame_time  <= '0;
      end else if (pass_active) begin
        frame_time <= frame_time + 16'd1;
        if (frame_time == 16'(LAST_WRITE)) begin
          pass_active <= 1'b0;
        end
      end

      if (pass_active && frame_time == 16'(LAST_WRITE)) begin
        readout_active <= 1'b1;
        readout_time   <= '0;
      end else if (readout_active) begin
        readout_time <= readout_time + 12'd1;
        if (readout_time == 12'(READOUT_LAST)) begin
          readout_active <= 1'b0;
        end
      end
    end
  end

  assign engine_busy = commit | pass_active | readout_active;

  // -------------------------------------------------------------------------
  // Timeline views
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic                 valid;
    logic [5:0]           index;
    logic [7:0]           group;
    logic [1:0]           step;
  } view_t;

  function automatic view_t view(input logic active, input logic [15:0] time_now, input int offset);
    logic [16:0] t;
    view_t       result;
    t            = {1'b0, time_now} - 17'(offset);
    result.valid = active && !t[16] && (t[15:0] < 16'(PASS_TOTAL));
    result.step  = 2'(t[15:0] & 16'(PERIOD - 1));
    result.group = 8'(t[15:0] >> STEP_BITS);
    result.index = 6'(t[15:0] >> (STEP_BITS + 8));
    return result;
  endfunction

  view_t read_view;
  view_t select_view;
  view_t lane_view;
  view_t write_view;

  assign read_view   = view(pass_active, frame_time, READ_START);
  assign select_view = view(pass_active, frame_time, SELECT_START);
  assign lane_view   = view(pass_active, frame_time, LANE_START);
  assign write_view  = view(pass_active, frame_time, WRITE_START);

  // -------------------------------------------------------------------------
  // Group words
  // -------------------------------------------------------------------------

  logic       read_group;
  logic [3:0] read_z;
  logic [8:0] read_w0;
  logic [8:0] read_w1;
  logic       read_parity;
  logic       read_a;
  logic       read_b;
  logic       write_group;
  logic [3:0] write_z;
  logic [8:0] write_w0;
  logic [8:0] write_w1;
  logic       write_parity;
  logic       write_a;
  logic       write_b;
  logic       readout_read;
  logic [8:0] readout_word;

  assign read_group  = read_view.valid && read_view.step == 0;
  assign read_z      = word_bit(pairing_bit(read_view.index));
  assign read_w0     = first_word(read_view.group, read_z);
  assign read_w1     = read_w0 | (9'd1 << read_z);
  assign read_parity = ^read_w0;
  assign read_a      = read_group && read_view.index[0];
  assign read_b      = read_group && !read_view.index[0] && read_view.index != 0;

  assign write_group  = write_view.valid && write_view.step == 0;
  assign write_z      = word_bit(pairing_bit(write_view.index));
  assign write_w0     = first_word(write_view.group, write_z);
  assign write_w1     = write_w0 | (9'd1 << write_z);
  assign write_parity = ^write_w0;
  assign write_a      = write_group && !write_view.index[0];
  assign write_b      = write_group && write_view.index[0];

  assign readout_read = readout_active && readout_time[1:0] == 2'd0 && readout_time < 12'(4 * READOUT_WORDS);
  assign readout_word = readout_time[10:2];

  // -------------------------------------------------------------------------
  // Macro requests
  // -------------------------------------------------------------------------

  logic [7:0] read_addr0;
  logic [7:0] read_addr1;
  logic [7:0] write_addr0;
  logic [7:0] write_addr1;
  logic       readout_bank;

  assign read_addr0   = read_parity ? read_w1[7:0] : read_w0[7:0];
  assign read_addr1   = read_parity ? read_w0[7:0] : read_w1[7:0];
  assign write_addr0  = write_parity ? write_w1[7:0] : write_w0[7:0];
  assign write_addr1  = write_parity ? write_w0[7:0] : write_w1[7:0];
  assign readout_bank = ^readout_word;

  typedef struct packed {
    logic       ce;
    logic       we;
    logic [7:0] addr;
  } request_t;

  request_t dup_request_kernel;
  request_t dup_request_intake;
  request_t dup_request_fa0;
  request_t dup_request_fa1;
  request_t dup_request_fb0;
  request_t dup_request_fb1;
  request_t next_fa0;
  request_t next_fa1;
  request_t next_fb0;
  request_t next_fb1;

  always_comb begin
    next_fa0.ce   = read_a | write_a;
    next_fa0.we   = write_a;
    next_fa0.addr = read_a ? read_addr0 : write_addr0;

    next_fa1.ce   = read_a | write_a;
    next_fa1.we   = write_a;
    next_fa1.addr = read_a ? read_addr1 : write_addr1;

    next_fb0.ce   = read_b | write_b | (readout_read & !readout_bank);
    next_fb0.we   = write_b;
    next_fb0.addr = read_b ? read_addr0 : (write_b ? write_addr0 : readout_word[7:0]);

    next_fb1.ce   = read_b | write_b | (readout_read & readout_bank);
    next_fb1.we   = write_b;
    next_fb1.addr = read_b ? read_addr1 : (write_b ? write_addr1 : readout_word[7:0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dup_request_kernel.ce <= 1'b0;
      dup_request_intake.ce <= 1'b0;
      dup_request_fa0.ce    <= 1'b0;
      dup_request_fa0.we    <= 1'b0;
      dup_request_fa1.ce    <= 1'b0;
      dup_request_fa1.we    <= 1'b0;
      dup_request_fb0.ce    <= 1'b0;
      dup_request_fb0.we    <= 1'b0;
      dup_request_fb1.ce    <= 1'b0;
      dup_request_fb1.we    <= 1'b0;
    end else begin
      dup_request_kernel.ce <= read_group && read_view.index == 24;
      dup_request_intake.ce <= read_group && read_view.index == 0;
      dup_request_fa0.ce    <= next_fa0.ce;
      dup_request_fa0.we    <= next_fa0.we;
      dup_request_fa1.ce    <= next_fa1.ce;
      dup_request_fa1.we    <= next_fa1.we;
      dup_request_fb0.ce    <= next_fb0.ce;
      dup_request_fb0.we    <= next_fb0.we;
      dup_request_fb1.ce    <= next_fb1.ce;
      dup_request_fb1.we    <= next_fb1.we;
    end
  end

  always_ff @(posedge clk) begin
    dup_request_kernel.we   <= 1'b0;
    dup_request_kernel.addr <= read_view.group;
    dup_request_intake.we   <= 1'b0;
    dup_request_intake.addr <= read_view.group;
    dup_request_fa0.addr    <= next_fa0.addr;
    dup_request_fa1.addr    <= next_fa1.addr;
    dup_request_fb0.addr    <= next_fb0.addr;
    dup_request_fb1.addr    <= next_fb1.addr;
  end

  assign kernel_ce   = dup_request_kernel.ce;
  assign kernel_addr = dup_request_kernel.addr;
  assign intake_ce   = dup_request_intake.ce;
  assign intake_addr = dup_request_intake.addr;
  assign fa0_ce      = dup_request_fa0.ce;
  assign fa0_we      = dup_request_fa0.we;
  assign fa0_addr    = dup_request_fa0.addr;
  assign fa1_ce      = dup_request_fa1.ce;
  assign fa1_we      = dup_request_fa1.we;
  assign fa1_addr    = dup_request_fa1.addr;
  assign fb0_ce      = dup_request_fb0.ce;
  assign fb0_we      = dup_request_fb0.we;
  assign fb0_addr    = dup_request_fb0.addr;
  assign fb1_ce      = dup_request_fb1.ce;
  assign fb1_we      = dup_request_fb1.we;
  assign fb1_addr    = dup_request_fb1.addr;

  // -------------------------------------------------------------------------
  // Word routing and sample choice
  // -------------------------------------------------------------------------

  logic [3:0]       select_z;
  logic [8:0]       select_w0;
  logic [1:0]       dup_route_frame;
  logic [1:0]       dup_route_swap;
  logic [LANES-1:0] dup_select_intake;
  logic [LANES-1:0][1:0] dup_select_class;
  logic [LANES-1:0][1:0] dup_select_step;

  assign select_z  = word_bit(pairing_bit(select_view.index));
  assign select_w0 = first_word(select_view.group, select_z);

  always_ff @(posedge clk) begin
    dup_route_frame <= {2{!select_view.index[0]}};
    dup_route_swap  <= {2{^select_w0 && select_view.index != 0}};
    for (int lane = 0; lane < LANES; lane++) begin
      dup_select_intake[lane] <= select_view.index == 0;
      dup_select_class[lane]  <= pair_class(select_view.index);
      dup_select_step[lane]   <= select_view.step;
    end
  end

  assign route_frame_b = dup_route_frame;
  assign route_swap    = dup_route_swap;
  assign select_intake = dup_select_intake;
  assign select_class  = dup_select_class;
  assign select_step   = dup_select_step;

  // -------------------------------------------------------------------------
  // Pass tags for the first lane stage
  // -------------------------------------------------------------------------

  logic [3:0] lane_z;
  logic [8:0] lane_w0;
  logic [1:0] lane_class;

  assign lane_z     = word_bit(pairing_bit(lane_view.index));
  assign lane_w0    = first_word(lane_view.group, lane_z);
  assign lane_class = pair_class(lane_view.index);

  logic [LANES-1:0]       dup_mode_valid;
  logic [LANES-1:0][2:0]  dup_mode_kind;
  logic [LANES-1:0][2:0]  dup_mode_tag;
  logic [LANES-1:0][31:0] dup_angle;
  logic [LANES-1:0][3:0]  dup_gain;

  always_ff @(posedge clk) begin
    if (rst) begin
      dup_mode_valid <= '0;
    end else begin
      dup_mode_valid <= {LANES{lane_view.valid}};
    end
  end

  logic [LANES-1:0][2:0]  next_tag;
  logic [LANES-1:0][31:0] next_angle;
  logic [LANES-1:0][3:0]  next_gain;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0]  v;
      logic [11:0] n_a;
      logic [11:0] n_b;
      v                = 3'(LANES * lane_view.step + lane);
      n_a              = sample(lane_w0, lane_z, position(v, 1'b0, lane_class));
      n_b              = sample(lane_w0, lane_z, position(v, 1'b1, lane_class));
      next_tag[lane]   = {lane_class, ^lane_w0};
      next_angle[lane] = {angle(n_b, lane_view.index), angle(n_a, lane_view.index)};
      next_gain[lane]  = {gain(n_b, lane_view.index), gain(n_a, lane_view.index)};
    end
  end

  always_ff @(posedge clk) begin
    dup_mode_kind <= {LANES{!is_forward(lane_view.index), lane_view.index == 12, lane_view.index == 24}};
    dup_mode_tag  <= next_tag;
    dup_angle     <= next_angle;
    dup_gain      <= next_gain;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane]     = dup_mode_valid[lane];
      lane_inverse[lane]   = dup_mode_kind[lane][2];
      lane_rebuild[lane]   = dup_mode_kind[lane][1];
      lane_kernel[lane]    = dup_mode_kind[lane][0];
      lane_tag[lane]       = dup_mode_tag[lane];
      lane_a_twiddle[lane] = dup_angle[lane][15:0];
      lane_b_twiddle[lane] = dup_angle[lane][31:16];
      lane_a_gain[lane]    = dup_gain[lane][1:0];
      lane_b_gain[lane]    = dup_gain[lane][3:2];
    end
  end

  // -------------------------------------------------------------------------
  // Read-out start
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_start <= 1'b0;
    end else begin
      readout_start <= readout_active && readout_time == 12'(READOUT_START);
    end
  end

  // -------------------------------------------------------------------------
  // Schedule checks
  // -------------------------------------------------------------------------

  // The words that a read needs must already hold the previous pass's
  // results. The group that wrote a word follows from the word and the
  // previous pairing bit, so the check needs no record of its own.
  function automatic logic written_by_previous(input logic [8:0] word, input logic [5:0] index);
    logic [5:0] previous;
    logic [7:0] writer;
    previous = index - 6'd1;
    writer   = group_of_word(word, word_bit(pairing_bit(previous)));
    if (!write_view.valid) begin
      return 1'b0;
    end
    return (write_view.index > previous) || (write_view.index == previous && write_view.group >= writer);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (read_group && read_view.index != 0) begin
        assert (written_by_previous(read_w0, read_view.index) && written_by_previous(read_w1, read_view.index))
          else $error("pass %0d group %0d reads words %0d and %0d before pass %0d wrote them",
                      read_view.index + 1, read_view.group, read_w0, read_w1, read_view.index);
      end
      assert (!(read_group && write_group))
        else $error("read and write issued in one cycle");
      assert (!(commit && pass_active))
        else $error("commit while passes run");
      assert (!(readout_read && (read_b || write_b)))
        else $error("read-out meets a pass on frame B");
    end
  end

endmodule
