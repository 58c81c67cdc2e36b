// ===========================================================================
// kkr_regs.sv  Core register file and kernel port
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

  localparam logic [31:0] ID_VALUE = 32'h4B4B_5200 | 32'(LANES);

  // Word addresses (byte address bits 13:2)
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h001;
  localparam logic [11:0] ADDR_STATUS      = 12'h002;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h003;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h004;
  localparam logic [11:0] ADDR_DARK        = 12'h005;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h006;
  localparam logic [11:0] ADDR_DROP_COUNT  = 12'h007;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h008;

  function automatic logic [5:0] bitrev6(input logic [5:0] value);
    for (int b = 0; b < 6; b++) begin
      bitrev6[b] = value[5 - b];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic [11:0] word;
  logic        hit_bg;
  logic        hit_kernel;
  logic        hit_register;
  logic        idle;
  logic        config_locked;
  logic        access_error;
  logic        write_enable;

  assign word         = creq_addr[13:2];
  assign hit_kernel   = word[11];
  assign hit_bg       = (word[11:6] == 6'h01);
  assign hit_register = (word <= ADDR_ERROR_COUNT);
  assign idle         = !intake_open && !engine_busy;
  assign config_locked = ctrl_enable || !idle;

  // Reads of DARK and BG stay allowed while locked
  always_comb begin
    if (hit_kernel) begin
      access_error = config_locked;
    end else if (hit_bg) begin
      access_error = creq_write && config_locked;
    end else if (hit_register) begin
      access_error = creq_write && (word == ADDR_DARK) && config_locked;
    end else begin
      access_error = 1'b1;
    end
  end

  assign write_enable = creq_valid && creq_write && !access_error;

  // ---------------------------------------------------------------------------
  // Control and configuration
  // ---------------------------------------------------------------------------

  logic [2:0] irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      irq_enable  <= 3'd0;
      dark        <= 12'd0;
    end else if (write_enable && hit_register) begin
      if (word == ADDR_CTRL) begin
        ctrl_enable <= creq_wdata[0];
      end
      if (word == ADDR_IRQ_ENABLE) begin
        irq_enable <= creq_wdata[2:0];
      end
      if (word == ADDR_DARK) begin
        dark <= creq_wdata[11:0];
      end
    end
  end

  assign bg_we    = write_enable && hit_bg;
  assign bg_index = word[5:0];
  assign bg_wdata = creq_wdata[15:0];

  // ---------------------------------------------------------------------------
  // Interrupt status and counters
  // ---------------------------------------------------------------------------

  // An event in the cycle of a clear wins, so the bit stays set and the
  // counter reads 1 afterwards.
  logic [2:0]  events;
  logic [2:0]  irq_clear;
  logic [2:0]  irq_status;
  logic [2:0]  counter_clear;
  logic [15:0] counter [3];

  assign events = {ev_error, ev_dropped, ev_done};

  assign irq_clear = (write_enable && word == ADDR_IRQ_STATUS) ? creq_wdata[2:0] : 3'd0;

  assign counter_clear[0] = write_enable && (word == ADDR_FRAME_COUNT);
  assign counter_clear[1] = write_enable && (word == ADDR_DROP_COUNT);
  assign counter_clear[2] = write_enable && (word == ADDR_ERROR_COUNT);

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 3'd0;
      irq_level  <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | events;
      irq_level  <= |(irq_status & irq_enable);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (rst) begin
        counter[k] <= 16'd0;
      end else if (counter_clear[k]) begin
        counter[k] <= 16'(events[k]);
      end else if (events[k] && counter[k] != 16'hFFFF) begin
        counter[k] <= counter[k] + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  logic [31:0] register_data;

  always_comb begin
    register_data = 32'd0;
    if (hit_bg) begin
      register_data = {16'd0, bg_rdata};
    end else begin
      case (word)
        ADDR_ID          : register_data = ID_VALUE;
        ADDR_CTRL        : register_data = {31'd0, ctrl_enable};
        ADDR_STATUS      : register_data = {29'd0, engine_busy, intake_open, idle};
        ADDR_IRQ_STATUS  : register_data = {29'd0, irq_status};
        ADDR_IRQ_ENABLE  : register_data = {29'd0, irq_enable};
        ADDR_DARK        : register_data = {20'd0, dark};
        ADDR_FRAME_COUNT : register_data = {16'd0, counter[0]};
        ADDR_DROP_COUNT  : register_data = {16'd0, counter[1]};
        ADDR_ERROR_COUNT : register_data = {16'd0, counter[2]};
        default          : register_data = 32'd0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Kernel sequence
  // ---------------------------------------------------------------------------

  // KERNEL[i] holds entries 2i and 2i+1, which differ in the column
  // frequency's bit 0. After the bit reversal they sit in the same slot of
  // macro words that differ in address bit 1.
  logic [11:0] entry;
  logic [11:0] position;
  logic [7:0]  kernel_addr_low;
  logic [7:0]  kernel_addr_high;
  logic [3:0]  kernel_slot;

  assign entry            = {word[10:0], 1'b0};
  assign position         = {bitrev6(entry[11:6]), bitrev6(entry[5:0])};
  assign kernel_addr_low  = position[11:4];
  assign kernel_addr_high = position[11:4] | 8'h02;
  assign kernel_slot      = position[3:0];

  logic        kernel_start;
  logic        kernel_active;
  logic [2:0]  kernel_step;
  logic        kernel_write;
  logic [15:0] kernel_low;
  logic [15:0] kernel_entry;
  logic        kernel_load;
  logic        kmem_clk;

  assign kernel_start = creq_valid && hit_kernel && !access_error;
  // Slot choice by comparison rather than an indexed part-select, which
  // reads the same and maps to one multiplexer per bit
  always_comb begin
    kernel_entry = 16'd0;
    for (int slot = 0; slot < 16; slot++) begin
      if (kernel_slot == 4'(slot)) begin
        kernel_entry = kmem_rdata[16 * slot +: 16];
      end
    end
  end
  assign kernel_load  = kernel_active && kernel_write && (kernel_step == 3'd4 || kernel_step == 3'd5);

  // Reads of both words go out back to back in steps 1 and 2. Each word's
  // data is valid three cycles later, and a write merges into it at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_active <= 1'b0;
      kernel_step   <= 3'd0;
      kernel_write  <= 1'b0;
      kmem_req      <= 1'b0;
      kmem_we       <= 1'b0;
      kmem_addr     <= 8'd0;
    end else if (kernel_start) begin
      kernel_active <= 1'b1;
      kernel_step   <= 3'd1;
      kernel_write  <= creq_write;
      kmem_req      <= 1'b1;
      kmem_we       <= 1'b0;
      kmem_addr     <= kernel_addr_low;
    end else if (kernel_active) begin
      kernel_step <= kernel_step + 3'd1;
      kmem_req    <= 1'b0;
      kmem_we     <= 1'b0;
      case (kernel_step)
        3'd1 : begin
          kmem_req  <= 1'b1;
          kmem_addr <= kernel_addr_high;
        end
        3'd4 : begin
          kmem_req  <= kernel_write;
          kmem_we   <= kernel_write;
          kmem_addr <= kernel_addr_low;
        end
        3'd5 : begin
          kmem_req      <= kernel_write;
          kmem_we       <= kernel_write;
          kmem_addr     <= kernel_addr_high;
          kernel_active <= kernel_write;
        end
        3'd6 : begin
          kernel_active <= 1'b0;
        end
        default : begin
        end
      endcase
    end
  end

  kkr_icg u_icg_kernel (
    .clk         (clk),
    .enable      (rst || kernel_load || (kernel_active && kernel_step == 3'd4)),
    .test_enable (scan_en),
    .gclk        (kmem_clk)
  );

  always_ff @(posedge kmem_clk) begin
    if (kernel_load) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (kernel_slot != 4'(slot)) begin
          kmem_wdata[16 * slot +: 16] <= kmem_rdata[16 * slot +: 16];
        end else if (kernel_step == 3'd4) begin
          kmem_wdata[16 * slot +: 16] <= creq_wdata[15:0];
        end else begin
          kmem_wdata[16 * slot +: 16] <= creq_wdata[31:16];
        end
      end
    end
    if (kernel_active && kernel_step == 3'd4) begin
      kernel_low <= kernel_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic kernel_done;

  assign kernel_done = kernel_active && ((kernel_write && kernel_step == 3'd6) || (!kernel_write && kernel_step == 3'd5));

  always_ff @(posedge clk) begin
    if (rst) begin
      creq_done <= 1'b0;
    end else begin
      creq_done <= (creq_valid && !kernel_start) || kernel_done;
    end
  end

  // The response is held in the bridge, so these have no reset
  always_ff @(posedge clk) begin
    if (creq_valid && !kernel_start) begin
      creq_err   <= access_error;
      creq_rdata <= (access_error || creq_write) ? 32'd0 : register_data;
    end else if (kernel_done) begin
      creq_err   <= 1'b0;
      creq_rdata <= kernel_write ? 32'd0 : {kernel_entry, kernel_low};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(creq_valid && kernel_active))
        else $error("kkr_regs: request while a kernel access is in progress");
    end
  end

endmodule
