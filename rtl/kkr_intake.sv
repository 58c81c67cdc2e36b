// ===========================================================================
// kkr_intake.sv  Pixel admission, log conversion and packing
// ===========================================================================

module kkr_intake
  import kkr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic         pix_sol,
  input  logic [11:0]  pix_data,

  input  logic         ctrl_enable,
  input  logic [11:0]  dark,

  input  logic         bg_we,
  input  logic [5:0]   bg_index,
  input  logic [15:0]  bg_wdata,
  output logic [15:0]  bg_rdata,

  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [255:0] mem_wdata,

  output logic         commit,
  output logic         intake_open,
  output logic         ev_dropped,
  output logic         ev_error
);

  // A committed frame blocks new first pixels for the engine occupancy.
  // The count is loaded one edge after the commit, which the commit term of
  // engine_blocked covers.
  localparam int HOLD_CYCLES = occupancy(LANES) - COMMIT_EDGE - 1;

  localparam logic [18:0] LN2_Q15 = 19'd22713;

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  function automatic logic [14:0] log_base(input logic [5:0] index);
    case (index)
      6'd0  : log_base = 15'd0;
      6'd1  : log_base = 15'd508;
      6'd2  : log_base = 15'd1008;
      6'd3  : log_base = 15'd1501;
      6'd4  : log_base = 15'd1987;
      6'd5  : log_base = 15'd2465;
      6'd6  : log_base = 15'd2936;
      6'd7  : log_base = 15'd3401;
      6'd8  : log_base = 15'd3860;
      6'd9  : log_base = 15'd4311;
      6'd10 : log_base = 15'd4757;
      6'd11 : log_base = 15'd5197;
      6'd12 : log_base = 15'd5631;
      6'd13 : log_base = 15'd6060;
      6'd14 : log_base = 15'd6482;
      6'd15 : log_base = 15'd6900;
      6'd16 : log_base = 15'd7312;
      6'd17 : log_base = 15'd7719;
      6'd18 : log_base = 15'd8121;
      6'd19 : log_base = 15'd8518;
      6'd20 : log_base = 15'd8911;
      6'd21 : log_base = 15'd9299;
      6'd22 : log_base = 15'd9682;
      6'd23 : log_base = 15'd10061;
      6'd24 : log_base = 15'd10435;
      6'd25 : log_base = 15'd10805;
      6'd26 : log_base = 15'd11171;
      6'd27 : log_base = 15'd11534;
      6'd28 : log_base = 15'd11892;
      6'd29 : log_base = 15'd12246;
      6'd30 : log_base = 15'd12596;
      6'd31 : log_base = 15'd12943;
      6'd32 : log_base = 15'd13286;
      6'd33 : log_base = 15'd13626;
      6'd34 : log_base = 15'd13962;
      6'd35 : log_base = 15'd14295;
      6'd36 : log_base = 15'd14624;
      6'd37 : log_base = 15'd14950;
      6'd38 : log_base = 15'd15273;
      6'd39 : log_base = 15'd15593;
      6'd40 : log_base = 15'd15909;
      6'd41 : log_base = 15'd16223;
      6'd42 : log_base = 15'd16533;
      6'd43 : log_base = 15'd16841;
      6'd44 : log_base = 15'd17146;
      6'd45 : log_base = 15'd17448;
      6'd46 : log_base = 15'd17747;
      6'd47 : log_base = 15'd18044;
      6'd48 : log_base = 15'd18337;
      6'd49 : log_base = 15'd18629;
      6'd50 : log_base = 15'd18917;
      6'd51 : log_base = 15'd19204;
      6'd52 : log_base = 15'd19487;
      6'd53 : log_base = 15'd19769;
      6'd54 : log_base = 15'd20048;
      6'd55 : log_base = 15'd20324;
      6'd56 : log_base = 15'd20598;
      6'd57 : log_base = 15'd20870;
      6'd58 : log_base = 15'd21140;
      6'd59 : log_base = 15'd21407;
      6'd60 : log_base = 15'd21673;
      6'd61 : log_base = 15'd21936;
      6'd62 : log_base = 15'd22197;
      6'd63 : log_base = 15'd22456;
      default : log_base = 15'd0;
    endcase
  endfunction

  function automatic logic [8:0] log_step(input logic [5:0] index);
    case (index)
      6'd0  : log_step = 9'd508;
      6'd1  : log_step = 9'd500;
      6'd2  : log_step = 9'd493;
      6'd3  : log_step = 9'd486;
      6'd4  : log_step = 9'd478;
      6'd5  : log_step = 9'd471;
      6'd6  : log_step = 9'd465;
      6'd7  : log_step = 9'd459;
      6'd8  : log_step = 9'd451;
      6'd9  : log_step = 9'd446;
      6'd10 : log_step = 9'd440;
      6'd11 : log_step = 9'd434;
      6'd12 : log_step = 9'd429;
      6'd13 : log_step = 9'd422;
      6'd14 : log_step = 9'd418;
      6'd15 : log_step = 9'd412;
      6'd16 : log_step = 9'd407;
      6'd17 : log_step = 9'd402;
      6'd18 : log_step = 9'd397;
      6'd19 : log_step = 9'd393;
      6'd20 : log_step = 9'd388;
      6'd21 : log_step = 9'd383;
      6'd22 : log_step = 9'd379;
      6'd23 : log_step = 9'd374;
      6'd24 : log_step = 9'd370;
      6'd25 : log_step = 9'd366;
      6'd26 : log_step = 9'd363;
      6'd27 : log_step = 9'd358;
      6'd28 : log_step = 9'd354;
      6'd29 : log_step = 9'd350;
      6'd30 : log_step = 9'd347;
      6'd31 : log_step = 9'd343;
      6'd32 : log_step = 9'd340;
      6'd33 : log_step = 9'd336;
      6'd34 : log_step = 9'd333;
      6'd35 : log_step = 9'd329;
      6'd36 : log_step = 9'd326;
      6'd37 : log_step = 9'd323;
      6'd38 : log_step = 9'd320;
      6'd39 : log_step = 9'd316;
      6'd40 : log_step = 9'd314;
      6'd41 : log_step = 9'd310;
      6'd42 : log_step = 9'd308;
      6'd43 : log_step = 9'd305;
      6'd44 : log_step = 9'd302;
      6'd45 : log_step = 9'd299;
      6'd46 : log_step = 9'd297;
      6'd47 : log_step = 9'd293;
      6'd48 : log_step = 9'd292;
      6'd49 : log_step = 9'd288;
      6'd50 : log_step = 9'd287;
      6'd51 : log_step = 9'd283;
      6'd52 : log_step = 9'd282;
      6'd53 : log_step = 9'd279;
      6'd54 : log_step = 9'd276;
      6'd55 : log_step = 9'd274;
      6'd56 : log_step = 9'd272;
      6'd57 : log_step = 9'd270;
      6'd58 : log_step = 9'd267;
      6'd59 : log_step = 9'd266;
      6'd60 : log_step = 9'd263;
      6'd61 : log_step = 9'd261;
      6'd62 : log_step = 9'd259;
      6'd63 : log_step = 9'd257;
      default : log_step = 9'd0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic        port_valid;
  logic        port_sof;
  logic        port_sol;
  logic        port_enable;
  logic [11:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid  <= 1'b0;
      port_sof    <= 1'b0;
      port_sol    <= 1'b0;
      port_enable <= 1'b0;
    end else begin
      port_valid  <= pix_valid;
      port_sof    <= pix_sof;
      port_sol    <= pix_sol;
      port_enable <= ctrl_enable;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= pix_data;
  end

  // ---------------------------------------------------------------------------
  // Admission and checks
  // ---------------------------------------------------------------------------

  logic        receiving;
  logic        receiving_next;
  logic [12:0] pixel_count;
  logic [15:0] hold_count;
  logic [1:0]  error_backlog;

  logic        frame_full;
  logic        in_frame;
  logic        start;
  logic        start_fault;
  logic        gap_fault;
  logic        row_fault;
  logic        long_fault;
  logic        commit_now;
  logic        engine_blocked;
  logic        admit;
  logic        first_row_fault;
  logic        take;
  logic [11:0] position;
  logic [2:0]  error_total;

  assign frame_full      = pixel_count[12];
  assign in_frame        = receiving && !frame_full;
  assign start           = port_valid && port_sof;
  assign start_fault     = start && in_frame;
  assign gap_fault       = in_frame && !port_valid;
  assign row_fault       = in_frame && port_valid && !port_sof && (port_sol != (pixel_count[5:0] == 6'd0));
  assign long_fault      = receiving && frame_full && port_valid && !port_sof;
  assign commit_now      = receiving && frame_full && !long_fault;
  assign engine_blocked  = commit_now || (hold_count != 16'd0);
  assign admit           = start && port_enable && !engine_blocked;
  assign first_row_fault = admit && !port_sol;
  assign take            = (admit && port_sol) || (in_frame && port_valid && !port_sof && !row_fault);
  assign position        = start ? 12'd0 : pixel_count[11:0];

  // A first pixel with pix_sol at 0 can end the open frame and fail its own
  // row check in one cycle, so error events are queued rather than merged.
  assign error_total = 3'(start_fault || gap_fault || row_fault || long_fault) + 3'(first_row_fault) + 3'(error_backlog);

  // STATUS.INTAKE reads the value that receiving is about to load, so that
  // it follows the frame from the admitting edge to the committing or
  // dropping edge, as ENGINE follows the combinational commit.
  always_comb begin
    if (rst) begin
      receiving_next = 1'b0;
    end else if (start) begin
      receiving_next = admit && port_sol;
    end else if (in_frame) begin
      receiving_next = !(gap_fault || row_fault);
    end else begin
      receiving_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    receiving <= receiving_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_count   <= 13'd0;
      hold_count    <= 16'd0;
      error_backlog <= 2'd0;
      ev_dropped    <= 1'b0;
      ev_error      <= 1'b0;
    end else begin
      if (start) begin
        pixel_count <= 13'd1;
      end else if (in_frame) begin
        pixel_count <= pixel_count + 13'd1;
      end

      if (commit_now) begin
        hold_count <= 16'(HOLD_CYCLES);
      end else if (hold_count != 16'd0) begin
        hold_count <= hold_count - 16'd1;
      end

      ev_dropped    <= start && !admit;
      ev_error      <= error_total != 3'd0;
      error_backlog <= (error_total > 3'd1) ? 2'(error_total - 3'd1) : 2'd0;
    end
  end

  assign commit      = commit_now;
  assign intake_open = receiving_next;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic [6:1] stage_valid;
  logic       pipe_clk;
  logic       background_clk;

  kkr_icg u_icg_pipe (
    .clk         (clk),
    .enable      (rst || port_valid || (|stage_valid)),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  kkr_icg u_icg_background (
    .clk         (clk),
    .enable      (rst || bg_we),
    .test_enable (scan_en),
    .gclk        (background_clk)
  );

  // ---------------------------------------------------------------------------
  // Background table
  // ---------------------------------------------------------------------------

  logic [15:0] background [64];

  always_ff @(posedge background_clk) begin
    if (rst) begin
      for (int column = 0; column < 64; column++) begin
        background[column] <= 16'd0;
      end
    end else if (bg_we) begin
      background[bg_index] <= bg_wdata;
    end
  end

  assign bg_rdata = background[bg_index];

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------

  logic write_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      mem_we      <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:1], take};
      mem_we      <= write_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Log conversion
  // ---------------------------------------------------------------------------

  logic [11:0] position_1, position_2, position_3, position_4, position_5, position_6;

  always_ff @(posedge pipe_clk) begin
    position_1 <= position;
    position_2 <= position_1;
    position_3 <= position_2;
    position_4 <= position_3;
    position_5 <= position_4;
    position_6 <= position_5;
  end

  // Dark subtraction
  logic [11:0] offset;

  always_ff @(posedge pipe_clk) begin
    offset <= (port_data > dark) ? (port_data - dark) : 12'd1;
  end

  // Leading-one normalize
  logic [3:0]  exponent;
  logic [11:0] normalized;
  logic [3:0]  exponent_2;
  logic [5:0]  index_2;
  logic [4:0]  fraction_2;

  always_comb begin
    exponent = 4'd0;
    for (int bit_position = 0; bit_position < 12; bit_position++) begin
      if (offset[bit_position]) begin
        exponent = 4'(bit_position);
      end
    end
  end

  assign normalized = offset << (4'd11 - exponent);

  always_ff @(posedge pipe_clk) begin
    exponent_2 <= exponent;
    index_2    <= normalized[10:5];
    fraction_2 <= normalized[4:0];
  end

  // Table read
  logic [3:0]  exponent_3;
  logic [14:0] base_3;
  logic [8:0]  step_3;
  logic [4:0]  fraction_3;

  always_ff @(posedge pipe_clk) begin
    exponent_3 <= exponent_2;
    base_3     <= log_base(index_2);
    step_3     <= log_step(index_2);
    fraction_3 <= fraction_2;
  end

  // Interpolation product and octave
  logic [18:0] base_4;
  logic [13:0] product_4;

  always_ff @(posedge pipe_clk) begin
    base_4    <= LN2_Q15 * 19'(exponent_3) + 19'(base_3);
    product_4 <= step_3 * fraction_3;
  end

  // Interpolated log, rhe(product, 5)
  logic        product_round;
  logic [18:0] log_5;
  logic [15:0] background_5;

  assign product_round = product_4[4] && ((|product_4[3:0]) || product_4[5]);

  always_ff @(posedge pipe_clk) begin
    log_5        <= base_4 + 19'(product_4[13:5]) + 19'(product_round);
    background_5 <= background[position_4[5:0]];
  end

  // Halve, move to Q4.11 and remove the background
  logic        log_round;
  logic [17:0] difference;
  logic [15:0] sample_6;

  assign log_round  = log_5[4] && ((|log_5[3:0]) || log_5[5]);
  assign difference = 18'(log_5[18:5]) + 18'(log_round) - 18'($signed(background_5));

  always_ff @(posedge pipe_clk) begin
    if ($signed(difference) > 18'sd32767) begin
      sample_6 <= 16'h7FFF;
    end else if ($signed(difference) < -18'sd32768) begin
      sample_6 <= 16'h8000;
    end else begin
      sample_6 <= difference[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Half-row buffer and packing
  // ---------------------------------------------------------------------------

  // Word 4*row+q holds columns 8q..8q+7 in slots 0..7 and 8q+32..8q+39 in
  // slots 8..15, so the left half of each row waits in half_row.
  logic [15:0] half_row [32];
  logic [5:0]  column_6;
  logic [5:0]  row_6;

  assign column_6      = position_6[5:0];
  assign row_6         = position_6[11:6];
  assign write_request = stage_valid[6] && column_6[5] && (column_6[2:0] == 3'd7);

  always_ff @(posedge pipe_clk) begin
    if (stage_valid[6]) begin
      if (!column_6[5]) begin
        half_row[column_6[4:0]] <= sample_6;
      end else begin
        for (int slot = 8; slot < 16; slot++) begin
          if (column_6[2:0] == 3'(slot - 8)) begin
            mem_wdata[16 * slot +: 16] <= sample_6;
          end
        end
      end
    end

    if (write_request) begin
      for (int slot = 0; slot < 8; slot++) begin
        mem_wdata[16 * slot +: 16] <= half_row[{column_6[4:3], 3'(slot)}];
      end
      mem_addr <= {row_6, column_6[4:3]};
    end
  end

endmodule
