// ===========================================================================
// rw_depth_tb.sv  Read-to-write depth probe at the macro pins
// ===========================================================================

`timescale 1ns/1ps

`ifndef MEMORY
`define MEMORY(name) dut.name.u_macro
`endif

module rw_depth_tb;

  localparam int FRAME_WORDS  = 512;
  localparam int PASSES       = 36;
  localparam int WATCH_CYCLES = 60000;

  // -------------------------------------------------------------------------
  // Clocks and ports
  // -------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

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
  // Macro pins
  // -------------------------------------------------------------------------

  // Each group names one macro: intake, frame A banks 0 and 1, frame B banks
  // 0 and 1.
  wire        ce [5];
  wire        we [5];
  wire [7:0]  addr [5];

  assign ce[0]   = `MEMORY(u_mem_intake).ce_in;
  assign we[0]   = `MEMORY(u_mem_intake).we_in;
  assign addr[0] = `MEMORY(u_mem_intake).addr_in;
  assign ce[1]   = `MEMORY(u_mem_fa0).ce_in;
  assign we[1]   = `MEMORY(u_mem_fa0).we_in;
  assign addr[1] = `MEMORY(u_mem_fa0).addr_in;
  assign ce[2]   = `MEMORY(u_mem_fa1).ce_in;
  assign we[2]   = `MEMORY(u_mem_fa1).we_in;
  assign addr[2] = `MEMORY(u_mem_fa1).addr_in;
  assign ce[3]   = `MEMORY(u_mem_fb0).ce_in;
  assign we[3]   = `MEMORY(u_mem_fb0).we_in;
  assign addr[3] = `MEMORY(u_mem_fb0).addr_in;
  assign ce[4]   = `MEMORY(u_mem_fb1).ce_in;
  assign we[4]   = `MEMORY(u_mem_fb1).we_in;
  assign addr[4] = `MEMORY(u_mem_fb1).addr_in;

  // -------------------------------------------------------------------------
  // Pairing
  // -------------------------------------------------------------------------

  // The edge counter names the rising edge of clk that comes next. The pins
  // are sampled on the falling edge, half a cycle away from their changes.
  int edge_count = 0;
  always @(posedge clk) edge_count++;

  // Last read of each frame word (frame 0 is A, 1 is B), -1 once it is paired
  int last_read [2][FRAME_WORDS];
  int intake_read [256];
  int frame_reads = 0;
  int paired_reads = 0;
  int reads_at_last_write = 0;
  int writes = 0;
  int first_write_edge = -1;
  int last_write_edge = -1;
  int unknown_pins = 0;
  int first_pixel_edge = -1;
  int first_field_edge = -1;
  int last_field_edge = -1;
  int field_pairs = 0;
  logic watching = 1'b0;

  int pass_writes [PASSES + 1];
  int pass_unpaired [PASSES + 1];
  int pass_min [PASSES + 1];
  int pass_max [PASSES + 1];

  initial begin
    foreach (last_read[frame, word]) last_read[frame][word] = -1;
    foreach (intake_read[word]) intake_read[word] = -1;
    foreach (pass_min[pass]) begin
      pass_writes[pass] = 0;
      pass_unpaired[pass] = 0;
      pass_min[pass] = 1 << 30;
      pass_max[pass] = -1;
    end
  end

  // Word index of a frame address: bank = parity of word[8:0], and the macro
  // address is word[7:0].
  function automatic int word_of(input int bank, input logic [7:0] address);
    return ((bank ^ (^address)) << 8) | address;
  endfunction

  task automatic record(input int pass, input int depth);
    pass_writes[pass]++;
    if (depth < 0) begin
      pass_unpaired[pass]++;
    end else begin
      if (depth < pass_min[pass]) pass_min[pass] = depth;
      if (depth > pass_max[pass]) pass_max[pass] = depth;
    end
  endtask

  always @(negedge clk) begin
    int now;
    now = edge_count + 1;

    // Streams, after reset
    if (watching && pix_valid === 1'b1 && pix_sof === 1'b1 && first_pixel_edge < 0) begin
      first_pixel_edge = now;
    end
    if (watching && fld_valid === 1'b1) begin
      if (first_field_edge < 0) first_field_edge = now;
      last_field_edge = now;
      field_pairs++;
    end

    // Reads
    if (ce[0] === 1'b1 && we[0] === 1'b0) begin
      intake_read[addr[0]] = now;
    end
    for (int macro = 1; macro < 5; macro++) begin
      if (ce[macro] === 1'b1 && we[macro] === 1'b0) begin
        last_read[(macro - 1) / 2][word_of((macro - 1) % 2, addr[macro])] = now;
        frame_reads++;
      end
    end

    // Writes, each paired with the read of the word that it answers
    for (int macro = 1; macro < 5; macro++) begin
      if (ce[macro] === 1'b1 && we[macro] === 1'b1) begin
        int frame;
        int word;
        int pass;
        int source;
        frame = (macro - 1) / 2;
        word = word_of((macro - 1) % 2, addr[macro]);
        pass = writes / FRAME_WORDS + 1;
        if (pass > PASSES) pass = PASSES;
        if (pass == 1) begin
          // Pass 1 writes two frame words from each intake word, columns
          // 8q to 8q + 7 and 8q + 32 to 8q + 39 of one row.
          source = intake_read[4 * (word >> 3) + (word & 3)];
        end else begin
          source = last_read[1 - frame][word];
          if (source >= 0) begin
            last_read[1 - frame][word] = -1;
            paired_reads++;
          end
        end
        record(pass, source < 0 ? -1 : now - source);
        writes++;
        if (first_write_edge < 0) first_write_edge = now;
        last_write_edge = now;
        reads_at_last_write = frame_reads;
      end
    end

    // Unknown pins after reset are counted, since they hide reads and writes
    for (int macro = 0; macro < 5; macro++) begin
      if (watching && ($isunknown({ce[macro], we[macro]}) ||
                       (ce[macro] === 1'b1 && $isunknown(addr[macro])))) begin
        unknown_pins++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b1;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) begin
      $display("RWDEPTH ERROR APB write to 0x%04h ended with an error", address);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask


  initial begin
    #100;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);

    watching = 1'b1;
    apb_write(14'h0004, 32'h1);
    repeat (20) @(posedge clk);

    for (int pixel = 0; pixel < 4096; pixel++) begin
      @(posedge clk);
      pix_valid <= 1'b1;
      pix_sof   <= (pixel == 0);
      pix_sol   <= (pixel % 64 == 0);
      pix_data  <= 12'($urandom);
    end
    @(posedge clk);
    pix_valid <= 1'b0;
    pix_sof   <= 1'b0;
    pix_sol   <= 1'b0;

    // The frame ends with its last field pair, or the watchdog ends the run
    for (int cycle = 0; cycle < WATCH_CYCLES && field_pairs < 2048; cycle++) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);

    for (int pass = 1; pass <= PASSES; pass++) begin
      $display("RWDEPTH PASS %0d WRITES %0d UNPAIRED %0d MIN %0d MAX %0d",
               pass, pass_writes[pass], pass_unpaired[pass],
               pass_writes[pass] > pass_unpaired[pass] ? pass_min[pass] : -1,
               pass_max[pass]);
    end
    $display("RWDEPTH SUMMARY WRITES %0d FRAME_READS %0d PAIRED_READS %0d READS_AT_LAST_WRITE %0d UNKNOWN_PINS %0d FIELD_PAIRS %0d FIRST_PIXEL %0d FIRST_WRITE %0d LAST_WRITE %0d FIRST_FIELD %0d LAST_FIELD %0d",
             writes, frame_reads, paired_reads, reads_at_last_write, unknown_pins,
             field_pairs, first_pixel_edge, first_write_edge, last_write_edge,
             first_field_edge, last_field_edge);
    $finish;
  end

endmodule
