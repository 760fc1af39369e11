// Register port handshake and clock crossing
module cem_register_port (
  // register clock side
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        core_reset_port_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core clock side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_ready,
  output logic        command_start,
  output logic        command_write,
  output logic [9:0]  command_address,
  output logic [31:0] command_wdata,
  input  logic        command_done,
  input  logic [31:0] command_rdata
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACTIVE,
    CORE_ANSWERED
  } core_state_t;

  // register side
  logic        request_level;
  logic        request_dropped;
  logic        busy_seen;
  logic        core_up_seen;
  logic        answer_seen;

  // core side
  logic        request_seen;
  core_state_t core_state;
  logic        request_fell;
  logic        busy_level;
  logic [31:0] core_rdata;

  // Reset to busy, so that after a reset of clk_reg alone no request starts
  // before the core side has been seen idle.
  cem_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (busy_level),
    .q     (busy_seen)
  );

  // Take the core reset port into the register clock. From the second edge
  // after it falls, a busy level may come from an access that the reset
  // undoes, so the register side raises no acknowledge for it and waits for
  // the core to perform the access again.
  cem_sync #(.RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_reset_port_n),
    .q     (core_up_seen)
  );

  cem_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // register side four-phase handshake
  assign answer_seen = request_level && !reg_ack && busy_seen;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_level   <= 1'b0;
      request_dropped <= 1'b0;
      reg_ack         <= 1'b0;
      reg_rdata       <= 32'd0;
    end else begin
      if (!request_level && !reg_ack && reg_req && !busy_seen) begin
        request_level <= 1'b1;
      end else if (answer_seen && (request_dropped || !reg_req)) begin
        request_level   <= 1'b0;
        request_dropped <= 1'b0;
      end else if (answer_seen && core_up_seen) begin
        reg_ack   <= 1'b1;
        reg_rdata <= core_rdata;
      end else if (reg_ack && !reg_req) begin
        request_level <= 1'b0;
        reg_ack       <= 1'b0;
        reg_rdata     <= 32'd0;
      end

      // remember a request dropped before its acknowledge
      if (request_level && !reg_ack && !reg_req && !busy_seen) begin
        request_dropped <= 1'b1;
      end
    end
  end

  // command held steady for the core side
  always_ff @(posedge clk_reg) begin
    if (!request_level && !reg_ack && reg_req && !busy_seen) begin
      command_write   <= reg_we;
      command_address <= reg_addr;
      command_wdata   <= reg_wdata;
    end
  end

  // core side: answer only a request that stayed up throughout
  assign command_start = (core_state == CORE_IDLE) && request_seen && core_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state   <= CORE_IDLE;
      request_fell <= 1'b0;
      busy_level   <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          request_fell <= 1'b0;
          if (command_start) begin
            core_state <= CORE_ACTIVE;
          end
        end
        CORE_ACTIVE: begin
          if (!request_seen) begin
            request_fell <= 1'b1;
          end
          if (command_done) begin
            if (request_fell || !request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ANSWERED;
              busy_level <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            busy_level <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_state == CORE_ACTIVE && command_done) begin
      core_rdata <= command_rdata;
    end
  end

endmodule
