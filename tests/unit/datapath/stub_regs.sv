// ===========================================================================
// stub_regs.sv  Register stand-in: kernel load and read-back
// ===========================================================================

module kkr_regs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         creq_valid,
  input  logic         creq_write,
  input  logic [13:0]  creq_addr,
  input  logic [31:0]  creq_wdata,
  output logic         creq_done,
  output logic [31:0]  creq_rdata,
  output logic         creq_err,
  output logic         ctrl_enable,
  output logic [11:0]  dark,
  output logic         bg_we,
  output logic [5:0]   bg_index,
  output logic [15:0]  bg_wdata,
  input  logic [15:0]  bg_rdata,
  output logic         kmem_req,
  output logic         kmem_we,
  output logic [7:0]   kmem_addr,
  output logic [255:0] kmem_wdata,
  input  logic [255:0] kmem_rdata,
  input  logic         intake_open,
  input  logic         engine_busy,
  input  logic         ev_done,
  input  logic         ev_dropped,
  input  logic         ev_error,
  output logic         irq_level
);

  // Kernel entry of sample n as the bench expects it
  function automatic logic [15:0] entry(input int n);
    return 16'((n * 40503) ^ 16'h5A5A);
  endfunction

  function automatic logic [255:0] kernel_word(input int address);
    logic [255:0] word;
    for (int slot = 0; slot < 16; slot++) begin
      word[16 * slot +: 16] = entry(16 * address + slot);
    end
    return word;
  endfunction

  assign creq_done   = 1'b0;
  assign creq_rdata  = '0;
  assign creq_err    = 1'b0;
  assign ctrl_enable = 1'b1;
  assign dark        = '0;
  assign bg_we       = 1'b0;
  assign bg_index    = '0;
  assign bg_wdata    = '0;
  assign irq_level   = 1'b0;

  // Load all 256 words back to back, then read two of them back, the first
  // right after a write.
  logic [9:0] step;
  logic [3:0] read_due;
  logic [7:0] read_address [4];
  int         reads_checked;
  int         done_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      step       <= '0;
      kmem_req   <= 1'b0;
      kmem_we    <= 1'b0;
      done_count <= 0;
    end else begin
      kmem_req <= 1'b0;
      kmem_we  <= 1'b0;
      if (step < 256) begin
        kmem_req   <= 1'b1;
        kmem_we    <= 1'b1;
        kmem_addr  <= 8'(step);
        kmem_wdata <= kernel_word(int'(step));
        step       <= step + 10'd1;
      end else if (step == 256 || step == 257) begin
        kmem_req  <= 1'b1;
        kmem_addr <= (step == 256) ? 8'd200 : 8'd7;
        step      <= step + 10'd1;
      end
      if (ev_done) begin
        done_count <= done_count + 1;
      end
    end
  end

  // Read data is due in the third cycle after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      read_due      <= '0;
      reads_checked <= 0;
    end else begin
      read_due        <= {read_due[2:0], kmem_req && !kmem_we};
      read_address[0] <= kmem_addr;
      read_address[1] <= read_address[0];
      read_address[2] <= read_address[1];
      if (read_due[2]) begin
        assert (kmem_rdata == kernel_word(int'(read_address[2])))
          else $error("kernel read of word %0d returned wrong data", read_address[2]);
        reads_checked <= reads_checked + 1;
      end
    end
  end

endmodule
