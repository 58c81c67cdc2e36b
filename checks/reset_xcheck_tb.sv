// ===========================================================================
// reset_xcheck_tb.sv  Unknown control outputs after both resets
// ===========================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real RESET_NS = 40.0;
  localparam int  WATCH_CYCLES = 1000;

  // -------------------------------------------------------------------------
  // Clocks, resets and idle inputs
  // -------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  // pclk is offset so that no edge of it meets an edge of clk
  always #0.5 clk = !clk;
  initial begin
    #0.2;
    forever #2.5 pclk = !pclk;
  end

  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic [11:0] pix_data = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  logic        fld_valid;
  logic        fld_sof;
  logic        fld_sol;
  logic [63:0] fld_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  kkr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_sol     (pix_sol),
    .pix_data    (pix_data),
    .fld_valid   (fld_valid),
    .fld_sof     (fld_sof),
    .fld_sol     (fld_sol),
    .fld_data    (fld_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Sampling
  // -------------------------------------------------------------------------

  int samples = 0;
  int unknown = 0;

  task automatic sample(input string phase);
    samples++;
    if ($isunknown(fld_valid))   report("fld_valid", phase);
    if ($isunknown(fld_sof))     report("fld_sof", phase);
    if ($isunknown(fld_sol))     report("fld_sol", phase);
    if ($isunknown(fld_data))    report("fld_data", phase);
    if ($isunknown(apb_prdata))  report("apb_prdata", phase);
    if ($isunknown(apb_pready))  report("apb_pready", phase);
    if ($isunknown(apb_pslverr)) report("apb_pslverr", phase);
    if ($isunknown(irq))         report("irq", phase);
  endtask

  // Only the first few reports are printed, but every one is counted.
  task automatic report(input string port, input string phase);
    unknown++;
    if (unknown <= 20) begin
      $display("XCHECK UNKNOWN %s at %0.2f ns (%s)", port, $realtime, phase);
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    #(RESET_NS);
    sample("end of both resets");

    rst_n = 1'b1;
    presetn = 1'b1;

    // Samples fall a quarter period after each falling edge of clk
    #0.25;
    repeat (WATCH_CYCLES) begin
      sample("after release");
      #1.0;
    end

    $display("XCHECK SAMPLES %0d UNKNOWN %0d RESET_NS %0.1f WATCH_CYCLES %0d",
             samples, unknown, RESET_NS, WATCH_CYCLES);
    $finish;
  end

endmodule
