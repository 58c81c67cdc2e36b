// ===========================================================================
// tb_regs.sv  Directed test of kkr_regs
// ===========================================================================

`timescale 1ns / 10ps

module tb_regs;

  parameter int LANES = 2;

  logic         clk;
  logic         rst;
  logic         creq_valid;
  logic         creq_write;
  logic [13:0]  creq_addr;
  logic [31:0]  creq_wdata;
  logic         creq_done;
  logic [31:0]  creq_rdata;
  logic         creq_err;
  logic         ctrl_enable;
  logic [11:0]  dark;
  logic         bg_we;
  logic [5:0]   bg_index;
  logic [15:0]  bg_wdata;
  logic [15:0]  bg_rdata;
  logic         kmem_req;
  logic         kmem_we;
  logic [7:0]   kmem_addr;
  logic [255:0] kmem_wdata;
  logic [255:0] kmem_rdata;
  logic         intake_open;
  logic         engine_busy;
  logic         ev_done;
  logic         ev_dropped;
  logic         ev_error;
  logic         irq_level;

  kkr_regs #(.LANES(LANES)) u_dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .creq_valid  (creq_valid),
    .creq_write  (creq_write),
    .creq_addr   (creq_addr),
    .creq_wdata  (creq_wdata),
    .creq_done   (creq_done),
    .creq_rdata  (creq_rdata),
    .creq_err    (creq_err),
    .ctrl_enable (ctrl_enable),
    .dark        (dark),
    .bg_we       (bg_we),
    .bg_index    (bg_index),
    .bg_wdata    (bg_wdata),
    .bg_rdata    (bg_rdata),
    .kmem_req    (kmem_req),
    .kmem_we     (kmem_we),
    .kmem_addr   (kmem_addr),
    .kmem_wdata  (kmem_wdata),
    .kmem_rdata  (kmem_rdata),
    .intake_open (intake_open),
    .engine_busy (engine_busy),
    .ev_done     (ev_done),
    .ev_dropped  (ev_dropped),
    .ev_error    (ev_error),
    .irq_level   (irq_level)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Background table and kernel bank models
  // ---------------------------------------------------------------------------

  logic [15:0] background [64];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 64; c++) begin
        background[c] <= 16'd0;
      end
    end else if (bg_we) begin
      background[bg_index] <= bg_wdata;
    end
  end

  assign bg_rdata = background[bg_index];

  // Bank port: request sampled at edge c, macro at c+1, data held from c+3
  logic         bank_req;
  logic         bank_we;
  logic [7:0]   bank_addr;
  logic [255:0] bank_wdata;
  logic         bank_read;
  logic         macro_read;
  logic [255:0] macro_rdata;

  always_ff @(posedge clk) begin
    bank_req   <= kmem_req;
    bank_we    <= kmem_we;
    bank_addr  <= kmem_addr;
    bank_wdata <= kmem_wdata;
    bank_read  <= kmem_req && !kmem_we;
    macro_read <= bank_read;
    if (macro_read) begin
      kmem_rdata <= macro_rdata;
    end
  end

  kkr_sram u_mem (
    .clk   (clk),
    .ce    (bank_req),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (macro_rdata)
  );

  // ---------------------------------------------------------------------------
  // Access tasks
  // ---------------------------------------------------------------------------

  int errors;
  int checks;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  int last_latency;

  // One request, answered within 16 cycles
  task automatic access(input bit write, input int address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic err, input bit with_events = 0,
                        input logic [2:0] event_mask = 3'd0);
    int wait_cycles;
    creq_valid = 1'b1;
    creq_write = write;
    creq_addr  = 14'(address);
    creq_wdata = data;
    if (with_events) begin
      {ev_error, ev_dropped, ev_done} = event_mask;
    end
    step();
    creq_valid = 1'b0;
    {ev_error, ev_dropped, ev_done} = 3'd0;
    wait_cycles = 1;
    while (creq_done !== 1'b1 && wait_cycles < 16) begin
      step();
      wait_cycles++;
    end
    last_latency = wait_cycles;
    check(creq_done === 1'b1, $sformatf("no response to %s of 0x%04x", write ? "write" : "read", address));
    rdata = creq_rdata;
    err   = creq_err;
    step();
    check(creq_done === 1'b0, "response longer than one cycle");
    creq_addr  = 14'h3FFF;
    creq_wdata = 32'hDEAD_BEEF;
  endtask

  task automatic write_ok(input int address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    access(1'b1, address, data, rdata, err);
    check(err === 1'b0, $sformatf("write of 0x%04x failed", address));
  endtask

  task automatic write_fails(input int address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    access(1'b1, address, data, rdata, err);
    check(err === 1'b1, $sformatf("write of 0x%04x did not fail", address));
    check(rdata === 32'd0, "failed write returned data");
  endtask

  task automatic expect_read(input int address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        err;
    access(1'b0, address, 32'd0, rdata, err);
    check(err === 1'b0, $sformatf("read of 0x%04x failed", address));
    check(rdata === expected, $sformatf("read of 0x%04x gave 0x%08x, expected 0x%08x", address, rdata, expected));
  endtask

  task automatic read_fails(input int address);
    logic [31:0] rdata;
    logic        err;
    access(1'b0, address, 32'd0, rdata, err);
    check(err === 1'b1, $sformatf("read of 0x%04x did not fail", address));
    check(rdata === 32'd0, $sformatf("failed read of 0x%04x returned 0x%08x", address, rdata));
  endtask

  task automatic pulse(input logic [2:0] mask);
    {ev_error, ev_dropped, ev_done} = mask;
    step();
    {ev_error, ev_dropped, ev_done} = 3'd0;
  endtask

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    logic [5:0] result;
    for (int b = 0; b < 6; b++) begin
      result[b] = value[5 - b];
    end
    return result;
  endfunction

  function automatic logic [15:0] stored_entry(input int e);
    logic [11:0] n;
    n = {reverse6(6'(e >> 6)), reverse6(6'(e))};
    return u_mem.u_macro.mem[n[11:4]][16 * n[3:0] +: 16];
  endfunction

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  int kernel_writes;

  always_ff @(posedge clk) begin
    if (!rst && kmem_req && kmem_we) begin
      kernel_writes <= kernel_writes + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [15:0] kernel_model [4096];
  logic [31:0] value;
  logic        err;
  int          max_kernel_latency;

  initial begin
    errors        = 0;
    checks        = 0;
    kernel_writes = 0;
    rst           = 1'b1;
    creq_valid    = 1'b0;
    creq_write    = 1'b0;
    creq_addr     = 14'd0;
    creq_wdata    = 32'd0;
    intake_open   = 1'b0;
    engine_busy   = 1'b0;
    {ev_error, ev_dropped, ev_done} = 3'd0;
    step(4);
    rst = 1'b0;
    step();

    // Reset values
    check(!$isunknown({creq_done, ctrl_enable, dark, irq_level, kmem_req, bg_we}), "unknown output after reset");
    expect_read(16'h0000, 32'h4B4B_5200 | LANES);
    expect_read(16'h0004, 32'd0);
    expect_read(16'h0008, 32'h1);
    expect_read(16'h000C, 32'd0);
    expect_read(16'h0010, 32'd0);
    expect_read(16'h0014, 32'd0);
    expect_read(16'h0018, 32'd0);
    expect_read(16'h001C, 32'd0);
    expect_read(16'h0020, 32'd0);
    expect_read(16'h0100, 32'd0);
    expect_read(16'h01FC, 32'd0);
    expect_read(16'h0003, 32'h4B4B_5200 | LANES);

    // Read-write registers, unused bits
    write_ok(16'h0014, 32'hFFFF_FABC);
    expect_read(16'h0014, 32'h0000_0ABC);
    check(dark === 12'hABC, "dark output");
    write_ok(16'h0010, 32'hFFFF_FFFF);
    expect_read(16'h0010, 32'h7);
    write_ok(16'h0010, 32'h0);
    write_ok(16'h0004, 32'hFFFF_FFFF);
    expect_read(16'h0004, 32'h1);
    check(ctrl_enable === 1'b1, "ctrl_enable output");
    write_ok(16'h0000, 32'h1234_5678);
    write_ok(16'h0008, 32'hFFFF_FFFF);
    expect_read(16'h0000, 32'h4B4B_5200 | LANES);
    expect_read(16'h0008, 32'h1);

    // Unmapped addresses
    read_fails(16'h0024);
    read_fails(16'h00FC);
    read_fails(16'h0200);
    read_fails(16'h1000);
    read_fails(16'h1FFC);
    write_fails(16'h0028, 32'h1);
    write_fails(16'h0FFC, 32'h1);

    // Lock by ENABLE
    write_fails(16'h0014, 32'h123);
    expect_read(16'h0014, 32'h0000_0ABC);
    write_fails(16'h0100, 32'h5555);
    expect_read(16'h0100, 32'd0);
    read_fails(16'h2000);
    write_fails(16'h2000, 32'h1);
    write_ok(16'h0004, 32'h0);

    // Lock by the intake and the engine, STATUS
    intake_open = 1'b1;
    expect_read(16'h0008, 32'h2);
    write_fails(16'h0014, 32'h1);
    write_fails(16'h01FC, 32'h1);
    read_fails(16'h3FFC);
    expect_read(16'h01FC, 32'd0);
    engine_busy = 1'b1;
    expect_read(16'h0008, 32'h6);
    intake_open = 1'b0;
    expect_read(16'h0008, 32'h4);
    write_fails(16'h0014, 32'h1);
    write_fails(16'h2004, 32'h1);
    read_fails(16'h2004);
    engine_busy = 1'b0;
    expect_read(16'h0008, 32'h1);
    expect_read(16'h0014, 32'h0000_0ABC);
    check(kernel_writes == 0, "locked kernel write reached the memory");

    // Background table
    for (int c = 0; c < 64; c++) begin
      write_ok(16'h0100 + 4 * c, 32'hA5A5_0000 | (c * 1031));
    end
    for (int c = 0; c < 64; c++) begin
      expect_read(16'h0100 + 4 * c, {16'd0, 16'(c * 1031)});
      check(background[c] === 16'(c * 1031), "background model content");
    end

    // Events, interrupt status and level
    write_ok(16'h0010, 32'h7);
    check(irq_level === 1'b0, "irq_level without events");
    pulse(3'b001);
    step();
    check(irq_level === 1'b1, "irq_level after DONE");
    expect_read(16'h000C, 32'h1);
    expect_read(16'h0018, 32'h1);
    pulse(3'b111);
    expect_read(16'h000C, 32'h7);
    expect_read(16'h0018, 32'h2);
    expect_read(16'h001C, 32'h1);
    expect_read(16'h0020, 32'h1);
    write_ok(16'h000C, 32'h0);
    expect_read(16'h000C, 32'h7);
    write_ok(16'h000C, 32'h5);
    expect_read(16'h000C, 32'h2);
    write_ok(16'h0010, 32'h5);
    step(2);
    check(irq_level === 1'b0, "irq_level with DROPPED masked");
    write_ok(16'h0010, 32'h2);
    step(2);
    check(irq_level === 1'b1, "irq_level with DROPPED enabled");
    write_ok(16'h000C, 32'h2);
    step(2);
    check(irq_level === 1'b0, "irq_level after clear");

    // Clear and event in one cycle
    access(1'b1, 16'h000C, 32'h7, value, err, 1'b1, 3'b010);
    expect_read(16'h000C, 32'h2);
    access(1'b1, 16'h001C, 32'h0, value, err, 1'b1, 3'b010);
    expect_read(16'h001C, 32'h1);
    access(1'b1, 16'h0018, 32'h0, value, err, 1'b1, 3'b100);
    expect_read(16'h0018, 32'h0);
    expect_read(16'h0020, 32'h2);

    // Saturation
    for (int k = 0; k < 65540; k++) begin
      pulse(3'b100);
    end
    expect_read(16'h0020, 32'hFFFF);
    write_ok(16'h0020, 32'h1234);
    expect_read(16'h0020, 32'h0);

    // Kernel: every entry written, checked in the macro, read back
    max_kernel_latency = 0;
    for (int i = 0; i < 2048; i++) begin
      value = $urandom();
      kernel_model[2 * i]     = value[15:0];
      kernel_model[2 * i + 1] = value[31:16];
      write_ok(16'h2000 + 4 * i, value);
      if (last_latency > max_kernel_latency) begin
        max_kernel_latency = last_latency;
      end
    end
    check(kernel_writes == 4096, $sformatf("%0d macro writes for 2048 kernel writes", kernel_writes));
    for (int e = 0; e < 4096; e++) begin
      check(stored_entry(e) === kernel_model[e], $sformatf("kernel entry %0d stored as 0x%04x", e, stored_entry(e)));
    end
    for (int i = 0; i < 2048; i++) begin
      expect_read(16'h2000 + 4 * i, {kernel_model[2 * i + 1], kernel_model[2 * i]});
      if (last_latency > max_kernel_latency) begin
        max_kernel_latency = last_latency;
      end
    end
    $display("kernel access latency at most %0d cycles", max_kernel_latency);

    // Core reset in every cycle of a kernel write
    for (int cut = 0; cut < 9; cut++) begin
      logic [15:0] old_low;
      logic [15:0] old_high;
      logic [15:0] new_low;
      logic [15:0] new_high;
      int          i;
      i        = 17 * cut + 5;
      old_low  = kernel_model[2 * i];
      old_high = kernel_model[2 * i + 1];
      new_low  = ~old_low;
      new_high = old_high ^ 16'h0F0F;
      creq_valid = 1'b1;
      creq_write = 1'b1;
      creq_addr  = 14'(16'h2000 + 4 * i);
      creq_wdata = {new_high, new_low};
      step();
      creq_valid = 1'b0;
      step(cut);
      rst = 1'b1;
      step(3);
      rst = 1'b0;
      step(4);
      check(stored_entry(2 * i) === old_low || stored_entry(2 * i) === new_low, "entry 2i after reset");
      check(stored_entry(2 * i + 1) === old_high || stored_entry(2 * i + 1) === new_high, "entry 2i+1 after reset");
      kernel_model[2 * i]     = stored_entry(2 * i);
      kernel_model[2 * i + 1] = stored_entry(2 * i + 1);
      expect_read(16'h2000 + 4 * i, {kernel_model[2 * i + 1], kernel_model[2 * i]});
      expect_read(16'h0014, 32'd0);
      expect_read(16'h0100, 32'd0);
    end
    for (int e = 0; e < 4096; e++) begin
      check(stored_entry(e) === kernel_model[e], $sformatf("kernel entry %0d changed by a reset", e));
    end

    $display("tb_regs: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_regs FAILED");
    end
    $display("tb_regs PASSED");
    $finish;
  end

  // Every request gets exactly one response
  int outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 0;
    end else begin
      outstanding <= outstanding + (creq_valid ? 1 : 0) - (creq_done ? 1 : 0);
      assert (outstanding + (creq_valid ? 1 : 0) - (creq_done ? 1 : 0) inside {0, 1})
        else $error("request and response counts disagree");
    end
  end

endmodule
