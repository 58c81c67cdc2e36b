--- a/tb/kkr_tb.sv
+++ b/tb/kkr_tb.sv
@@ -67,6 +67,11 @@
   localparam int FAULT_ROW   = 3;
   localparam int FAULT_LONG  = 4;
 
+  localparam logic [31:0] CTRL_ENABLE = 32'h1;
+  localparam logic [31:0] CTRL_SINGLE = 32'h2;
+
+  localparam int MEET_SPAN = 40;
+
   typedef enum int {
     R_ID, R_CTRL, R_STATUS, R_IRQ_STATUS, R_IRQ_ENABLE, R_DARK,
     R_FRAME_COUNT, R_DROP_COUNT, R_ERROR_COUNT, R_BG, R_KERNEL, R_NONE
@@ -331,6 +336,17 @@
     end
   endfunction
 
+  // an event that the model can't decide, so that only the upper bounds grow
+  function automatic void count_maybe(int slot);
+    span_total[slot]++;
+    if (span_hi[slot] < COUNT_MAX) span_hi[slot]++;
+    span_push(slot);
+    flag_event_edge[slot] = edge_count;
+    span_hi[SLOT_FLAGS] |= (1 << slot);
+    span_push(SLOT_FLAGS);
+    irq_touch();
+  endfunction
+
   // value in force at an edge, and the bounds over a window of edges
   function automatic span_t span_at(int slot, int target);
     span_t found;
@@ -457,6 +473,7 @@
   int field_errors_here = 0;
 
   int drive_index = -1;
+  bit meet_probe  = 1'b0;
 
   function automatic void frame_fault(int kind);
     fault_total[kind]++;
@@ -477,11 +494,20 @@
 
   function automatic void frame_judge(int k, bit sol, int index);
     bit busy;
+
+    // a probe against a CTRL write: dropped, or admitted and faulty
+    if (meet_probe) begin
+      count_maybe(SLOT_DROPS);
+      count_maybe(SLOT_ERRORS);
+      return;
+    end
+
     if (ctrl_writes_in_flight != 0 || cfg_alt_valid[CFG_CTRL]) begin
       fail("bench stimulus: a first pixel while ENABLE is uncertain");
     end
     busy = have_commit && (k - commit_start <= OCCUPANCY - 1);
     if (cfg_val[CFG_CTRL][0] && !busy) begin
+      if (cfg_val[CFG_CTRL][1]) cfg_val[CFG_CTRL][0] = 1'b0;
       admitted_total++;
       open_active = 1'b1;
       open_start  = k;
@@ -692,6 +718,7 @@
   int          x_start_edge  = 0;
   int          x_end_edge    = 0;
   int          x_access      = 0;
+  real         x_setup_time  = 0.0;
 
   function automatic reg_kind_t decode(logic [13:0] addr, output int index);
     logic [13:0] word;
@@ -945,6 +972,7 @@
     x_wdata       = wdata;
     x_reset_touch = !rst_n || (pclk_since_rrise + 2 < 6);
     x_start_edge  = edge_count;
+    x_setup_time  = $realtime;
     apb_psel      = 1'b1;
     apb_penable   = 1'b0;
     apb_pwrite    = write;
@@ -1005,7 +1033,7 @@
 
   function automatic logic [31:0] write_mask(reg_kind_t kind);
     case (kind)
-      R_CTRL:       return 32'h0000_0001;
+      R_CTRL:       return 32'h0000_0003;
       R_IRQ_ENABLE: return 32'h0000_0007;
       R_DARK:       return 32'h0000_0FFF;
       R_BG:         return 32'h0000_FFFF;
@@ -1692,7 +1720,7 @@
     apb_expect(ADDR_KERNEL + 14'(4 * (word ^ 1)) + 14'h2, 32'h5A3C_F069);
 
     // locks while enabled and idle
-    apb_check(1'b1, ADDR_CTRL, 32'hFFFF_FFFF, 1'b0);
+    apb_check(1'b1, ADDR_CTRL, 32'hFFFF_FFFD, 1'b0);
     apb_expect(ADDR_CTRL, 32'h1);
     apb_expect(ADDR_STATUS, STATUS_IDLE);
     apb_check(1'b1, ADDR_DARK, 32'h001, 1'b1);
@@ -1747,6 +1775,213 @@
     clear_events();
     expect_counts(0, 0, 0);
     apb_check(1'b1, ADDR_CTRL, 32'h0, 1'b0);
+
+    meet_sweeps();
+  endtask
+
+  // =========================================================================
+  // Requests that meet, swept over the edges of a transfer
+  // =========================================================================
+
+  int meet_ref    = 0;
+  int meet_end    = 0;
+  int meet_drops  = 0;
+  int meet_errors = 0;
+
+  // Probe transfers are set up so that the pclk edge sampling the setup
+  // phase keeps clear of every clk edge by more than ten cycles of drift
+  // between the two clocks. The synchronizers then see each probe the same
+  // number of clk edges after that pclk edge (meet_ref), and an offset from
+  // meet_ref means the same edge in every trial.
+  task automatic meet_slot(output real setup_at);
+    real drift;
+    real margin;
+    real rise;
+    real phase;
+    bit  found;
+    drift  = pclk_period - clk_period * $floor(pclk_period / clk_period + 0.5);
+    margin = 0.01 + 10.0 * ((drift < 0.0 ? -drift : drift) + 0.001);
+    found  = 1'b0;
+    for (int tries = 0; tries < 4000 && !found; tries++) begin
+      @(negedge pclk);
+      rise     = $realtime + 1.5 * pclk_period;
+      phase    = rise / clk_period + 0.5;
+      meet_ref = int'($floor(phase));
+      phase    = (phase - real'(meet_ref)) * clk_period;
+      found    = phase >= margin && clk_period - phase >= margin;
+    end
+    if (!found) fail("bench stimulus: no pclk edge clear of the clk edges for a probe");
+    setup_at = $realtime + pclk_period;
+  endtask
+
+  // a write against first pixels on consecutive edges from meet_ref + offset
+  task automatic meet_trial(logic [13:0] addr, logic [31:0] wdata, int offset, int pixels);
+    logic [31:0] rdata;
+    bit          slverr;
+    bit          done;
+    real         setup_at;
+    meet_slot(setup_at);
+    for (int n = 0; n < pixels; n++) push_pixel(1'b1, 1'b1, 1'b1, 12'($urandom), -1);
+    fork
+      apb_access(1'b1, addr, wdata, rdata, slverr, done, setup_at);
+      stream_play(meet_ref + offset);
+      begin
+        #(delay_to(setup_at + pclk_period / 2.0));
+        if (edge_count != meet_ref) begin
+          fail($sformatf("bench stimulus: edge %0d at the probe's setup, expected %0d", edge_count, meet_ref));
+        end
+      end
+    join
+    if (!done || slverr || x_setup_time < setup_at - 0.01 || x_setup_time > setup_at + 0.01) begin
+      fail($sformatf("bench stimulus: probe set up at %0.3f ns, expected %0.3f ns", x_setup_time, setup_at));
+    end
+    if (x_end_edge - meet_ref < meet_end) meet_end = x_end_edge - meet_ref;
+    idle_cycles(8);
+  endtask
+
+  task automatic meet_counts(output int drops, output int errors);
+    logic [31:0] rdata;
+    apb_read(ADDR_DROP_COUNT, rdata);
+    drops      = int'(rdata) - meet_drops;
+    meet_drops = int'(rdata);
+    apb_read(ADDR_ERROR_COUNT, rdata);
+    errors      = int'(rdata) - meet_errors;
+    meet_errors = int'(rdata);
+  endtask
+
+  function automatic string meet_text(int codes [$]);
+    string text;
+    text = "";
+    foreach (codes[i]) text = {text, $sformatf(" %0d", codes[i])};
+    return text;
+  endfunction
+
+  // offset of the one switch from code_old to code_new, or -1
+  function automatic int meet_switch(int codes [$], int code_old, int code_new);
+    int index;
+    index = -1;
+    foreach (codes[i]) begin
+      if (index < 0 && codes[i] == code_new) index = i;
+      if (codes[i] != (index < 0 ? code_old : code_new)) return -1;
+    end
+    return index;
+  endfunction
+
+  // Each trial starts from CTRL = old_value and ends with a code of
+  // 100 * errors + 10 * drops + the CTRL value read afterwards.
+  task automatic meet_ctrl_sweep(string name, logic [31:0] old_value, logic [31:0] wdata, int pixels,
+                                 output int codes [$]);
+    logic [31:0] rdata;
+    int          drops;
+    int          errors;
+    codes.delete();
+    meet_end = 1000;
+    for (int offset = 0; offset < MEET_SPAN; offset++) begin
+      apb_check(1'b1, ADDR_CTRL, old_value, 1'b0);
+      meet_probe = 1'b1;
+      meet_trial(ADDR_CTRL, wdata, offset, pixels);
+      meet_probe = 1'b0;
+      meet_counts(drops, errors);
+      cfg_alt[CFG_CTRL]       = wdata & ~CTRL_ENABLE;
+      cfg_alt_valid[CFG_CTRL] = 1'b1;
+      apb_read(ADDR_CTRL, rdata);
+      codes.push_back(100 * errors + 10 * drops + int'(rdata));
+    end
+    note($sformatf("%s: CTRL %0d written over %0d, %0d first pixels from offset 0:%s",
+                   name, wdata, old_value, pixels, meet_text(codes)));
+  endtask
+
+  // a counter or flag clear against a dropped first pixel, after two drops
+  task automatic meet_clear_sweep(logic [13:0] addr, logic [31:0] wdata, output int codes [$]);
+    logic [31:0] rdata;
+    codes.delete();
+    meet_end = 1000;
+    for (int offset = 0; offset < MEET_SPAN; offset++) begin
+      push_pixel(1'b1, 1'b1, 1'b1, 12'h0, -1);
+      push_gap();
+      push_pixel(1'b1, 1'b1, 1'b1, 12'h0, -1);
+      stream_play();
+      meet_trial(addr, wdata, offset, 1);
+      apb_read(addr, rdata);
+      codes.push_back(int'(rdata));
+    end
+    note($sformatf("clear of %h against a drop from offset 0:%s", addr, meet_text(codes)));
+  endtask
+
+  task automatic meet_sweeps();
+    int codes [$];
+    int plain;
+    int point;
+    int rearm_point;
+    int clear_point;
+    apb_check(1'b1, ADDR_IRQ_ENABLE, 32'h0, 1'b0);
+    apb_check(1'b1, ADDR_CTRL, 32'h0, 1'b0);
+    clear_events();
+    if (have_commit) wait_edge(commit_start + OCCUPANCY);
+    meet_drops  = 0;
+    meet_errors = 0;
+
+    // CTRL write and a first pixel at one edge: the old ENABLE, either way
+    meet_ctrl_sweep("enable", 32'h0, CTRL_ENABLE, 1, codes);
+    plain = meet_switch(codes, 11, 101);
+    if (plain < 1 || plain > meet_end) begin
+      fail($sformatf("ENABLE written 1: admission does not switch once within the transfer:%s", meet_text(codes)));
+    end
+    meet_ctrl_sweep("disable", CTRL_ENABLE, 32'h0, 1, codes);
+    point = meet_switch(codes, 100, 10);
+    if (point != plain) begin
+      fail($sformatf("ENABLE written 0: switch at %0d, not at %0d:%s", point, plain, meet_text(codes)));
+    end
+
+    // the same with SINGLE at 1: admission and the clear switch together
+    meet_ctrl_sweep("single", CTRL_SINGLE, CTRL_SINGLE | CTRL_ENABLE, 1, codes);
+    point = meet_switch(codes, 13, 102);
+    if (point != plain) begin
+      fail($sformatf("ENABLE written 1 with SINGLE: switch at %0d, not at %0d:%s", point, plain, meet_text(codes)));
+    end
+
+    // SINGLE written 0 at edge 0 or 1 of an admitted frame: no clear is left
+    meet_ctrl_sweep("single off", CTRL_SINGLE | CTRL_ENABLE, CTRL_ENABLE, 1, codes);
+    if (meet_switch(codes, 101, 101) != 0) begin
+      fail($sformatf("SINGLE written 0 over an admission: not every trial admitted with CTRL 1 after:%s",
+                     meet_text(codes)));
+    end
+
+    // Re-arming at every edge of the frame's start, with first pixels at
+    // edges 0, 1 and 2. A write at edge 1 stands over the clear, and only
+    // the pixel at edge 2 sees it: one trial admits twice.
+    meet_ctrl_sweep("re-arm", CTRL_SINGLE | CTRL_ENABLE, CTRL_SINGLE | CTRL_ENABLE, 3, codes);
+    rearm_point = -1;
+    foreach (codes[i]) begin
+      if (rearm_point < 0 && codes[i] == 212) begin
+        rearm_point = i;
+      end else if (codes[i] != (rearm_point < 0 ? 123 : 122)) begin
+        rearm_point = -1;
+        break;
+      end
+    end
+    if (rearm_point < 1) begin
+      fail($sformatf("re-arming in the clearing cycle: no single trial with the written ENABLE standing:%s",
+                     meet_text(codes)));
+    end else if (rearm_point != plain - 2) begin
+      fail($sformatf("re-arming in the clearing cycle: write at edge 1 seen at offset %0d, expected %0d",
+                     rearm_point, plain - 2));
+    end
+
+    // counter and flag clears against their event: one switch, to 1
+    clear_events();
+    meet_clear_sweep(ADDR_DROP_COUNT, 32'h0, codes);
+    clear_point = meet_switch(codes, 0, 1);
+    if (clear_point < 1 || clear_point > meet_end) begin
+      fail($sformatf("DROP_COUNT clear against a drop: no single switch from 0 to 1:%s", meet_text(codes)));
+    end
+    meet_clear_sweep(ADDR_IRQ_STATUS, 32'h2, codes);
+    clear_point = meet_switch(codes, 0, 2);
+    if (clear_point < 1 || clear_point > meet_end) begin
+      fail($sformatf("IRQ_STATUS clear against a drop: no single switch from 0 to 1:%s", meet_text(codes)));
+    end
+    clear_events();
+    apb_check(1'b1, ADDR_CTRL, 32'h0, 1'b0);
   endtask
 
   // =========================================================================
@@ -2393,6 +2628,163 @@
   endtask
 
   // =========================================================================
+  // Test: single-frame capture
+  // =========================================================================
+
+  // one frame admitted and processed, with ENABLE cleared behind it
+  task automatic single_capture();
+    int start;
+    apb_check(1'b1, ADDR_CTRL, CTRL_SINGLE | CTRL_ENABLE, 1'b0);
+    start = edge_count + 20;
+    fork
+      send_frame(start);
+      begin
+        wait_edge(start + 600);
+        apb_expect(ADDR_CTRL, CTRL_SINGLE);
+        apb_expect(ADDR_STATUS, STATUS_INTAKE);
+      end
+    join
+    drain_fields();
+    apb_expect(ADDR_CTRL, CTRL_SINGLE);
+    apb_expect(ADDR_STATUS, STATUS_IDLE);
+  endtask
+
+  task automatic test_single();
+    int    slots [$];
+    int    start;
+    string first_case;
+    power_on_reset();
+    check_reset_values();
+    configure_case();
+    apb_check(1'b1, ADDR_IRQ_ENABLE, 32'h7, 1'b0);
+
+    // read-back, and SINGLE alone leaves the configuration open
+    apb_check(1'b1, ADDR_CTRL, CTRL_SINGLE, 1'b0);
+    apb_expect(ADDR_CTRL, CTRL_SINGLE);
+    apb_check(1'b1, ADDR_DARK, {20'd0, case_dark[0][11:0]}, 1'b0);
+    apb_check(1'b1, ADDR_CTRL, 32'hFFFF_FFFF, 1'b0);
+    apb_expect(ADDR_CTRL, CTRL_SINGLE | CTRL_ENABLE);
+    apb_check(1'b1, ADDR_DARK, {20'd0, case_dark[0][11:0]}, 1'b1);
+    apb_check(1'b1, ADDR_CTRL, 32'hFFFF_FFFC, 1'b0);
+    apb_expect(ADDR_CTRL, 32'h0);
+    apb_check(1'b1, ADDR_CTRL, CTRL_ENABLE, 1'b0);
+    apb_expect(ADDR_CTRL, CTRL_ENABLE);
+    apb_check(1'b1, ADDR_CTRL, CTRL_SINGLE | CTRL_ENABLE, 1'b0);
+    apb_expect(ADDR_CTRL, CTRL_SINGLE | CTRL_ENABLE);
+
+    // one frame of four: back to back, at the end of the occupancy and later
+    start = edge_count + 30;
+    slots = '{start, start + FRAME_PIXELS, start + OCCUPANCY, start + OCCUPANCY + FRAME_PIXELS + 7};
+    fork
+      send_frames(slots);
+      begin
+        wait_edge(start + 600);
+        apb_expect(ADDR_CTRL, CTRL_SINGLE);
+        apb_expect(ADDR_STATUS, STATUS_INTAKE);
+      end
+    join
+    drain_fields();
+    expect_counts(1, 3, 0);
+    expect_flags(3);
+    apb_expect(ADDR_CTRL, CTRL_SINGLE);
+    apb_expect(ADDR_STATUS, STATUS_IDLE);
+
+    // unlocked after the field with no CTRL write
+    apb_check(1'b1, ADDR_KERNEL + 14'(4 * 5), kernel_word(5), 1'b0);
+    apb_check(1'b1, ADDR_DARK, {20'd0, case_dark[0][11:0]}, 1'b0);
+    apb_expect(ADDR_KERNEL + 14'(4 * 5), kernel_word(5));
+
+    // no frame until re-armed, then one per write
+    clear_events();
+    send_frame();
+    expect_counts(0, 1, 0);
+    single_capture();
+    single_capture();
+    expect_counts(2, 1, 0);
+
+    // re-armed in intake: the busy rule still drops a frame, a later one is taken
+    clear_events();
+    apb_check(1'b1, ADDR_CTRL, CTRL_SINGLE | CTRL_ENABLE, 1'b0);
+    start = edge_count + 30;
+    slots = '{start, start + FRAME_PIXELS + 100, start + OCCUPANCY + 3};
+    fork
+      send_frames(slots);
+      begin
+        wait_edge(start + 600);
+        apb_check(1'b1, ADDR_CTRL, CTRL_SINGLE | CTRL_ENABLE, 1'b0);
+        apb_expect(ADDR_CTRL, CTRL_SINGLE | CTRL_ENABLE);
+      end
+    join
+    drain_fields();
+    expect_counts(2, 1, 0);
+    apb_expect(ADDR_CTRL, CTRL_SINGLE);
+
+    // another kernel between two captures, each field against its own case
+    first_case = case_name;
+    case_name  = "single/refocus";
+    load_case();
+    configure_case(1'b1, 4);
+    single_capture();
+    case_name = first_case;
+    load_case();
+    configure_case(1'b1, 4);
+    single_capture();
+    expect_counts(4, 1, 0);
+    if (fields_data_good != 7) fail($sformatf("%0d fields compared in full, expected 7", fields_data_good));
+
+    // an admitted frame that fails a check still uses up the write
+    clear_events();
+    apb_check(1'b1, ADDR_CTRL, CTRL_SINGLE | CTRL_ENABLE, 1'b0);
+    send_fault_frame(FAULT_ROW, 0);
+    send_frame();
+    expect_counts(0, 1, 1);
+    expect_flags(6);
+    apb_expect(ADDR_CTRL, CTRL_SINGLE);
+    clear_events();
+    apb_check(1'b1, ADDR_CTRL, CTRL_SINGLE | CTRL_ENABLE, 1'b0);
+    send_fault_frame(FAULT_START, 1);
+    expect_counts(0, 1, 1);
+    apb_expect(ADDR_CTRL, CTRL_SINGLE);
+    send_frame();
+    expect_counts(0, 2, 1);
+    clear_events();
+    apb_check(1'b1, ADDR_CTRL, CTRL_SINGLE | CTRL_ENABLE, 1'b0);
+    send_fault_frame(FAULT_GAP, $urandom_range(FRAME_PIXELS - 2, 1));
+    send_frame();
+    expect_counts(0, 1, 1);
+    apb_expect(ADDR_CTRL, CTRL_SINGLE);
+    apb_expect(ADDR_STATUS, STATUS_IDLE);
+
+    // core reset in mid-capture, and while armed, clears SINGLE
+    clear_events();
+    apb_check(1'b1, ADDR_CTRL, CTRL_SINGLE | CTRL_ENABLE, 1'b0);
+    start = edge_count + 20;
+    fork
+      send_frame(start);
+      begin
+        wait_edge(start + 1000 + $urandom_range(2000, 0));
+        #(random_ns(999));
+        reset_pulse_core(RESET_MIN_NS + random_ns(20000));
+      end
+    join
+    wait_reset_recovery();
+    check_reset_values();
+    configure_case(1'b0, 2);
+    apb_check(1'b1, ADDR_CTRL, CTRL_SINGLE | CTRL_ENABLE, 1'b0);
+    #(random_ns(9999));
+    reset_pulse_core(RESET_MIN_NS);
+    wait_reset_recovery();
+    check_reset_values();
+    send_frame();
+    expect_counts(0, 1, 0);
+    configure_case(1'b0, 2);
+    apb_check(1'b1, ADDR_IRQ_ENABLE, 32'h7, 1'b0);
+    single_capture();
+    expect_counts(1, 1, 0);
+    if (fields_data_good != 8) fail($sformatf("%0d fields compared in full, expected 8", fields_data_good));
+  endtask
+
+  // =========================================================================
   // Run
   // =========================================================================
 
@@ -2406,6 +2798,7 @@
       "reset_sweep":  test_reset_sweep();
       "reset_random": test_reset_random();
       "status":       test_status();
+      "single":       test_single();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     drain_fields();
@@ -2421,6 +2814,7 @@
       "reset_core": return 500000.0;
       "reset_apb":  return 300000.0;
       "status":     return 400000.0;
+      "single":     return 900000.0;
       default:      return 200000.0;
     endcase
   endfunction
