// ===========================================================================
// tb_datapath.sv  Schedule, routing and timeline test of the datapath
// ===========================================================================

module tb_datapath;

  parameter int LANES = 2;

  localparam int G        = 8 / LANES;
  localparam int PASS_LEN = 256 * G;
  localparam int E1       = 4110;
  localparam int R        = E1 + 36 * PASS_LEN - G + 16;
  localparam int SPACING  = R + 2048 - E1;

  // -------------------------------------------------------------------------
  // Clock and device
  // -------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic [11:0] pix_data = '0;
  logic        fld_valid;
  logic        fld_sof;
  logic        fld_sol;
  logic [63:0] fld_data;
  logic [7:0]  scan_out;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  always #5 clk = ~clk;

  kkr #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_sol     (pix_sof),
    .pix_data    (pix_data),
    .fld_valid   (fld_valid),
    .fld_sof     (fld_sof),
    .fld_sol     (fld_sol),
    .fld_data    (fld_data),
    .pclk        (clk),
    .presetn     (rst_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (14'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Reference schedule
  // -------------------------------------------------------------------------

  localparam int KERNEL = 0;
  localparam int FA0    = 1;
  localparam int FA1    = 2;
  localparam int FB0    = 3;
  localparam int FB1    = 4;
  localparam int INTAKE = 5;

  string macro_name [6] = '{"kernel", "fa0", "fa1", "fb0", "fb1", "intake"};

  int pairing [1:36] = '{5, 4, 3, 2, 1, 0, 0, 1, 2, 3, 4, 5,
                         5, 4, 3, 2, 1, 0, 11, 10, 9, 8, 7, 6,
                         0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};

  function automatic bit forward(int pass);
    return (pass >= 1 && pass <= 6) || (pass >= 13 && pass <= 24);
  endfunction

  function automatic int parity9(int word);
    return $countones(word & 511) % 2;
  endfunction

  function automatic int first_word(int group, int z);
    return ((group >> z) << (z + 1)) | (group & ((1 << z) - 1));
  endfunction

  function automatic int word_shift(int pass);
    return (pairing[pass] >= 3) ? pairing[pass] - 3 : 0;
  endfunction

  function automatic int twiddle(int n, int b);
    int j;
    int l;
    j = (b < 6) ? (n & 63) : ((n >> 6) & 63);
    l = b % 6;
    return ((j % (1 << l)) << (15 - l)) & 16'hFFFF;
  endfunction

  function automatic int expected_angle(int pass, int n);
    int sum;
    int b;
    sum = 0;
    if (pass > 1 && forward(pass - 1)) begin
      b = pairing[pass - 1];
      if ((n >> b) & 1) begin
        sum = sum - twiddle(n, b);
      end
    end
    if (!forward(pass)) begin
      b = pairing[pass];
      if ((n >> b) & 1) begin
        sum = sum + twiddle(n, b);
      end
    end
    return sum & 16'hFFFF;
  endfunction

  function automatic int expected_gain(int pass, int n);
    int f;
    if (pass != 7) begin
      return 1;
    end
    f = 0;
    for (int i = 0; i < 6; i++) begin
      f = f | (((n >> i) & 1) << (5 - i));
    end
    if (f == 0 || f == 32) begin
      return 1;
    end
    return (f < 32) ? 2 : 0;
  endfunction

  function automatic logic [15:0] kernel_entry(int n);
    return 16'((n * 40503) ^ 16'h5A5A);
  endfunction

  // Expected macro accesses, by absolute edge
  typedef struct {
    int macro;
    bit write;
    int addr;
    int frame;
    int pass;
    int word;
  } access_t;

  access_t expected [int][$];

  int frame_start [int];
  int frames_started;

  task automatic plan_frame(int number, int start);
    int e;
    int z;
    int w0;
    int w1;
    int words [2];
    int bank;
    for (int a = 0; a < 256; a++) begin
      expected[start + 4109 - 255 + a].push_back('{INTAKE, 1'b1, a, number, 0, a});
    end
    for (int pass = 1; pass <= 36; pass++) begin
      z = word_shift(pass);
      for (int g = 0; g < 256; g++) begin
        e  = start + E1 + PASS_LEN * (pass - 1) + G * g;
        w0 = first_word(g, z);
        w1 = w0 + (1 << z);
        words[0] = w0;
        words[1] = w1;
        if (pass == 1) begin
          expected[e].push_back('{INTAKE, 1'b0, g, number, pass, g});
        end
        if (pass == 25) begin
          expected[e].push_back('{KERNEL, 1'b0, g, number, pass, g});
        end
        for (int i = 0; i < 2; i++) begin
          bank = parity9(words[i]);
          if (pass > 1) begin
            expected[e].push_back('{(pass % 2 == 0) ? FA0 + bank : FB0 + bank, 1'b0, words[i] & 255, number, pass, words[i]});
          end
          expected[e + 15].push_back('{(pass % 2 == 1) ? FA0 + bank : FB0 + bank, 1'b1, words[i] & 255, number, pass, words[i]});
        end
      end
    end
    for (int k = 0; k < 512; k++) begin
      e = start + R + 4 * k;
      expected[e].push_back('{FB0 + parity9(k), 1'b0, k & 255, number, 37, k});
    end
  endtask

  // -------------------------------------------------------------------------
  // Edge counter and stimulus
  // -------------------------------------------------------------------------

  int edge_count = 0;
  int errors = 0;
  int checked_accesses = 0;
  int checked_writes = 0;
  int checked_pairs = 0;
  int checked_lane_inputs = 0;
  int field_pairs [int];

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, text);
    end
  endtask

  // -------------------------------------------------------------------------
  // Macro pin check
  // -------------------------------------------------------------------------

  // Sampled at the falling edge, so the values are those that the next
  // rising edge, edge_count + 1, takes.
  logic [5:0]       pin_ce;
  logic [5:0]       pin_we;
  logic [5:0][7:0]  pin_addr;
  logic [5:0][255:0] pin_wdata;

  assign pin_ce    = {dut.u_mem_intake.ce, dut.u_mem_fb1.ce, dut.u_mem_fb0.ce, dut.u_mem_fa1.ce, dut.u_mem_fa0.ce, dut.u_mem_kernel.ce};
  assign pin_we    = {dut.u_mem_intake.we, dut.u_mem_fb1.we, dut.u_mem_fb0.we, dut.u_mem_fa1.we, dut.u_mem_fa0.we, dut.u_mem_kernel.we};
  assign pin_addr  = {dut.u_mem_intake.addr, dut.u_mem_fb1.addr, dut.u_mem_fb0.addr, dut.u_mem_fa1.addr, dut.u_mem_fa0.addr, dut.u_mem_kernel.addr};
  assign pin_wdata = {dut.u_mem_intake.wdata, dut.u_mem_fb1.wdata, dut.u_mem_fb0.wdata, dut.u_mem_fa1.wdata, dut.u_mem_fa0.wdata, dut.u_mem_kernel.wdata};

  bit tracking = 1'b0;

  always @(negedge clk) begin
    int      e;
    bit      found [6];
    access_t list [$];
    e = edge_count + 1;
    if (tracking) begin
      list.delete();
      if (expected.exists(e)) begin
        list = expected[e];
      end
      for (int m = 0; m < 6; m++) begin
        found[m] = 1'b0;
      end
      foreach (list[i]) begin
        access_t a;
        a = list[i];
        found[a.macro] = 1'b1;
        checked_accesses++;
        if (pin_ce[a.macro] !== 1'b1 || pin_we[a.macro] !== a.write || pin_addr[a.macro] !== 8'(a.addr)) begin
          fail($sformatf("%s: expected %s of address %0d for pass %0d word %0d, pins ce %b we %b address %0d",
                         macro_name[a.macro], a.write ? "write" : "read", a.addr, a.pass, a.word,
                         pin_ce[a.macro], pin_we[a.macro], pin_addr[a.macro]));
        end else if (a.write && a.pass > 0) begin
          checked_writes++;
          for (int s = 0; s < 8; s++) begin
            logic [15:0] re;
            logic [15:0] im;
            re = pin_wdata[a.macro][32 * s +: 16];
            im = pin_wdata[a.macro][32 * s + 16 +: 16];
            if (re !== {4'(a.frame), 12'(8 * a.word + s)} || im !== 16'(a.pass)) begin
              fail($sformatf("%s: pass %0d word %0d slot %0d holds %h %h", macro_name[a.macro], a.pass, a.word, s, re, im));
            end
          end
        end
      end
      for (int m = 0; m < 6; m++) begin
        // Register traffic to the kernel port is outside the schedule
        if (!found[m] && pin_ce[m] !== 1'b0 && !(m == KERNEL && !dut.u_seq.pass_active)) begin
          fail($sformatf("%s: unexpected access ce %b we %b address %0d", macro_name[m], pin_ce[m], pin_we[m], pin_addr[m]));
        end
      end
      expected.delete(e);
    end
  end

  // -------------------------------------------------------------------------
  // Lane input check
  // -------------------------------------------------------------------------

  // The stand-in lanes carry sample and pass numbers in the data, so the
  // select's gains are held at 1. The sequencer's gains are checked as they
  // leave it, one cycle ahead of the lane inputs.
  initial begin
    force dut.select_a_gain = {LANES{2'd1}};
    force dut.select_b_gain = {LANES{2'd1}};
    force dut.select_kernel = '0;
  end

  logic [LANES-1:0][3:0] select_gain;

  always @(posedge clk) begin
    select_gain <= dut.u_seq.dup_select_gain;
  end

  int lane_seen [int];

  always @(negedge clk) begin
    int e;
    int start;
    int t;
    int pass;
    int g;
    int b;
    int z;
    int w0;
    int n_a;
    int n_b;
    int number;
    e = edge_count + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.lane_valid[lane] === 1'b1 && tracking) begin
        number = int'(dut.in_a_re[lane][15:12]);
        start  = frame_start.exists(number) ? frame_start[number] : 0;
        t      = e - start - E1 - 3;
        pass   = t / PASS_LEN + 1;
        g      = (t % PASS_LEN) / G;
        b      = pairing[pass];
        z      = word_shift(pass);
        w0     = first_word(g, z);
        n_a    = int'(dut.in_a_re[lane][11:0]);
        n_b    = int'(dut.in_b_re[lane][11:0]);
        checked_lane_inputs++;
        if (!frame_start.exists(number) || t < 0 || pass > 36) begin
          fail($sformatf("lane %0d: input outside a pass, sample %0d", lane, n_a));
        end else begin
          if (((n_a >> b) & 1) != 0 || n_b != n_a + (1 << b)) begin
            fail($sformatf("lane %0d pass %0d: pair %0d %0d does not match bit %0d", lane, pass, n_a, n_b, b));
          end
          if ((n_a >> 3) != w0 && (n_a >> 3) != w0 + (1 << z)) begin
            fail($sformatf("lane %0d pass %0d group %0d: sample %0d is not in the group", lane, pass, g, n_a));
          end
          if (dut.in_a_im[lane] !== 16'(pass - 1) || dut.in_b_im[lane] !== 16'(pass - 1)) begin
            fail($sformatf("lane %0d pass %0d: imaginary parts %0d %0d", lane, pass, dut.in_a_im[lane], dut.in_b_im[lane]));
          end
          if (dut.in_b_re[lane][15:12] !== 4'(number)) begin
            fail($sformatf("lane %0d pass %0d: B sample from another frame", lane, pass));
          end
          if ({dut.lane_a_twiddle[lane], 10'd0} !== 16'(expected_angle(pass, n_a)) || {dut.lane_b_twiddle[lane], 10'd0} !== 16'(expected_angle(pass, n_b))) begin
            fail($sformatf("lane %0d pass %0d samples %0d %0d: angles %h %h, expected %h %h", lane, pass, n_a, n_b,
                           {dut.lane_a_twiddle[lane], 10'd0}, {dut.lane_b_twiddle[lane], 10'd0}, expected_angle(pass, n_a), expected_angle(pass, n_b)));
          end
          if (select_gain[lane][1:0] !== 2'(expected_gain(pass, n_a)) || select_gain[lane][3:2] !== 2'(expected_gain(pass, n_b))) begin
            fail($sformatf("lane %0d pass %0d samples %0d %0d: gains %0d %0d", lane, pass, n_a, n_b,
                           select_gain[lane][1:0], select_gain[lane][3:2]));
          end
          if (dut.lane_rebuild[lane] !== (pass == 13) || dut.lane_kernel[lane] !== (pass == 25)) begin
            fail($sformatf("lane %0d pass %0d: mode bits %b %b", lane, pass, dut.lane_rebuild[lane], dut.lane_kernel[lane]));
          end
          if (pass == 25 && (dut.in_a_kangle[lane] !== 15'(kernel_entry(n_a)) || dut.in_b_kangle[lane] !== 15'(kernel_entry(n_b)))) begin
            fail($sformatf("lane %0d pass 25 samples %0d %0d: kernel angles %h %h", lane, n_a, n_b, dut.in_a_kangle[lane], dut.in_b_kangle[lane]));
          end
          lane_seen[(number * 64 + pass) * 4096 + n_a]++;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Field stream and status check
  // -------------------------------------------------------------------------

  int last_pair_edge [int];
  int busy_edges [int];

  always @(negedge clk) begin
    int e;
    int number;
    int q;
    e = edge_count + 1;
    if (tracking && fld_valid === 1'b1) begin
      number = int'(fld_data[15:12]);
      q      = frame_start.exists(number) ? e - frame_start[number] - (R + 4) : -1;
      checked_pairs++;
      field_pairs[number]++;
      if (q < 0 || q > 2047) begin
        fail($sformatf("field pair of frame %0d at edge %0d after its first pixel", number, q + R + 4));
      end else begin
        if (fld_data !== {16'd36, 4'(number), 12'(2 * q + 1), 16'd36, 4'(number), 12'(2 * q)}) begin
          fail($sformatf("field pair %0d of frame %0d is %h", q, number, fld_data));
        end
        if (fld_sof !== (q == 0) || fld_sol !== (q % 32 == 0)) begin
          fail($sformatf("field pair %0d: markers %b %b", q, fld_sof, fld_sol));
        end
        if (dut.ev_done !== (q == 2047)) begin
          fail($sformatf("field pair %0d: done pulse %b", q, dut.ev_done));
        end
        if (q == 2047) begin
          last_pair_edge[number] = e - frame_start[number];
        end
      end
    end else if (tracking) begin
      if (fld_sof !== 1'b0 || fld_sol !== 1'b0 || fld_data !== '0 || dut.ev_done !== 1'b0) begin
        fail("field outputs not 0 while no pair is sent");
      end
    end
  end

  // STATUS.ENGINE must cover every cycle from the commit pulse to the last
  // field pair of each frame, and no other cycle.
  always @(negedge clk) begin
    int e;
    bit busy_due;
    e = edge_count + 1;
    busy_due = 1'b0;
    foreach (frame_start[f]) begin
      if (e >= frame_start[f] + 4097 && e <= frame_start[f] + R + 4 + 2047) begin
        busy_due = 1'b1;
      end
    end
    if (tracking && dut.engine_busy !== busy_due) begin
      fail($sformatf("engine busy is %b, expected %b", dut.engine_busy, busy_due));
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // Drive a first pixel so that the next rising edge samples it
  task automatic first_pixel(int number);
    @(posedge clk);
    #1;
    pix_valid = 1'b1;
    pix_sof   = 1'b1;
    pix_data  = 12'(number);
    frame_start[number] = edge_count + 1;
    plan_frame(number, edge_count + 1);
    @(posedge clk);
    #1;
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
  endtask

  initial begin
    int lost_reads;
    $display("LANES %0d: group period %0d, pass %0d cycles, R %0d, spacing %0d", LANES, G, PASS_LEN, R, SPACING);
    wait_edges(5);
    #1;
    rst_n = 1'b1;
    wait_edges(10);
    tracking = 1'b1;

    // Frames 1 and 2 at the smallest spacing, so that the read-out of one
    // runs while the next one is committed and starts its passes
    first_pixel(1);
    wait_edges(SPACING - 2);
    first_pixel(2);
    wait_edges(R + 2048 + 40);

    // Frame 3 is lost to a reset in pass 20
    first_pixel(3);
    wait_edges(E1 + 19 * PASS_LEN + 100);
    #1;
    rst_n = 1'b0;
    tracking = 1'b0;
    expected.delete();
    frame_start.delete(3);

    // The core is in reset from the third edge, and the fourth edge clears
    // the gated formatter
    wait_edges(4);
    repeat (6) begin
      @(negedge clk);
      if (pin_ce !== '0 || pin_we !== '0 || fld_valid !== 1'b0 || fld_data !== '0) begin
        fail($sformatf("reset: macro enables %b %b, field valid %b", pin_ce, pin_we, fld_valid));
      end
    end
    #1;
    rst_n = 1'b1;
    wait_edges(100);
    if (dut.fld_valid !== 1'b0 || dut.engine_busy !== 1'b0) begin
      fail("frame survived the reset");
    end
    tracking = 1'b1;

    // Frame 4 after the reset
    first_pixel(4);
    wait_edges(R + 2048 + 40);

    // Coverage of the lane inputs: every A sample once per pass
    foreach (frame_start[f]) begin
      for (int pass = 1; pass <= 36; pass++) begin
        int count;
        count = 0;
        for (int n = 0; n < 4096; n++) begin
          if (lane_seen.exists((f * 64 + pass) * 4096 + n)) begin
            if (lane_seen[(f * 64 + pass) * 4096 + n] != 1) begin
              fail($sformatf("frame %0d pass %0d sample %0d entered the lanes %0d times", f, pass, n, lane_seen[(f * 64 + pass) * 4096 + n]));
            end
            count++;
          end
        end
        if (count != 2048) begin
          fail($sformatf("frame %0d pass %0d: %0d pairs entered the lanes", f, pass, count));
        end
      end
      if (!last_pair_edge.exists(f) || field_pairs[f] != 2048) begin
        fail($sformatf("frame %0d: %0d field pairs", f, field_pairs[f]));
      end else begin
        $display("frame %0d: first pair at edge %0d, last at %0d after the first pixel", f, last_pair_edge[f] - 2047, last_pair_edge[f]);
      end
    end
    lost_reads = 0;
    foreach (expected[e]) begin
      lost_reads += expected[e].size();
    end
    if (lost_reads != 0) begin
      fail($sformatf("%0d planned accesses never checked", lost_reads));
    end
    if (dut.u_regs.reads_checked != 2) begin
      fail($sformatf("%0d kernel read-backs checked since the reset, expected 2", dut.u_regs.reads_checked));
    end

    $display("checked %0d macro accesses (%0d writes), %0d lane inputs, %0d field pairs",
             checked_accesses, checked_writes, checked_lane_inputs, checked_pairs);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
