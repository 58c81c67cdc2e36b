// ===========================================================================
// tb_lane.sv  Vector player and checker for kkr_lane
// ===========================================================================

`timescale 1ns / 1ps

module tb_lane;

  parameter string VECTORS     = "lane_vectors.txt";
  parameter int    RESET_CYCLE = 5000;
  parameter int    MAX_REPORTS = 10;

  localparam int LATENCY = 8;
  localparam int TAG_W   = 8;

  typedef struct packed {
    logic             valid;
    logic             rebuild;
    logic             kernel;
    logic [15:0]      a_re;
    logic [15:0]      a_im;
    logic [15:0]      b_re;
    logic [15:0]      b_im;
    logic [15:0]      a_twiddle;
    logic [15:0]      b_twiddle;
    logic [14:0]      a_kangle;
    logic [14:0]      b_kangle;
    logic [TAG_W-1:0] tag;
    logic [17:0]      a_re_out;
    logic [17:0]      a_im_out;
    logic [17:0]      b_re_out;
    logic [17:0]      b_im_out;
  } vector_t;

  logic             clk;
  logic             rst;
  logic             scan_en;
  logic             in_valid;
  logic             in_rebuild;
  logic             in_kernel;
  logic [15:0]      in_a_re;
  logic [15:0]      in_a_im;
  logic [15:0]      in_b_re;
  logic [15:0]      in_b_im;
  logic [5:0]       in_a_twiddle;
  logic [5:0]       in_b_twiddle;
  logic [14:0]      in_a_kangle;
  logic [14:0]      in_b_kangle;
  logic             in_a_level_round;
  logic             in_b_level_round;
  logic [TAG_W-1:0] in_tag;
  logic             out_valid;
  logic [17:0]      out_a_re;
  logic [17:0]      out_a_im;
  logic [17:0]      out_b_re;
  logic [17:0]      out_b_im;
  logic [TAG_W-1:0] out_tag;

  kkr_lane #(
    .TAG_W (TAG_W)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_rebuild       (in_rebuild),
    .in_kernel        (in_kernel),
    .in_a_re          (in_a_re),
    .in_a_im          (in_a_im),
    .in_b_re          (in_b_re),
    .in_b_im          (in_b_im),
    .in_a_twiddle     (in_a_twiddle),
    .in_b_twiddle     (in_b_twiddle),
    .in_a_kangle      (in_a_kangle),
    .in_b_kangle      (in_b_kangle),
    .in_a_level_round (in_a_level_round),
    .in_b_level_round (in_b_level_round),
    .in_tag           (in_tag),
    .out_valid        (out_valid),
    .out_a_re         (out_a_re),
    .out_a_im         (out_a_im),
    .out_b_re         (out_b_re),
    .out_b_im         (out_b_im),
    .out_tag          (out_tag)
  );

  // =========================================================================
  // Vectors
  // =========================================================================

  vector_t vectors[$];
  bit      reset_seen[$];

  task automatic load_vectors();
    int      handle;
    int      fields;
    int      value [16];
    vector_t vector;
    handle = $fopen(VECTORS, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", VECTORS);
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                       value[7], value[8], value[9], value[10], value[11], value[12],
                       value[13], value[14], value[15]);
      if (fields != 16) begin
        $fatal(1, "line %0d of %s has %0d fields", vectors.size() + 1, VECTORS, fields);
      end
      vector.valid     = value[0][0];
      vector.rebuild   = value[1][0];
      vector.kernel    = value[2][0];
      vector.a_re      = value[3][15:0];
      vector.a_im      = value[4][15:0];
      vector.b_re      = value[5][15:0];
      vector.b_im      = value[6][15:0];
      vector.a_twiddle = value[7][15:0];
      vector.b_twiddle = value[8][15:0];
      vector.a_kangle  = value[9][14:0];
      vector.b_kangle  = value[10][14:0];
      vector.tag       = value[11][TAG_W-1:0];
      vector.a_re_out  = value[12][17:0];
      vector.a_im_out  = value[13][17:0];
      vector.b_re_out  = value[14][17:0];
      vector.b_im_out  = value[15][17:0];
      vectors.push_back(vector);
    end
    $fclose(handle);
    if (vectors.size() == 0) begin
      $fatal(1, "no vectors in %s", VECTORS);
    end
  endtask

  task automatic drive(input vector_t vector);
    in_valid         <= vector.valid;
    in_rebuild       <= vector.rebuild;
    in_kernel        <= vector.kernel;
    in_a_re          <= vector.a_re;
    in_a_im          <= vector.a_im;
    in_b_re          <= vector.b_re;
    in_b_im          <= vector.b_im;
    in_a_twiddle     <= vector.a_twiddle[15:10];
    in_b_twiddle     <= vector.b_twiddle[15:10];
    in_a_kangle      <= vector.a_kangle;
    in_b_kangle      <= vector.b_kangle;
    in_tag           <= vector.tag;

    // The select stage flags a tie of the level rounding with an even result
    in_a_level_round <= vector.a_re[14:0] != 15'h2000;
    in_b_level_round <= vector.b_re[14:0] != 15'h2000;
  endtask

  // =========================================================================
  // Clock, reset and stimulus
  // =========================================================================

  // Vector k is presented in cycle k + 1 and its result in cycle k + 9. Reset
  // is held in cycles 1 to 4 and again for three cycles from RESET_CYCLE, and
  // drops every vector that it meets inside the lane.
  int edge_count;
  int passed;
  int failed;
  int dropped;
  int expected_outputs;
  int idle_cycles;
  int gated_edges;

  initial begin
    clk        = 1'b0;
    scan_en    = 1'b0;
    rst        = 1'b1;
    edge_count = 0;
    passed     = 0;
    failed     = 0;
    dropped    = 0;
    expected_outputs = 0;
    idle_cycles = 0;
    gated_edges = 0;
    load_vectors();
    reset_seen.push_back(1'b0);
    drive(vectors[0]);
  end

  always #0.5 clk = ~clk;

  function automatic bit reset_between(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      if (reset_seen[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic report(input string what, input int index);
    failed++;
    if (failed <= MAX_REPORTS) begin
      $display("FAIL %s vector %0d: got valid %b %h %h %h %h tag %h, expected %h %h %h %h tag %h",
               what, index, out_valid, out_a_re, out_a_im, out_b_re, out_b_im, out_tag,
               vectors[index].a_re_out, vectors[index].a_im_out,
               vectors[index].b_re_out, vectors[index].b_im_out, vectors[index].tag);
    end
  endtask

  always @(posedge clk) begin
    int      index;
    bit      expect_valid;
    vector_t vector;

    edge_count++;
    reset_seen.push_back(rst);
    idle_cycles = (in_valid || rst) ? 0 : idle_cycles + 1;

    // Check the outputs presented in this cycle
    index = edge_count - LATENCY - 1;
    expect_valid = 1'b0;
    if (index >= 0 && index < vectors.size()) begin
      vector = vectors[index];
      expect_valid = vector.valid && !reset_between(index + 1, index + LATENCY);
      if (vector.valid && !expect_valid) begin
        dropped++;
      end
    end
    if (edge_count > 1) begin
      if (out_valid !== expect_valid) begin
        report("valid", index);
      end else if (expect_valid) begin
        expected_outputs++;
        if ({out_a_re, out_a_im, out_b_re, out_b_im, out_tag} !==
            {vector.a_re_out, vector.a_im_out, vector.b_re_out, vector.b_im_out, vector.tag}) begin
          report("data", index);
        end else begin
          passed++;
        end
      end
    end

    // Reset schedule
    if (edge_count == 4) begin
      rst <= 1'b0;
    end
    if (edge_count == RESET_CYCLE - 1) begin
      rst <= 1'b1;
    end
    if (edge_count == RESET_CYCLE + 2) begin
      rst <= 1'b0;
    end

    // Next vector, then idle
    if (edge_count < vectors.size()) begin
      drive(vectors[edge_count]);
    end else begin
      in_valid <= 1'b0;
    end

    if (edge_count == vectors.size() + LATENCY + 1) begin
      $display("lane: %0d vectors, %0d outputs checked, %0d dropped by reset", vectors.size(),
               expected_outputs, dropped);
      $display("lane: clock gate closed on %0d idle edges", gated_edges);
      $display("lane: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed == 0 || passed != expected_outputs || gated_edges == 0) begin
        $fatal(1, "lane test failed");
      end
      $finish;
    end
  end

  // The gated clock must stay low once the lane has been empty for a full
  // pipeline depth. It is sampled just after the edge, while clk is high.
  always @(posedge clk) begin
    #0.1;
    if (idle_cycles >= LATENCY) begin
      if (dut.gclk !== 1'b0) begin
        failed++;
        $display("FAIL gate open at idle edge %0d", edge_count);
      end else begin
        gated_edges++;
      end
    end
  end

endmodule
