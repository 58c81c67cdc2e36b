// ===========================================================================
// tb_intake.sv  Stimulus player and trace writer for kkr_intake
// ===========================================================================

`timescale 1ns / 10ps

module tb_intake;

  parameter int    LANES    = 2;
  parameter string STIMULUS = "intake_stimulus.txt";
  parameter string TRACE    = "intake_trace.txt";

  logic         clk;
  logic         rst;
  logic         pix_valid;
  logic         pix_sof;
  logic         pix_sol;
  logic [11:0]  pix_data;
  logic         ctrl_enable;
  logic [11:0]  dark;
  logic         bg_we;
  logic [5:0]   bg_index;
  logic [15:0]  bg_wdata;
  logic [15:0]  bg_rdata;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic         commit;
  logic         intake_open;
  logic         ev_dropped;
  logic         ev_error;

  kkr_intake #(.LANES(LANES)) u_dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_sol     (pix_sol),
    .pix_data    (pix_data),
    .ctrl_enable (ctrl_enable),
    .dark        (dark),
    .bg_we       (bg_we),
    .bg_index    (bg_index),
    .bg_wdata    (bg_wdata),
    .bg_rdata    (bg_rdata),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .commit      (commit),
    .intake_open (intake_open),
    .ev_dropped  (ev_dropped),
    .ev_error    (ev_error)
  );

  // Edge c of the trace is at time c + 0.5
  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Player
  // ---------------------------------------------------------------------------

  int stimulus_file;
  int trace_file;
  int fields;
  int cycle;
  int bg_read;
  int field_rst, field_valid, field_sof, field_sol, field_data;
  int field_enable, field_dark, field_bg_we, field_bg_index, field_bg_wdata;
  logic previous_open;

  initial begin
    stimulus_file = $fopen(STIMULUS, "r");
    trace_file    = $fopen(TRACE, "w");
    if (stimulus_file == 0 || trace_file == 0) begin
      $fatal(1, "cannot open %s or %s", STIMULUS, TRACE);
    end

    cycle         = 0;
    previous_open = 1'b0;
    #0.1;

    forever begin
      fields = $fscanf(stimulus_file, "%d %d %d %d %h %d %h %d %d %h %d\n",
                       field_rst, field_valid, field_sof, field_sol, field_data,
                       field_enable, field_dark, field_bg_we, field_bg_index,
                       field_bg_wdata, bg_read);
      if (fields != 11) begin
        break;
      end

      rst         = field_rst[0];
      pix_valid   = field_valid[0];
      pix_sof     = field_sof[0];
      pix_sol     = field_sol[0];
      pix_data    = 12'(field_data);
      ctrl_enable = field_enable[0];
      dark        = 12'(field_dark);
      bg_we       = field_bg_we[0];
      bg_index    = 6'(field_bg_index);
      bg_wdata    = 16'(field_bg_wdata);

      #0.3;
      if (commit === 1'b1) begin
        $fwrite(trace_file, "C %0d\n", cycle);
      end
      if (ev_dropped === 1'b1) begin
        $fwrite(trace_file, "D %0d\n", cycle);
      end
      if (ev_error === 1'b1) begin
        $fwrite(trace_file, "E %0d\n", cycle);
      end
      if (mem_we === 1'b1) begin
        $fwrite(trace_file, "W %0d %0d %h\n", cycle, mem_addr, mem_wdata);
      end
      if (!$isunknown(intake_open) && intake_open !== previous_open) begin
        $fwrite(trace_file, "O %0d %0d\n", cycle, intake_open);
        previous_open = intake_open;
      end
      if (bg_read != 0) begin
        $fwrite(trace_file, "R %0d %0d %h\n", cycle, bg_index, bg_rdata);
      end
      if ($isunknown({commit, ev_dropped, ev_error, mem_we, intake_open}) && !rst) begin
        $fwrite(trace_file, "X %0d\n", cycle);
      end

      cycle = cycle + 1;
      #0.7;
    end

    $fwrite(trace_file, "END %0d\n", cycle);
    $fclose(trace_file);
    $finish;
  end

endmodule
