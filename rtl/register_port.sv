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

  logic             request;       // level request to mclk
  logic             held_write;
  logic [5:0]       held_word;
  logic [31:0]      held_wdata;
  logic             ack_sync;
  logic             waiting;
  logic             done;
  logic             ack_level;
  logic             idle;
  logic [1:0][31:0] result_samples;
  logic             acknowledge;   // level acknowledge from mclk
  logic [31:0]      result;

  sync_2ff u_sync_ack (
    .clk (rclk),
    .d   (acknowledge),
    .q   (ack_sync)
  );

  assign idle = ~request & ~ack_sync & ~ack_level;
  assign waiting = request & ~ack_sync;
  assign done = request & ack_sync;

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
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // The result is sampled in every waiting cycle, and the acknowledge takes the sample from the
  // edge at which the synchronizer caught it high. A core reset clears result and acknowledge at
  // one edge, so that sample is never a cleared result, and a lost acknowledge leaves the request
  // up for the access after the reset.
  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      result_samples <= '0;
    end else if (waiting) begin
      result_samples <= {result_samples[0], result};
    end
  end

  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      ack_level <= 1'b0;
      reg_rdata <= '0;
    end else if (done) begin
      ack_level <= 1'b1;
      reg_rdata <= result_samples[1];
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
    ANNOUNCE,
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
          state <= ANNOUNCE;
        end
        ANNOUNCE: begin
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

  // The result settles a cycle before the acknowledge rises, so rclk never samples it changing.
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      result <= '0;
    end else if (state == RESULT) begin
      result <= access_rdata;
    end
  end

endmodule
