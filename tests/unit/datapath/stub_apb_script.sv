// ===========================================================================
// stub_apb_script.sv  APB stand-in: core requests from a list
// ===========================================================================

module kkr_apb (
  input  logic        pclk,
  input  logic        prst,
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        irq_level,
  output logic        creq_valid,
  output logic        creq_write,
  output logic [13:0] creq_addr,
  output logic [31:0] creq_wdata,
  input  logic        creq_done,
  input  logic [31:0] creq_rdata,
  input  logic        creq_err
);

  // The bench fills the list and its length before the core leaves reset
  logic [13:0] list_addr [4096];
  logic [31:0] list_data [4096];
  int          list_length = 0;
  int          next;
  int          errors;
  logic        waiting;

  assign apb_prdata  = '0;
  assign apb_pready  = 1'b0;
  assign apb_pslverr = 1'b0;
  assign irq         = 1'b0;
  assign creq_write  = 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      next       <= 0;
      waiting    <= 1'b0;
      creq_valid <= 1'b0;
      errors     <= 0;
    end else begin
      creq_valid <= 1'b0;
      if (!waiting && next < list_length) begin
        creq_valid <= 1'b1;
        creq_addr  <= list_addr[next];
        creq_wdata <= list_data[next];
        waiting    <= 1'b1;
      end
      if (creq_done) begin
        waiting <= 1'b0;
        next    <= next + 1;
        if (creq_err) begin
          errors <= errors + 1;
        end
      end
    end
  end

endmodule
