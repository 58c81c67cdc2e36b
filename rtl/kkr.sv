// ===========================================================================
// kkr.sv  Kupari-KKR phase retrieval and refocus engine
// ===========================================================================

module kkr #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sol,
  input  logic [11:0] pix_data,

  output logic        fld_valid,
  output logic        fld_sof,
  output logic        fld_sol,
  output logic [63:0] fld_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Each lane carries its part of the pack's six-bit group tag
  localparam int TAG_W = (6 + LANES - 1) / LANES;

  // Chains are stitched after placement
  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  logic rst;
  logic prst;

  kkr_rst_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  kkr_rst_sync u_rst_sync_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // -------------------------------------------------------------------------
  // APB slave and registers
  // -------------------------------------------------------------------------

  logic         creq_valid;
  logic         creq_write;
  logic [13:0]  creq_addr;
  logic [31:0]  creq_wdata;
  logic         creq_done;
  logic [31:0]  creq_rdata;
  logic         creq_err;
  logic         irq_level;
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

  kkr_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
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

  // -------------------------------------------------------------------------
  // Intake
  // -------------------------------------------------------------------------

  logic         intake_we;
  logic [7:0]   intake_waddr;
  logic [255:0] intake_wdata;
  logic         commit;

  kkr_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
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
    .mem_we      (intake_we),
    .mem_addr    (intake_waddr),
    .mem_wdata   (intake_wdata),
    .commit      (commit),
    .intake_open (intake_open),
    .ev_dropped  (ev_dropped),
    .ev_error    (ev_error)
  );

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------

  logic                   seq_kernel_ce;
  logic [7:0]             seq_kernel_addr;
  logic                   seq_intake_ce;
  logic [7:0]             seq_intake_addr;
  logic                   seq_fa0_ce;
  logic                   seq_fa0_we;
  logic [7:0]             seq_fa0_addr;
  logic                   seq_fa1_ce;
  logic                   seq_fa1_we;
  logic [7:0]             seq_fa1_addr;
  logic                   seq_fb0_ce;
  logic                   seq_fb0_we;
  logic [7:0]             seq_fb0_addr;
  logic                   seq_fb1_ce;
  logic                   seq_fb1_we;
  logic [7:0]             seq_fb1_addr;
  logic [1:0]             route_frame_b;
  logic [1:0]             route_swap;
  logic [LANES-1:0]       select_intake;
  logic [LANES-1:0][1:0]  select_class;
  logic [LANES-1:0][1:0]  select_step;
  logic [LANES-1:0]       select_kernel;
  logic [LANES-1:0][1:0]  select_a_gain;
  logic [LANES-1:0][1:0]  select_b_gain;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_rebuild;
  logic [LANES-1:0]       lane_kernel;
  logic [LANES-1:0][5:0]  lane_a_twiddle;
  logic [LANES-1:0][5:0]  lane_b_twiddle;
  logic [LANES-1:0][TAG_W-1:0] lane_tag;
  logic                   readout_start;

  kkr_seq #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_seq (
    .clk            (clk),
    .rst            (rst),
    .commit         (commit),
    .engine_busy    (engine_busy),
    .kernel_ce      (seq_kernel_ce),
    .kernel_addr    (seq_kernel_addr),
    .intake_ce      (seq_intake_ce),
    .intake_addr    (seq_intake_addr),
    .fa0_ce         (seq_fa0_ce),
    .fa0_we         (seq_fa0_we),
    .fa0_addr       (seq_fa0_addr),
    .fa1_ce         (seq_fa1_ce),
    .fa1_we         (seq_fa1_we),
    .fa1_addr       (seq_fa1_addr),
    .fb0_ce         (seq_fb0_ce),
    .fb0_we         (seq_fb0_we),
    .fb0_addr       (seq_fb0_addr),
    .fb1_ce         (seq_fb1_ce),
    .fb1_we         (seq_fb1_we),
    .fb1_addr       (seq_fb1_addr),
    .route_frame_b  (route_frame_b),
    .route_swap     (route_swap),
    .select_intake  (select_intake),
    .select_class   (select_class),
    .select_step    (select_step),
    .select_kernel  (select_kernel),
    .select_a_gain  (select_a_gain),
    .select_b_gain  (select_b_gain),
    .lane_valid     (lane_valid),
    .lane_rebuild   (lane_rebuild),
    .lane_kernel    (lane_kernel),
    .lane_a_twiddle (lane_a_twiddle),
    .lane_b_twiddle (lane_b_twiddle),
    .lane_tag       (lane_tag),
    .readout_start  (readout_start)
  );

  // -------------------------------------------------------------------------
  // Bank ports and memories
  // -------------------------------------------------------------------------

  logic [255:0] pack_bank0;
  logic [255:0] pack_bank1;
  logic [255:0] kernel_word;
  logic [255:0] intake_word;
  logic [255:0] fa0_word;
  logic [255:0] fa1_word;
  logic [255:0] fb0_word;
  logic [255:0] fb1_word;

  logic         kernel_ce;
  logic         kernel_we;
  logic [7:0]   kernel_addr;
  logic [255:0] kernel_wdata;
  logic [255:0] kernel_rdata;
  logic         intake_ce;
  logic         intake_mem_we;
  logic [7:0]   intake_addr;
  logic [255:0] intake_mem_wdata;
  logic [255:0] intake_rdata;
  logic         fa0_ce;
  logic         fa0_we;
  logic [7:0]   fa0_addr;
  logic [255:0] fa0_wdata;
  logic [255:0] fa0_rdata;
  logic         fa1_ce;
  logic         fa1_we;
  logic [7:0]   fa1_addr;
  logic [255:0] fa1_wdata;
  logic [255:0] fa1_rdata;
  logic         fb0_ce;
  logic         fb0_we;
  logic [7:0]   fb0_addr;
  logic [255:0] fb0_wdata;
  logic [255:0] fb0_rdata;
  logic         fb1_ce;
  logic         fb1_we;
  logic [7:0]   fb1_addr;
  logic [255:0] fb1_wdata;
  logic [255:0] fb1_rdata;

  assign kmem_rdata = kernel_word;

  // Kernel: pass 25 reads, register access while idle
  kkr_bank #(
    .GATED (1'b1)
  ) u_bank_kernel (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .req_valid (seq_kernel_ce | kmem_req),
    .req_write (!seq_kernel_ce && kmem_we),
    .req_addr  (seq_kernel_ce ? seq_kernel_addr : kmem_addr),
    .req_wdata (kmem_wdata),
    .mem_ce    (kernel_ce),
    .mem_we    (kernel_we),
    .mem_addr  (kernel_addr),
    .mem_wdata (kernel_wdata),
    .mem_rdata (kernel_rdata),
    .rdata     (kernel_word)
  );

  kkr_sram u_mem_kernel (
    .clk   (clk),
    .ce    (kernel_ce),
    .we    (kernel_we),
    .addr  (kernel_addr),
    .wdata (kernel_wdata),
    .rdata (kernel_rdata)
  );

  kkr_bank u_bank_fa0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .req_valid (seq_fa0_ce),
    .req_write (seq_fa0_we),
    .req_addr  (seq_fa0_addr),
    .req_wdata (pack_bank0),
    .mem_ce    (fa0_ce),
    .mem_we    (fa0_we),
    .mem_addr  (fa0_addr),
    .mem_wdata (fa0_wdata),
    .mem_rdata (fa0_rdata),
    .rdata     (fa0_word)
  );

  kkr_sram u_mem_fa0 (
    .clk   (clk),
    .ce    (fa0_ce),
    .we    (fa0_we),
    .addr  (fa0_addr),
    .wdata (fa0_wdata),
    .rdata (fa0_rdata)
  );

  kkr_bank u_bank_fa1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .req_valid (seq_fa1_ce),
    .req_write (seq_fa1_we),
    .req_addr  (seq_fa1_addr),
    .req_wdata (pack_bank1),
    .mem_ce    (fa1_ce),
    .mem_we    (fa1_we),
    .mem_addr  (fa1_addr),
    .mem_wdata (fa1_wdata),
    .mem_rdata (fa1_rdata),
    .rdata     (fa1_word)
  );

  kkr_sram u_mem_fa1 (
    .clk   (clk),
    .ce    (fa1_ce),
    .we    (fa1_we),
    .addr  (fa1_addr),
    .wdata (fa1_wdata),
    .rdata (fa1_rdata)
  );

  kkr_bank u_bank_fb0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .req_valid (seq_fb0_ce),
    .req_write (seq_fb0_we),
    .req_addr  (seq_fb0_addr),
    .req_wdata (pack_bank0),
    .mem_ce    (fb0_ce),
    .mem_we    (fb0_we),
    .mem_addr  (fb0_addr),
    .mem_wdata (fb0_wdata),
    .mem_rdata (fb0_rdata),
    .rdata     (fb0_word)
  );

  kkr_sram u_mem_fb0 (
    .clk   (clk),
    .ce    (fb0_ce),
    .we    (fb0_we),
    .addr  (fb0_addr),
    .wdata (fb0_wdata),
    .rdata (fb0_rdata)
  );

  kkr_bank u_bank_fb1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .req_valid (seq_fb1_ce),
    .req_write (seq_fb1_we),
    .req_addr  (seq_fb1_addr),
    .req_wdata (pack_bank1),
    .mem_ce    (fb1_ce),
    .mem_we    (fb1_we),
    .mem_addr  (fb1_addr),
    .mem_wdata (fb1_wdata),
    .mem_rdata (fb1_rdata),
    .rdata     (fb1_word)
  );

  kkr_sram u_mem_fb1 (
    .clk   (clk),
    .ce    (fb1_ce),
    .we    (fb1_we),
    .addr  (fb1_addr),
    .wdata (fb1_wdata),
    .rdata (fb1_rdata)
  );

  // Intake: frame writes, then pass 1 reads
  kkr_bank u_bank_intake (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .req_valid (seq_intake_ce | intake_we),
    .req_write (!seq_intake_ce && intake_we),
    .req_addr  (seq_intake_ce ? seq_intake_addr : intake_waddr),
    .req_wdata (intake_wdata),
    .mem_ce    (intake_ce),
    .mem_we    (intake_mem_we),
    .mem_addr  (intake_addr),
    .mem_wdata (intake_mem_wdata),
    .mem_rdata (intake_rdata),
    .rdata     (intake_word)
  );

  kkr_sram u_mem_intake (
    .clk   (clk),
    .ce    (intake_ce),
    .we    (intake_mem_we),
    .addr  (intake_addr),
    .wdata (intake_mem_wdata),
    .rdata (intake_rdata)
  );

  // -------------------------------------------------------------------------
  // Select, lanes and pack
  // -------------------------------------------------------------------------

  logic [LANES-1:0][15:0] in_a_re;
  logic [LANES-1:0][15:0] in_a_im;
  logic [LANES-1:0][15:0] in_b_re;
  logic [LANES-1:0][15:0] in_b_im;
  logic [LANES-1:0][14:0] in_a_kangle;
  logic [LANES-1:0][14:0] in_b_kangle;
  logic [LANES-1:0]       in_a_level_round;
  logic [LANES-1:0]       in_b_level_round;
  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0][17:0] out_a_re;
  logic [LANES-1:0][17:0] out_a_im;
  logic [LANES-1:0][17:0] out_b_re;
  logic [LANES-1:0][17:0] out_b_im;
  logic [LANES-1:0][TAG_W-1:0] out_tag;

  kkr_select #(
    .LANES (LANES)
  ) u_select (
    .clk           (clk),
    .fa0_word      (fa0_word),
    .fa1_word      (fa1_word),
    .fb0_word      (fb0_word),
    .fb1_word      (fb1_word),
    .intake_word   (intake_word),
    .kernel_word   (kernel_word),
    .route_frame_b (route_frame_b),
    .route_swap    (route_swap),
    .select_intake (select_intake),
    .select_class  (select_class),
    .select_step   (select_step),
    .select_kernel (select_kernel),
    .select_a_gain (select_a_gain),
    .select_b_gain (select_b_gain),
    .a_re          (in_a_re),
    .a_im          (in_a_im),
    .b_re          (in_b_re),
    .b_im          (in_b_im),
    .a_kangle      (in_a_kangle),
    .b_kangle      (in_b_kangle),
    .a_level_round (in_a_level_round),
    .b_level_round (in_b_level_round)
  );

  kkr_lane #(
    .TAG_W (TAG_W)
  ) u_lane [LANES-1:0] (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (lane_valid),
    .in_rebuild       (lane_rebuild),
    .in_kernel        (lane_kernel),
    .in_a_re          (in_a_re),
    .in_a_im          (in_a_im),
    .in_b_re          (in_b_re),
    .in_b_im          (in_b_im),
    .in_a_twiddle     (lane_a_twiddle),
    .in_b_twiddle     (lane_b_twiddle),
    .in_a_kangle      (in_a_kangle),
    .in_b_kangle      (in_b_kangle),
    .in_a_level_round (in_a_level_round),
    .in_b_level_round (in_b_level_round),
    .in_tag           (lane_tag),
    .out_valid        (out_valid),
    .out_a_re         (out_a_re),
    .out_a_im         (out_a_im),
    .out_b_re         (out_b_re),
    .out_b_im         (out_b_im),
    .out_tag          (out_tag)
  );

  kkr_pack #(
    .LANES (LANES)
  ) u_pack (
    .clk        (clk),
    .rst        (rst),
    .valid      (&out_valid),
    .a_re       (out_a_re),
    .a_im       (out_a_im),
    .b_re       (out_b_re),
    .b_im       (out_b_im),
    .tag        (6'(out_tag)),
    .bank0_word (pack_bank0),
    .bank1_word (pack_bank1)
  );

  // -------------------------------------------------------------------------
  // Field formatter
  // -------------------------------------------------------------------------

  kkr_fmt u_fmt (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (readout_start),
    .fb0_word  (fb0_word),
    .fb1_word  (fb1_word),
    .fld_valid (fld_valid),
    .fld_sof   (fld_sof),
    .fld_sol   (fld_sol),
    .fld_data  (fld_data),
    .ev_done   (ev_done)
  );

endmodule
