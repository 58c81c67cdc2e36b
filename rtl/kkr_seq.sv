// ===========================================================================
// kkr_seq.sv  Pass sequencer and read-out schedule
// ===========================================================================

module kkr_seq
  import kkr_pkg::*;
#(
  parameter int LANES = 2,
  parameter int TAG_W = 3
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
  output logic [LANES-1:0]          select_kernel,
  output logic [LANES-1:0][1:0]     select_a_gain,
  output logic [LANES-1:0][1:0]     select_b_gain,

  // First lane stage
  output logic [LANES-1:0]          lane_valid,
  output logic [LANES-1:0]          lane_rebuild,
  output logic [LANES-1:0]          lane_kernel,
  output logic [LANES-1:0][5:0]     lane_a_twiddle,
  output logic [LANES-1:0][5:0]     lane_b_twiddle,
  output logic [LANES-1:0][TAG_W-1:0] lane_tag,

  output logic                      readout_start
);

  // -------------------------------------------------------------------------
  // Schedule constants
  // -------------------------------------------------------------------------

  localparam int PERIOD      = group_period(LANES);
  localparam int STEP_BITS   = $clog2(PERIOD);
  localparam int PASS_CYCLES = GROUPS * PERIOD;
  localparam int PASS_TOTAL  = PASSES * PASS_CYCLES;

  // Offsets count from the cycle after the commit pulse. A request register
  // loaded at the end of cycle X drives the bank port in X + 1 and the macro
  // samples it at edge X + 2.
  localparam int READ_START   = PASS1_EDGE - 2 - (COMMIT_EDGE + 2);
  localparam int SELECT_START = READ_START + 3;
  localparam int WRITE_START  = READ_START + RW_DEPTH;

  // readout_time is 0 in the cycle that issues the first read of frame B,
  // two cycles before edge R. The engine stays busy up to the last pair,
  // which the receiver samples at edge R + 4 + 2,047.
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

  // Twiddle of sample n for the term bit of its pass. Passes 7 and 25 have
  // both a leftover and an own term, but both are 0 there (local bit 0), so
  // one term per pass is enough. The sign is applied before the shift,
  // where k has only 7 bits. The shift is at least 10, so only angle bits
  // 15 to 10 are returned.
  function automatic logic [5:0] angle(input logic [11:0] n, input logic [11:0] term_select, input logic term_high,
                                        input logic [5:0] term_mask, input logic [3:0] term_shift,
                                        input logic term_negate);
    logic [5:0]  k;
    logic [6:0]  k_signed;
    logic [15:0] full;
    if ((n & term_select) == '0) begin
      return 6'd0;
    end
    k        = (term_high ? n[11:6] : n[5:0]) & term_mask;
    k_signed = term_negate ? -{1'b0, k} : {1'b0, k};
    full     = 16'(k_signed) << term_shift;
    return full[15:10];
  endfunction

  // One-sided mask of pass 7 by the bit-reversed column
  function automatic logic [1:0] gain(input logic [5:0] column, input logic mask);
    logic [5:0] frequency;
    if (!mask) begin
      return 2'd1;
    end
    frequency = {column[0], column[1], column[2], column[3], column[4], column[5]};
    if (frequency == 0 || frequency == 32) begin
      return 2'd1;
    end
    return (frequency < 32) ? 2'd2 : 2'd0;
  endfunction

  // -------------------------------------------------------------------------
  // Frame and read-out timers
  // -------------------------------------------------------------------------

  // Each view of the timeline has its own timer, negative until its first
  // group, so that no subtraction lies on the request and tag paths.
  logic        pass_active;
  logic [16:0] read_time;
  logic [16:0] select_time;
  logic [16:0] write_time;
  logic        last_write;
  logic        readout_active;
  logic [11:0] readout_time;

  assign last_write = pass_active && write_time == 17'(PASS_TOTAL - PERIOD + 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active    <= 1'b0;
      readout_active <= 1'b0;
      readout_time   <= '0;
    end else begin
      if (commit) begin
        pass_active <= 1'b1;
      end else if (last_write) begin
        pass_active <= 1'b0;
      end

      if (last_write) begin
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

  always_ff @(posedge clk) begin
    if (rst) begin
      read_time   <= '0;
      select_time <= '0;
      write_time  <= '0;
    end else if (commit) begin
      read_time   <= -17'(READ_START - 2);
      select_time <= -17'(SELECT_START - 1);
      write_time  <= -17'(WRITE_START - 2);
    end else if (pass_active) begin
      read_time   <= read_time + 17'd1;
      select_time <= select_time + 17'd1;
      write_time  <= write_time + 17'd1;
    end
  end

  assign engine_busy = commit | pass_active | readout_active;

  // -------------------------------------------------------------------------
  // Timeline views
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic [5:0] index;
    logic [7:0] group;
    logic [1:0] step;
  } view_t;

  function automatic view_t view(input logic active, input logic [16:0] t);
    view_t result;
    result.valid = active && !t[16] && (t[15:0] < 16'(PASS_TOTAL));
    result.step  = 2'(t[15:0] & 16'(PERIOD - 1));
    result.group = 8'(t[15:0] >> STEP_BITS);
    result.index = 6'(t[15:0] >> (STEP_BITS + 8));
    return result;
  endfunction

  view_t read_view;
  view_t select_view;
  view_t write_view;

  assign read_view   = view(pass_active, read_time);
  assign select_view = view(pass_active, select_time);
  assign write_view  = view(pass_active, write_time);

  // -------------------------------------------------------------------------
  // Group words
  // -------------------------------------------------------------------------

  // The read and write timers run two cycles ahead of the requests. The
  // pass's word bit is registered first, then the words, addresses and
  // frame choices, so that the request registers only choose between them.
  // A group's first word has the parity of the group index, since it only
  // gains a zero bit.
  view_t      read_plan;
  logic [3:0] read_plan_z;
  view_t      write_plan;
  logic [3:0] write_plan_z;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_plan.valid  <= 1'b0;
      write_plan.valid <= 1'b0;
    end else begin
      read_plan.valid  <= read_view.valid;
      write_plan.valid <= write_view.valid;
    end
  end

  always_ff @(posedge clk) begin
    read_plan.index  <= read_view.index;
    read_plan.group  <= read_view.group;
    read_plan.step   <= read_view.step;
    read_plan_z      <= word_bit(pairing_bit(read_view.index));
    write_plan.index <= write_view.index;
    write_plan.group <= write_view.group;
    write_plan.step  <= write_view.step;
    write_plan_z     <= word_bit(pairing_bit(write_view.index));
  end

  logic [8:0] early_read_w0;
  logic [8:0] early_read_w1;
  logic [8:0] early_write_w0;
  logic [8:0] early_write_w1;

  assign early_read_w0  = first_word(read_plan.group, read_plan_z);
  assign early_read_w1  = early_read_w0 | (9'd1 << read_plan_z);
  assign early_write_w0 = first_word(write_plan.group, write_plan_z);
  assign early_write_w1 = early_write_w0 | (9'd1 << write_plan_z);

  logic       read_group;
  logic       read_a;
  logic       read_b;
  logic       read_intake;
  logic       read_kernel;
  logic [5:0] read_index;
  logic [7:0] read_group_index;
  logic [8:0] read_w0;
  logic [8:0] read_w1;
  logic [7:0] read_addr0;
  logic [7:0] read_addr1;
  logic       write_valid;
  logic       write_group;
  logic       write_a;
  logic       write_b;
  logic [5:0] write_index;
  logic [7:0] write_group_index;
  logic [7:0] write_addr0;
  logic [7:0] write_addr1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_group  <= 1'b0;
      read_a      <= 1'b0;
      read_b      <= 1'b0;
      read_intake <= 1'b0;
      read_kernel <= 1'b0;
      write_valid <= 1'b0;
      write_group <= 1'b0;
      write_a     <= 1'b0;
      write_b     <= 1'b0;
    end else begin
      read_group  <= read_plan.valid && read_plan.step == 0;
      read_a      <= read_plan.valid && read_plan.step == 0 && read_plan.index[0];
      read_b      <= read_plan.valid && read_plan.step == 0 && !read_plan.index[0] && read_plan.index != 0;
      read_intake <= read_plan.valid && read_plan.step == 0 && read_plan.index == 0;
      read_kernel <= read_plan.valid && read_plan.step == 0 && read_plan.index == 24;
      write_valid <= write_plan.valid;
      write_group <= write_plan.valid && write_plan.step == 0;
      write_a     <= write_plan.valid && write_plan.step == 0 && !write_plan.index[0];
      write_b     <= write_plan.valid && write_plan.step == 0 && write_plan.index[0];
    end
  end

  always_ff @(posedge clk) begin
    read_index        <= read_plan.index;
    read_group_index  <= read_plan.group;
    read_w0           <= early_read_w0;
    read_w1           <= early_read_w1;
    read_addr0        <= (^read_plan.group) ? early_read_w1[7:0] : early_read_w0[7:0];
    read_addr1        <= (^read_plan.group) ? early_read_w0[7:0] : early_read_w1[7:0];
    write_index       <= write_plan.index;
    write_group_index <= write_plan.group;
    write_addr0       <= (^write_plan.group) ? early_write_w1[7:0] : early_write_w0[7:0];
    write_addr1       <= (^write_plan.group) ? early_write_w0[7:0] : early_write_w1[7:0];
  end

  logic       readout_read;
  logic [8:0] readout_word;
  logic       readout_bank;

  assign readout_read = readout_active && readout_time[1:0] == 2'd0 && readout_time < 12'(4 * READOUT_WORDS);
  assign readout_word = readout_time[10:2];
  assign readout_bank = ^readout_word;

  // -------------------------------------------------------------------------
  // Macro requests
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic       ce;
    logic       we;
    logic [7:0] addr;
  } request_t;

  typedef struct packed {
    logic       ce;
    logic [7:0] addr;
  } read_request_t;

  read_request_t dup_request_kernel;
  read_request_t dup_request_intake;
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
      dup_request_kernel.ce <= read_kernel;
      dup_request_intake.ce <= read_intake;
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
    dup_request_kernel.addr <= read_group_index;
    dup_request_intake.addr <= read_group_index;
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

  logic       select_valid;
  logic [5:0] select_index;
  logic [1:0] select_step_now;
  logic [3:0] select_z;
  logic [8:0] select_w0;
  logic [1:0] select_class_now;
  logic       select_swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= select_view.valid;
    end
  end

  always_ff @(posedge clk) begin
    select_index     <= select_view.index;
    select_step_now  <= select_view.step;
    select_z         <= word_bit(pairing_bit(select_view.index));
    select_w0        <= first_word(select_view.group, word_bit(pairing_bit(select_view.index)));
    select_class_now <= pair_class(select_view.index);
    select_swap      <= ^select_view.group;
  end

  logic [1:0]            dup_route_frame;
  logic [1:0]            dup_route_swap;
  logic [LANES-1:0]      dup_select_intake;
  logic [LANES-1:0][1:0] dup_select_class;
  logic [LANES-1:0][1:0] dup_select_step;
  logic [LANES-1:0]      dup_select_kernel;
  logic [LANES-1:0][3:0] dup_select_gain;
  logic [LANES-1:0][11:0] select_n_a;
  logic [LANES-1:0][11:0] select_n_b;

  // The gains are applied in the select stage, a cycle ahead of the lanes.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      select_n_a[lane] = sample(select_w0, select_z, position(3'(LANES * select_step_now + lane), 1'b0, select_class_now));
      select_n_b[lane] = sample(select_w0, select_z, position(3'(LANES * select_step_now + lane), 1'b1, select_class_now));
    end
  end

  always_ff @(posedge clk) begin
    dup_route_frame <= {2{!select_index[0]}};
    dup_route_swap  <= {2{select_swap && select_index != 0}};
    for (int lane = 0; lane < LANES; lane++) begin
      dup_select_intake[lane] <= select_index == 0;
      dup_select_class[lane]  <= select_class_now;
      dup_select_step[lane]   <= select_step_now;
      dup_select_kernel[lane] <= select_index == 24;
      dup_select_gain[lane]   <= {gain(select_n_b[lane][5:0], select_index == 6),
                                  gain(select_n_a[lane][5:0], select_index == 6)};
    end
  end

  assign route_frame_b = dup_route_frame;
  assign route_swap    = dup_route_swap;
  assign select_intake = dup_select_intake;
  assign select_class  = dup_select_class;
  assign select_step   = dup_select_step;
  assign select_kernel = dup_select_kernel;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      select_a_gain[lane] = dup_select_gain[lane][1:0];
      select_b_gain[lane] = dup_select_gain[lane][3:2];
    end
  end

  // -------------------------------------------------------------------------
  // Pass tags for the first lane stage
  // -------------------------------------------------------------------------

  // The sample numbers and term selects are registered a cycle ahead of the
  // tags, so that the angles start from registers.
  logic                   stage_valid;
  logic [11:0]            stage_term_select;
  logic                   stage_term_high;
  logic [5:0]             stage_term_mask;
  logic [3:0]             stage_term_shift;
  logic                   stage_term_negate;
  logic                   stage_inverse;
  logic                   stage_rebuild;
  logic                   stage_kernel;
  logic [1:0]             stage_class;
  logic                   stage_swap;
  logic [1:0]             stage_step;
  logic [LANES-1:0][11:0] stage_n_a;
  logic [LANES-1:0][11:0] stage_n_b;
  logic                   term_follows;
  logic                   term_inverse;
  logic [3:0]             term_bit;
  logic [2:0]             term_local;

  assign term_follows = follows_forward(select_index);
  assign term_inverse = !is_forward(select_index);
  assign term_bit     = term_follows ? pairing_bit(select_index - 6'd1) : pairing_bit(select_index);
  assign term_local   = (term_bit >= 6) ? 3'(term_bit - 6) : 3'(term_bit);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_term_select <= (term_follows || term_inverse) ? (12'd1 << term_bit) : 12'd0;
    stage_term_high   <= term_bit >= 6;
    stage_term_mask   <= (6'd1 << term_local) - 6'd1;
    stage_term_shift  <= 4'(15 - term_local);
    stage_term_negate <= term_follows;
    stage_inverse     <= term_inverse;
    stage_rebuild     <= select_index == 12;
    stage_kernel      <= select_index == 24;
    stage_class       <= select_class_now;
    stage_swap        <= select_swap;
    stage_step        <= select_step_now;
    for (int lane = 0; lane < LANES; lane++) begin
      stage_n_a[lane] <= select_n_a[lane];
      stage_n_b[lane] <= select_n_b[lane];
    end
  end

  // The pack's group tag (class, swap, step and scaling) is split over the
  // lanes, each lane carrying its own part.
  logic [5:0]                  group_tag;
  logic [LANES*TAG_W-1:0]      group_tag_wide;
  logic [LANES-1:0]            dup_mode_valid;
  logic [LANES-1:0][1:0]       dup_mode_kind;
  logic [LANES-1:0][TAG_W-1:0] mode_tag;
  logic [LANES-1:0][11:0]      dup_angle;

  assign group_tag      = {stage_class, stage_swap, stage_step, !stage_inverse};
  assign group_tag_wide = (LANES * TAG_W)'(group_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      dup_mode_valid <= '0;
    end else begin
      dup_mode_valid <= {LANES{stage_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      dup_mode_kind[lane] <= {stage_rebuild, stage_kernel};
      mode_tag[lane]      <= group_tag_wide[TAG_W * lane +: TAG_W];
      dup_angle[lane]     <= {angle(stage_n_b[lane], stage_term_select, stage_term_high, stage_term_mask, stage_term_shift,
                                    stage_term_negate),
                              angle(stage_n_a[lane], stage_term_select, stage_term_high, stage_term_mask, stage_term_shift,
                                    stage_term_negate)};
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane]     = dup_mode_valid[lane];
      lane_rebuild[lane]   = dup_mode_kind[lane][1];
      lane_kernel[lane]    = dup_mode_kind[lane][0];
      lane_tag[lane]       = mode_tag[lane];
      lane_a_twiddle[lane] = dup_angle[lane][5:0];
      lane_b_twiddle[lane] = dup_angle[lane][11:6];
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
    if (!write_valid) begin
      return 1'b0;
    end
    return (write_index > previous) || (write_index == previous && write_group_index >= writer);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (read_group && read_index != 0) begin
        assert (written_by_previous(read_w0, read_index) && written_by_previous(read_w1, read_index))
          else $error("pass %0d group %0d reads words %0d and %0d before pass %0d wrote them",
                      read_index + 1, read_group_index, read_w0, read_w1, read_index);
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
