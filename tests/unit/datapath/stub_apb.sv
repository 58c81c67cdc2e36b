// ===========================================================================
// stub_apb.sv  APB slave stand-in, idle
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

  assign apb_prdata  = '0;
  assign apb_pready  = 1'b0;
  assign apb_pslverr = 1'b0;
  assign irq         = 1'b0;
  assign creq_valid  = 1'b0;
  assign creq_write  = 1'b0;
  assign creq_addr   = '0;
  assign creq_wdata  = '0;

endmodule
