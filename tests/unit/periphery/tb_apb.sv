// ===========================================================================
// tb_apb.sv  Bridge, register and reset test of kkr_apb
// ===========================================================================

`timescale 1ns / 1ps

module tb_apb;

  parameter int  LANES        = 2;
  parameter real PCLK_PERIOD  = 5.0;
  parameter real PCLK_OFFSET  = 0.37;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         rst;
  logic         prst;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [13:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         irq_level;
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
  logic         ev_done;
  logic         ev_dropped;
  logic         ev_error;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  kkr_rst_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  kkr_rst_sync u_rst_sync_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (1'b0),
    .rst       (prst)
  );

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  kkr_apb u_apb (
    .pclk        (pclk),
    .prst        (prst),
    .clk         (clk),
    .rst         (rst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .irq_level   (irq_level),
    .creq_valid  (creq_valid),
    .creq_write  (creq_write),
    .creq_addr   (creq_addr),
    .creq_wdata  (creq_wdata),
    .creq_done   (creq_done),
    .creq_rdata  (creq_rdata),
    .creq_err    (creq_err)
  );

  kkr_regs #(.LANES(LANES)) u_regs (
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
    .intake_open (1'b0),
    .engine_busy (1'b0),
    .ev_done     (ev_done),
    .ev_dropped  (ev_dropped),
    .ev_error    (ev_error),
    .irq_level   (irq_level)
  );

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
  // Checks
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

  // Outputs between transfers and during the APB reset
  int prst_cycles;
  int irq_mismatch;

  always @(negedge pclk) begin
    if (!(apb_pready && apb_psel && apb_penable && !apb_pwrite && !apb_pslverr)) begin
      check(apb_prdata === 32'd0, "apb_prdata not 0 outside the end of a read");
    end
    // The master abandons its transfer as presetn falls, before the slave
    // has synchronized the reset
    if (apb_pready === 1'b1 && presetn && !prst) begin
      check(apb_psel && apb_penable, "apb_pready outside an access phase");
    end
    if (prst_cycles > 1) begin
      check({apb_pready, apb_pslverr, apb_prdata, irq} === 35'd0, "outputs not 0 in the APB reset");
    end
  end

  // irq follows the interrupt level within four pclk cycles
  always @(posedge pclk) begin
    prst_cycles <= prst ? prst_cycles + 1 : 0;
    if (prst || irq === irq_level) begin
      irq_mismatch <= 0;
    end else begin
      irq_mismatch <= irq_mismatch + 1;
      check(irq_mismatch < 4, "irq lags the interrupt level by more than four pclk cycles");
    end
  end

  int requests;

  always @(posedge clk) begin
    if (creq_valid === 1'b1) begin
      requests <= requests + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  logic [31:0] last_rdata;
  logic        last_err;
  int          last_cycles;
  bit          last_ended;
  bit          abandon;

  task automatic apb_transfer(input bit write, input int address, input logic [31:0] data);
    @(posedge pclk);
    #0.2;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = 14'(address);
    apb_pwdata  = data;
    @(posedge pclk);
    #0.2;
    apb_penable = 1'b1;
    last_cycles = 0;
    last_ended  = 1'b0;
    last_err    = 1'b0;
    last_rdata  = 32'd0;
    while (!last_ended && last_cycles < 64 && !abandon) begin
      @(negedge pclk);
      last_cycles++;
      if (apb_pready === 1'b1) begin
        last_ended = 1'b1;
        last_err   = apb_pslverr;
        last_rdata = apb_prdata;
      end
    end
    @(posedge pclk);
    #0.2;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 14'h3FFF;
    apb_pwdata  = 32'hDEAD_BEEF;
  endtask

  task automatic expect_normal(input string what);
    check(last_ended, $sformatf("%s: transfer did not end", what));
    check(last_cycles <= 16, $sformatf("%s: %0d access cycles", what, last_cycles));
    check(last_cycles >= 3, $sformatf("%s: apb_pready after %0d access cycles", what, last_cycles));
  endtask

  task automatic write_ok(input int address, input logic [31:0] data);
    apb_transfer(1'b1, address, data);
    expect_normal($sformatf("write 0x%04x", address));
    check(last_err === 1'b0, $sformatf("write 0x%04x: pslverr", address));
  endtask

  task automatic expect_read(input int address, input logic [31:0] expected);
    apb_transfer(1'b0, address, 32'd0);
    expect_normal($sformatf("read 0x%04x", address));
    check(last_err === 1'b0, $sformatf("read 0x%04x: pslverr", address));
    check(last_rdata === expected, $sformatf("read 0x%04x gave 0x%08x, expected 0x%08x", address, last_rdata, expected));
  endtask

  task automatic expect_error(input bit write, input int address);
    apb_transfer(write, address, 32'h1);
    check(last_ended, $sformatf("access 0x%04x did not end", address));
    check(last_err === 1'b1, $sformatf("access 0x%04x: no pslverr", address));
    check(last_rdata === 32'd0, "error returned data");
  endtask

  task automatic pulse(input logic [2:0] mask);
    @(posedge clk);
    #0.1;
    {ev_error, ev_dropped, ev_done} = mask;
    @(posedge clk);
    #0.1;
    {ev_error, ev_dropped, ev_done} = 3'd0;
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  bit   write_failed;
  int   worst;
  int   request_base;
  int   normal_after_core;
  int   error_after_core;
  logic [31:0] value;

  initial begin
    errors       = 0;
    checks       = 0;
    requests     = 0;
    prst_cycles  = 0;
    irq_mismatch = 0;
    abandon      = 1'b0;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = 14'd0;
    apb_pwdata   = 32'd0;
    {ev_error, ev_dropped, ev_done} = 3'd0;
    #50;
    rst_n   = 1'b1;
    presetn = 1'b1;
    pclk_cycles(6);

    // Register access through the bridge
    expect_read(16'h0000, 32'h4B4B_5200 | LANES);
    expect_read(16'h0008, 32'h1);
    write_ok(16'h0014, 32'h0000_0123);
    expect_read(16'h0014, 32'h0000_0123);
    write_ok(16'h0104, 32'h0000_BEEF);
    expect_read(16'h0104, 32'h0000_BEEF);
    worst = 0;
    for (int i = 0; i < 16; i++) begin
      write_ok(16'h2000 + 4 * i, 32'h1111_1111 * i);
      worst = (last_cycles > worst) ? last_cycles : worst;
    end
    for (int i = 0; i < 16; i++) begin
      expect_read(16'h2000 + 4 * i, 32'h1111_1111 * i);
      worst = (last_cycles > worst) ? last_cycles : worst;
    end
    $display("kernel transfers end after at most %0d access cycles", worst);
    expect_error(1'b0, 16'h0030);
    expect_error(1'b1, 16'h1000);
    write_ok(16'h0004, 32'h1);
    expect_error(1'b1, 16'h0014);
    expect_read(16'h0014, 32'h0000_0123);
    expect_error(1'b0, 16'h2000);
    write_ok(16'h0004, 32'h0);
    request_base = requests;
    expect_read(16'h0004, 32'h0);
    check(requests == request_base + 1, "one core request per transfer");

    // Interrupt with no traffic
    write_ok(16'h0010, 32'h7);
    pulse(3'b001);
    pclk_cycles(5);
    check(irq === 1'b1, "irq after DONE");
    write_ok(16'h000C, 32'h1);
    pclk_cycles(5);
    check(irq === 1'b0, "irq after clear");
    pulse(3'b100);
    pclk_cycles(5);
    check(irq === 1'b1, "irq after ERROR");

    // irq falls with a core reset, and a transfer in core reset fails
    rst_n = 1'b0;
    pclk_cycles(4);
    check(irq === 1'b0, "irq in core reset");
    expect_error(1'b0, 16'h0000);
    expect_error(1'b1, 16'h0014);
    #40;
    rst_n = 1'b1;
    pclk_cycles(6);
    expect_read(16'h0014, 32'h0);

    // Core reset of the minimum length in every phase of a transfer
    normal_after_core = 0;
    error_after_core  = 0;
    for (int delay = 0; delay < 90; delay++) begin
      bit kernel;
      kernel = delay % 2;
      request_base = requests;
      fork
        apb_transfer(1'b1, kernel ? 16'h2040 : 16'h0014, 32'h0000_0ABC + delay);
        begin
          #(real'(delay) * 0.5);
          rst_n = 1'b0;
          #40;
          rst_n = 1'b1;
        end
      join
      check(last_ended, $sformatf("core reset at %0d: transfer did not end", delay));
      if (last_err) begin
        error_after_core++;
      end else begin
        normal_after_core++;
      end
      check(requests <= request_base + 1, $sformatf("core reset at %0d: request taken twice", delay));
      wait (rst_n === 1'b1);
      pclk_cycles(6);
      write_ok(16'h0014, 32'h0000_0555);
      expect_read(16'h0014, 32'h0000_0555);
      write_ok(16'h2044, 32'h1234_0000 + delay);
      expect_read(16'h2044, 32'h1234_0000 + delay);
    end
    $display("core resets inside a transfer: %0d ended normally, %0d with an error", normal_after_core, error_after_core);

    // Core resets shorter than the minimum, still long enough for the APB
    // side to see them: an aborted write must never land after the reset
    for (int delay = 0; delay < 90; delay++) begin
      fork
        apb_transfer(1'b1, 16'h0014, 32'h0000_0900 + delay);
        begin
          #(real'(delay) * 0.5);
          rst_n = 1'b0;
          #12;
          rst_n = 1'b1;
        end
      join
      check(last_ended, $sformatf("short core reset at %0d: transfer did not end", delay));
      write_failed = last_err;
      request_base = requests;
      pclk_cycles(8);
      check(requests == request_base, $sformatf("short core reset at %0d: request taken after the transfer ended", delay));
      apb_transfer(1'b0, 16'h0014, 32'd0);
      expect_normal("DARK after a short core reset");
      if (write_failed) begin
        check(last_rdata === 32'd0, $sformatf("short core reset at %0d: failed write landed", delay));
      end
    end

    // APB reset of the minimum length in every phase of a write
    write_ok(16'h0010, 32'h0);
    write_ok(16'h0014, 32'h0000_0777);
    for (int delay = 0; delay < 90; delay++) begin
      request_base = requests;
      fork
        apb_transfer(1'b1, 16'h0010, 32'(delay % 8));
        begin
          #(real'(delay) * 0.5);
          presetn = 1'b0;
          abandon = 1'b1;
          #40;
          presetn = 1'b1;
        end
      join
      wait (presetn === 1'b1);
      abandon = 1'b0;
      check(requests <= request_base + 1, $sformatf("APB reset at %0d: write performed twice", delay));
      pclk_cycles(3);
      expect_read(16'h0014, 32'h0000_0777);
      apb_transfer(1'b0, 16'h0010, 32'd0);
      expect_normal("IRQ_ENABLE after the APB reset");
      check(last_rdata == 32'(delay % 8) || last_rdata == 32'(delay == 0 ? 0 : (delay - 1) % 8),
            $sformatf("APB reset at %0d: IRQ_ENABLE 0x%0x", delay, last_rdata));
      write_ok(16'h0010, 32'(delay % 8));
    end

    // irq returns after an APB reset alone
    write_ok(16'h0010, 32'h4);
    pulse(3'b100);
    pclk_cycles(5);
    check(irq === 1'b1, "irq before the APB reset");
    presetn = 1'b0;
    pclk_cycles(5);
    check(irq === 1'b0, "irq in the APB reset");
    presetn = 1'b1;
    pclk_cycles(7);
    check(irq === 1'b1, "irq after the APB reset");

    // Both resets, overlapping in either order
    presetn = 1'b0;
    #13;
    rst_n = 1'b0;
    #40;
    presetn = 1'b1;
    #7;
    rst_n = 1'b1;
    pclk_cycles(6);
    expect_read(16'h0014, 32'h0);
    expect_read(16'h2044, 32'h1234_0000 + 89);
    rst_n = 1'b0;
    #21;
    presetn = 1'b0;
    #40;
    rst_n = 1'b1;
    #3;
    presetn = 1'b1;
    pclk_cycles(6);
    expect_read(16'h0000, 32'h4B4B_5200 | LANES);

    // Transfers right after a core reset ends normally or with an error
    for (int delay = 0; delay < 8; delay++) begin
      rst_n = 1'b0;
      #40;
      rst_n = 1'b1;
      pclk_cycles(delay);
      apb_transfer(1'b0, 16'h0000, 32'd0);
      check(last_ended, "transfer soon after a core reset did not end");
      if (delay >= 4) begin
        check(!last_err && last_rdata === (32'h4B4B_5200 | LANES), $sformatf("transfer %0d cycles after a core reset", delay + 1));
      end
    end

    pclk_cycles(4);
    $display("tb_apb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_apb FAILED");
    end
    $display("tb_apb PASSED");
    $finish;
  end

endmodule
