// Four-phase register handshake from rclk into mclk.
module register_port (
  input  logic        rclk,
  input  logic        rclk_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_addr,      // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        mclk,
  input  logic        mclk_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // ==========================================================================
  // RCLK SIDE
  // ==========================================================================

  logic        request;        // level request to mclk
  logic        held_write;
  logic [5:0]  held_word;
  logic [31:0] held_wdata;
  logic        ack_sync;
  logic        sample;
  logic [1:0]  ack_wait;
  logic        confirm;
  logic        ack_level;
  logic        idle;
  logic [31:0] rdata_sample;
  logic        acknowledge;    // level acknowledge from mclk
  logic [31:0] result;

  sync_2ff u_sync_ack (
    .clk (rclk),
    .d   (acknowledge),
    .q   (ack_sync)
  );

  assign idle = ~request & ~ack_sync & ~ack_level & (ack_wait == 2'b00);
  assign sample = request & ack_sync;

  // The result is sampled at the first sight of the acknowledge and passed on only if the
  // acknowledge was still high at that sample, which the synchronizer shows two cycles later. A
  // core reset clears acknowledge and result together, so a cleared result never reaches the host,
  // and the request is raised again for the access after the reset.
  assign confirm = ack_wait[1] & ack_sync;

  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      request <= 1'b0;
      held_write <= 1'b0;
      held_word <= '0;
      held_wdata <= '0;
    end else if (idle && reg_req) begin
      request <= 1'b1;
      held_write <= reg_write;
      held_word <= reg_addr[7:2];
      held_wdata <= reg_wdata;
    end else if (sample) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      ack_wait <= '0;
      rdata_sample <= '0;
    end else begin
      ack_wait <= {ack_wait[0], sample};
      if (sample) begin
        rdata_sample <= result;
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      ack_level <= 1'b0;
      reg_rdata <= '0;
    end else if (confirm) begin
      ack_level <= 1'b1;
      reg_rdata <= rdata_sample;
    end else if (!reg_req) begin
      ack_level <= 1'b0;
    end
  end

  assign reg_ack = rclk_rst_n & ack_level;

  // ==========================================================================
  // MCLK SIDE
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    CONFIRM,
    ACCESS,
    RESULT,
    DONE
  } port_state_t;

  port_state_t state;
  logic        request_sync;
  logic        register_reset_n_m;

  sync_2ff u_sync_request (
    .clk (mclk),
    .d   (request),
    .q   (request_sync)
  );

  sync_2ff u_sync_reset (
    .clk (mclk),
    .d   (rclk_rst_n),
    .q   (register_reset_n_m)
  );

  // The fields are captured at the first sight of the request and used only if the request was
  // still high at that capture, for the same reason as on the rclk side.
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n || !register_reset_n_m) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= CONFIRM;
        end
        CONFIRM: begin
          state <= request_sync ? ACCESS : IDLE;
        end
        ACCESS: begin
          state <= RESULT;
        end
        RESULT: begin
          state <= DONE;
          acknowledge <= 1'b1;
        end
        DONE: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      access_write <= 1'b0;
      access_word <= '0;
      access_wdata <= '0;
    end else if (state == IDLE && request_sync) begin
      access_write <= held_write;
      access_word <= held_word;
      access_wdata <= held_wdata;
    end
  end

  // The register write enable closes at once when the core reset is asserted.
  assign access = mclk_rst_n & (state == ACCESS);

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      result <= '0;
    end else if (state == RESULT) begin
      result <= access_rdata;
    end
  end

endmodule
