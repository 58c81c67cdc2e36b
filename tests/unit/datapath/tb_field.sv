// ===========================================================================
// tb_field.sv  One frame through the real units against the model's field
// ===========================================================================

module tb_field;

  parameter int LANES = 2;

  localparam int G     = 8 / LANES;
  localparam int R     = 4110 + 36 * 256 * G - G + 16;
  localparam int FIRST = R + 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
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
    .pix_sol     (pix_sol),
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

  logic [11:0] pixels [4096];
  logic [11:0] dark [1];
  logic [15:0] background [64];
  logic [15:0] kernel [4096];
  logic [31:0] field [4096];

  int edge_count = 0;
  int start;
  int pairs = 0;
  int errors = 0;
  bit tracking = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Pairs are checked at the falling edge before the edge that takes them
  always @(negedge clk) begin
    int q;
    if (tracking && fld_valid === 1'b1) begin
      q = edge_count + 1 - start - FIRST;
      pairs++;
      if (q < 0 || q > 2047) begin
        errors++;
        $display("ERROR: pair at edge %0d after the first pixel", q + FIRST);
      end else if (fld_data !== {field[2 * q + 1], field[2 * q]} || fld_sof !== (q == 0) || fld_sol !== (q % 32 == 0)) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR: pair %0d is %h, expected %h", q, fld_data, {field[2 * q + 1], field[2 * q]});
        end
      end
    end
  end

  initial begin
    string name;
    string folder;
    int    ops;
    if (!$value$plusargs("case=%s", name)) begin
      name = "point";
    end
    folder = {"../../cases/", name, "/"};
    $readmemh({folder, "pixels.hex"}, pixels);
    $readmemh({folder, "dark.hex"}, dark);
    $readmemh({folder, "bg.hex"}, background);
    $readmemh({folder, "kernel.hex"}, kernel);
    $readmemh({folder, "field.hex"}, field);

    // Configuration, then ENABLE
    ops = 0;
    dut.u_apb.list_addr[ops] = 14'h0014;
    dut.u_apb.list_data[ops] = 32'(dark[0]);
    ops++;
    for (int c = 0; c < 64; c++) begin
      dut.u_apb.list_addr[ops] = 14'(14'h0100 + 4 * c);
      dut.u_apb.list_data[ops] = 32'(background[c]);
      ops++;
    end
    for (int i = 0; i < 2048; i++) begin
      dut.u_apb.list_addr[ops] = 14'(14'h2000 + 4 * i);
      dut.u_apb.list_data[ops] = {kernel[2 * i + 1], kernel[2 * i]};
      ops++;
    end
    dut.u_apb.list_addr[ops] = 14'h0004;
    dut.u_apb.list_data[ops] = 32'd1;
    ops++;
    dut.u_apb.list_length = ops;

    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    tracking = 1'b1;
    wait (dut.u_apb.next == ops);
    repeat (10) @(posedge clk);

    for (int p = 0; p < 4096; p++) begin
      @(posedge clk);
      #1;
      pix_valid = 1'b1;
      pix_sof   = (p == 0);
      pix_sol   = (p % 64 == 0);
      pix_data  = pixels[p];
      if (p == 0) begin
        start = edge_count + 1;
      end
    end
    @(posedge clk);
    #1;
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    pix_sol   = 1'b0;

    repeat (R + 2100 - 4096) @(posedge clk);
    if (dut.u_apb.errors != 0) begin
      errors++;
      $display("ERROR: %0d register writes ended with an error", dut.u_apb.errors);
    end
    if (pairs != 2048) begin
      errors++;
      $display("ERROR: %0d field pairs", pairs);
    end
    $display("case %s, LANES %0d: %0d pairs, %0d errors", name, LANES, pairs, errors);
    $display("%s", (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
