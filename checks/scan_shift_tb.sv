// ===========================================================================
// scan_shift_tb.sv  Known patterns through every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 64;

  // -------------------------------------------------------------------------
  // Ports in shift mode
  // -------------------------------------------------------------------------

  // Both clocks run at 100 MHz in phase. Inputs change and outputs are read
  // on the falling edge, half a period from the shifting edge.
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  always #5 clk = !clk;
  always #5 pclk = !pclk;

  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic [11:0] pix_data = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;

  wire         fld_valid;
  wire         fld_sof;
  wire         fld_sol;
  wire  [63:0] fld_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [7:0]  scan_out;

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
  // Patterns
  // -------------------------------------------------------------------------

  int length [CHAINS];
  int invert [CHAINS];
  int cycles = 0;
  bit stream [CHAINS][];

  int matched [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];
  int early_known [CHAINS];

  // Each chain takes its own seed of a 16-bit LFSR (taps 16, 14, 13 and 11),
  // so that no shift of a pattern matches it over the window.
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ (16'(chain) * 16'h1F3D);
      stream[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stream[chain][cycle] = state[15];
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Shift and compare
  // -------------------------------------------------------------------------

  // Sample j is read after shifting edge j. Bit k of the pattern enters at
  // edge k and reaches scan_out after edge k + length - 1.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("SCAN ERROR no length or polarity for chain %0d", chain);
        $finish;
      end
      if (length[chain] + WINDOW > cycles) cycles = length[chain] + WINDOW;
      matched[chain] = 0;
      mismatched[chain] = 0;
      unknown[chain] = 0;
      early_known[chain] = 0;
    end
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
    end

    for (int sample = 0; sample < cycles; sample++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = length[chain] - 1;
        if (sample < first) begin
          if (!$isunknown(scan_out[chain])) early_known[chain]++;
        end else if (sample < first + WINDOW) begin
          expected = stream[chain][sample - first] ^ invert[chain][0];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
          end
        end
        if (sample + 1 < cycles) scan_in[chain] = stream[chain][sample + 1];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d LENGTH %0d INVERT %0d MATCHED %0d MISMATCHED %0d UNKNOWN %0d EARLY_KNOWN %0d",
               chain, length[chain], invert[chain], matched[chain],
               mismatched[chain], unknown[chain], early_known[chain]);
    end
    $display("SCAN DONE CYCLES %0d WINDOW %0d", cycles, WINDOW);
    $finish;
  end

endmodule
