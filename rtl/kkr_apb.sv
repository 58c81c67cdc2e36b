// ===========================================================================
// kkr_apb.sv  APB slave and request bridge into clk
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

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic core_ready;
  logic core_ready_seen;

  kkr_sync u_sync_request (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_seen)
  );

  kkr_sync u_sync_acknowledge (
    .clk (pclk),
    .rst (prst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  kkr_sync u_sync_core_ready (
    .clk (pclk),
    .rst (prst),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  kkr_sync u_sync_irq (
    .clk (pclk),
    .rst (prst),
    .d   (irq_level),
    .q   (irq)
  );

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_REQUEST,
    APB_FAIL
  } apb_state_t;

  apb_state_t  apb_state;
  logic [1:0]  apb_settle;
  logic [1:0]  fail_count;
  logic        held_write;
  logic [13:0] held_addr;
  logic [31:0] held_wdata;
  logic        response_err;
  logic [31:0] response_rdata;
  logic        apb_settled;
  logic        launch;

  // The synchronizers show their reset value for two cycles after prst
  // falls, so nothing is decided on them until apb_settle is full.
  assign apb_settled = apb_settle[1];

  always_comb begin
    launch = 1'b0;
    if (apb_settled && core_ready_seen && !acknowledge_seen) begin
      if (apb_state == APB_WAIT) begin
        launch = 1'b1;
      end else if (apb_state == APB_IDLE && apb_psel && !apb_pready) begin
        launch = 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_state   <= APB_IDLE;
      apb_settle  <= 2'b00;
      fail_count  <= 2'd0;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_settle  <= {apb_settle[0], 1'b1};
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;

      case (apb_state)
        APB_IDLE, APB_WAIT : begin
          if (launch) begin
            request   <= 1'b1;
            apb_state <= APB_REQUEST;
          end else if (apb_settled && !core_ready_seen && (apb_state == APB_WAIT || (apb_psel && !apb_pready))) begin
            fail_count <= 2'd1;
            apb_state  <= APB_FAIL;
          end else if (apb_psel && !apb_pready) begin
            apb_state <= APB_WAIT;
          end
        end

        APB_REQUEST : begin
          if (acknowledge_seen && apb_penable) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_err;
            apb_prdata  <= (held_write || response_err) ? 32'd0 : response_rdata;
            apb_state   <= APB_IDLE;
          end else if (!core_ready_seen) begin
            request    <= 1'b0;
            fail_count <= 2'd0;
            apb_state  <= APB_FAIL;
          end
        end

        // An error response still keeps apb_pready low for two access cycles
        APB_FAIL : begin
          if (fail_count != 2'd0) begin
            fail_count <= fail_count - 2'd1;
          end else if (apb_penable) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state   <= APB_IDLE;
          end
        end

        default : begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Held while the request is up, so they have no reset
  always_ff @(posedge pclk) begin
    if (launch) begin
      held_write <= apb_pwrite;
      held_addr  <= apb_paddr;
      held_wdata <= apb_pwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic [1:0]  core_settle;
  logic        armed;
  logic        pending;
  logic        take;
  logic        captured_write;
  logic [13:0] captured_addr;
  logic [31:0] captured_wdata;

  assign take = armed && request_seen && !acknowledge && !pending;

  // After a core reset a request is taken only once it has been seen low,
  // so that a request aborted by the reset never lands later.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready  <= 1'b0;
      core_settle <= 2'b00;
      armed       <= 1'b0;
      pending     <= 1'b0;
      acknowledge <= 1'b0;
      creq_valid  <= 1'b0;
    end else begin
      core_ready  <= 1'b1;
      core_settle <= {core_settle[0], 1'b1};
      creq_valid  <= 1'b0;

      if (core_settle[1] && !request_seen) begin
        armed <= 1'b1;
      end

      if (take) begin
        creq_valid <= 1'b1;
        pending    <= 1'b1;
      end

      if (creq_done) begin
        pending     <= 1'b0;
        acknowledge <= 1'b1;
      end else if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The held words cross into clk here and nowhere else. Like them, the
  // captured words have no reset and change only when a request is taken.
  always_ff @(posedge clk) begin
    if (!rst && take) begin
      captured_write <= held_write;
      captured_addr  <= held_addr;
      captured_wdata <= held_wdata;
    end
  end

  assign creq_write = captured_write;
  assign creq_addr  = captured_addr;
  assign creq_wdata = captured_wdata;

  always_ff @(posedge clk) begin
    if (!rst && creq_done) begin
      response_err   <= creq_err;
      response_rdata <= creq_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(creq_done && !pending))
        else $error("kkr_apb: response without a request");
    end
  end

endmodule
