--- a/tb/kkr_tb.sv
+++ b/tb/kkr_tb.sv
@@ -151,6 +151,7 @@
   real   pclk_period = 5.0;
   real   pclk_phase  = 0.0;
   int    seed        = 1;
+  int    rounds      = 1;
   string test_name   = "frame";
   string case_name   = "cell";
   string vector_dir  = "tests/cases";
@@ -1999,9 +2000,14 @@
   task automatic test_reset_sweep();
     power_on_reset();
     check_reset_values();
-    for (int mode = 0; mode < 3; mode++) begin
-      for (int step = -10; step <= 60; step += (mode == 0 ? 1 : 2)) begin
-        sweep_point(mode, (step + 20 + mode) % 6, real'(step) + random_ns(999));
+
+    // a later round draws its points as a run of the next seed would
+    for (int round = 0; round < rounds; round++) begin
+      if (round > 0) void'($urandom(seed + round));
+      for (int mode = 0; mode < 3; mode++) begin
+        for (int step = -10; step <= 60; step += (mode == 0 ? 1 : 2)) begin
+          sweep_point(mode, (step + 20 + mode) % 6, real'(step) + random_ns(999));
+        end
       end
     end
     reset_pulse_core(RESET_MIN_NS);
@@ -2114,7 +2120,7 @@
     wait_reset_recovery();
   endtask
 
-  task automatic test_reset_random();
+  task automatic reset_random_pass();
     // random inputs and reset levels from the start
     drive_rst_n(1'($urandom_range(1, 0)));
     drive_presetn(1'($urandom_range(1, 0)));
@@ -2162,6 +2168,230 @@
     check_reset_values();
   endtask
 
+  // A later pass draws from the next seed and starts as the run does. Its
+  // random bus and pixels may land any transfer, so the checks wait for both
+  // resets again, as at power-up, and no kernel word is known.
+  task automatic test_reset_random();
+    for (int pass = 0; pass < rounds; pass++) begin
+      if (pass > 0) begin
+        void'($urandom(seed + pass));
+        core_checks_on = 1'b0;
+        apb_checks_on  = 1'b0;
+        foreach (kern_known[i]) kern_known[i] = 1'b0;
+      end
+      reset_random_pass();
+    end
+  endtask
+
+  // =========================================================================
+  // Test: STATUS in each cycle around admission and commitment
+  // =========================================================================
+
+  localparam real AIM_MARGIN = 0.01;
+
+  // pixel at edge 4,096
+  localparam int TAIL_NONE  = 0;
+  localparam int TAIL_START = 1;
+  localparam int TAIL_LONG  = 2;
+
+  real clk_rise_at      = 0.0;
+  real clk_rise_before  = 0.0;
+  real pclk_rise_at     = 0.0;
+  real pclk_rise_before = 0.0;
+  int  aim_lag          = 0;
+
+  always @(posedge clk) begin
+    clk_rise_before = clk_rise_at;
+    clk_rise_at     = $realtime;
+  end
+
+  always @(posedge pclk) begin
+    pclk_rise_before = pclk_rise_at;
+    pclk_rise_at     = $realtime;
+  end
+
+  // The clocks keep their periods to the picosecond, so the pclk edges ahead
+  // are known. A setup phase sampled by one that lies clear of every clk edge
+  // crosses in the same number of clk edges each time, whatever the address.
+  task automatic aim_transfer(input int after, output int sample_edge, output real setup_at);
+    real period;
+    real cycle;
+    real rise;
+    real phase;
+    int  ahead;
+    @(negedge clk);
+    period      = pclk_rise_at - pclk_rise_before;
+    cycle       = clk_rise_at - clk_rise_before;
+    rise        = pclk_rise_at;
+    sample_edge = -1;
+    setup_at    = 0.0;
+    for (int tries = 0; tries < 4000 && sample_edge < 0; tries++) begin
+      rise  = rise + period;
+      ahead = int'($floor((rise - clk_rise_at) / cycle));
+      phase = rise - clk_rise_at - real'(ahead) * cycle;
+      if (edge_count + ahead >= after && phase >= AIM_MARGIN && cycle - phase >= AIM_MARGIN) begin
+        sample_edge = edge_count + ahead;
+        setup_at    = rise - period / 2.0;
+      end
+    end
+    if (sample_edge < 0) begin
+      fail("bench stimulus: no pclk edge clear of the clk edges to aim a transfer at");
+      finish_run();
+    end
+  endtask
+
+  // setup at the aimed edge
+  task automatic aim_check(int sample_edge, real setup_at);
+    #(delay_to(setup_at + pclk_period / 4.0));
+    @(posedge pclk);
+    if (edge_count != sample_edge || apb_psel !== 1'b1 || apb_penable !== 1'b0) begin
+      fail($sformatf("bench stimulus: setup phase not sampled after clk edge %0d (edge %0d, psel %b, penable %b)",
+                     sample_edge, edge_count, apb_psel, apb_penable));
+    end
+  endtask
+
+  // The model can't follow a CTRL write that meets a first pixel, so the
+  // probe's transfers go to the bus directly, and a core reset after it puts
+  // the core and the model back in step.
+  task automatic aim_probe(int offset, output bit admitted, output int end_offset);
+    logic [31:0] errors;
+    logic [31:0] drops;
+    logic [31:0] rdata;
+    bit          slverr;
+    bit          done;
+    bit          ended;
+    int          sample_edge;
+    real         setup_at;
+
+    // ENABLE against a first pixel
+    aim_transfer(edge_count + 20, sample_edge, setup_at);
+    push_pixel(1'b1, 1'b1, 1'b1, 12'($urandom), -1);
+    apb_acquire();
+    fork
+      apb_raw(1'b1, ADDR_CTRL, 32'h1, setup_at, done, slverr, rdata);
+      stream_play(sample_edge + offset);
+      aim_check(sample_edge, setup_at);
+    join
+    ended      = done && !slverr;
+    end_offset = x_end_edge - sample_edge;
+
+    // admitted, or dropped
+    idle_cycles(8);
+    apb_raw(1'b0, ADDR_ERROR_COUNT, 32'h0, 0.0, done, slverr, errors);
+    ended = ended && done && !slverr;
+    apb_raw(1'b0, ADDR_DROP_COUNT, 32'h0, 0.0, done, slverr, drops);
+    ended     = ended && done && !slverr;
+    apb_owner = 1'b0;
+    admitted  = errors == 1 && drops == 0;
+    if (!ended || !(admitted || (errors == 0 && drops == 1))) begin
+      fail($sformatf("CTRL probe at offset %0d: ERROR_COUNT %0d and DROP_COUNT %0d after one first pixel",
+                     offset, errors, drops));
+    end
+
+    reset_pulse_core(RESET_MIN_NS);
+    wait_reset_recovery();
+  endtask
+
+  // A CTRL write performed at edge e is seen by first pixels from edge e + 1
+  // on, and a read performed at edge e returns the cycle after edge e - 1.
+  task automatic aim_calibrate();
+    bit admitted;
+    int end_offset;
+    int offset;
+
+    // first admitting offset
+    offset   = 0;
+    admitted = 1'b0;
+    while (!admitted) begin
+      aim_probe(offset, admitted, end_offset);
+      if (!admitted) begin
+        if (offset > end_offset) begin
+          fail($sformatf("CTRL write ending at offset %0d not seen by a first pixel at offset %0d",
+                         end_offset, offset));
+          finish_run();
+        end
+        offset++;
+      end
+    end
+    if (offset == 0) fail("CTRL write seen by a first pixel at the edge before its setup phase");
+    aim_probe(offset + 1, admitted, end_offset);
+    if (!admitted) fail($sformatf("CTRL write admits a first pixel at offset %0d but not at %0d", offset, offset + 1));
+
+    aim_lag = offset - 2;
+    note($sformatf("a transfer aimed at the pclk edge after clk edge e is performed at edge e + %0d", offset - 1));
+  endtask
+
+  function automatic int status_expected(int tail, int at);
+    if (at < 0) return STATUS_IDLE;
+    if (at < FRAME_PIXELS) return STATUS_INTAKE;
+    if (tail == TAIL_LONG) return STATUS_IDLE;
+    return STATUS_ENGINE;
+  endfunction
+
+  // one read per frame
+  task automatic status_trial(string name, int tail, int at, output logic [31:0] value);
+    bit  slverr;
+    bit  done;
+    int  sample_edge;
+    int  start;
+    int  expected;
+    real setup_at;
+
+    // frame and read
+    apb_check(1'b1, ADDR_CTRL, 32'h1, 1'b0);
+    aim_transfer(edge_count + 20 + (at > 0 ? at : 0), sample_edge, setup_at);
+    start = sample_edge + aim_lag - at;
+    push_case_pixels(0, FRAME_PIXELS);
+    if (tail == TAIL_START) push_case_pixels(0, 1);
+    if (tail == TAIL_LONG) push_pixel(1'b1, 1'b0, 1'b1, 12'($urandom), -1);
+    fork
+      stream_play(start);
+      apb_access(1'b0, ADDR_STATUS, 32'h0, value, slverr, done, setup_at);
+      aim_check(sample_edge, setup_at);
+    join
+
+    // value read, and the model's
+    expected = status_expected(tail, at);
+    if (!done || slverr) begin
+      fail($sformatf("STATUS read in the cycle after edge %0d of %s did not end normally", at, name));
+    end else if (value !== 32'(expected)) begin
+      fail($sformatf("STATUS read %h in the cycle after edge %0d of %s (clk edge %0d), expected %h",
+                     value, at, name, start + at, 32'(expected)));
+    end
+    if (status_set(start + at, start + at) != 1 << expected) begin
+      fail($sformatf("bench model: STATUS set %b after edge %0d of %s", status_set(start + at, start + at), at, name));
+    end
+
+    // counts, then a core reset
+    expect_counts(0, tail == TAIL_START ? 1 : 0, tail == TAIL_LONG ? 1 : 0);
+    reset_pulse_core(RESET_MIN_NS);
+    wait_reset_recovery();
+  endtask
+
+  task automatic status_sweep(string name, int tail, int first);
+    logic [31:0] value;
+    string       text;
+    text = "";
+    for (int at = first; at < first + 8; at++) begin
+      status_trial(name, tail, at, value);
+      text = {text, $sformatf(" %0h", value)};
+    end
+    note($sformatf("STATUS after edges %0d to %0d of %s:%s", first, first + 7, name, text));
+  endtask
+
+  task automatic test_status();
+    power_on_reset();
+    check_reset_values();
+    configure_case(1'b1, 2);
+    aim_calibrate();
+
+    // admission, then commitment
+    status_sweep("a lone frame", TAIL_NONE, -3);
+    status_sweep("a lone frame", TAIL_NONE, FRAME_PIXELS - 3);
+    status_sweep("a frame and a first pixel at edge 4096", TAIL_START, FRAME_PIXELS - 3);
+    status_sweep("a frame with a long fault", TAIL_LONG, FRAME_PIXELS - 3);
+  endtask
+
   // =========================================================================
   // Run
   // =========================================================================
@@ -2175,6 +2405,7 @@
       "reset_apb":    test_reset_apb();
       "reset_sweep":  test_reset_sweep();
       "reset_random": test_reset_random();
+      "status":       test_status();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     drain_fields();
@@ -2189,6 +2420,7 @@
       "faults":     return 500000.0;
       "reset_core": return 500000.0;
       "reset_apb":  return 300000.0;
+      "status":     return 400000.0;
       default:      return 200000.0;
     endcase
   endfunction
@@ -2197,6 +2429,7 @@
     real offset;
     void'($value$plusargs("period_ns=%f", clk_period));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("rounds=%d", rounds));
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("vectors=%s", vector_dir));
