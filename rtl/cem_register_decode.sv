// Register address decode and slice register bus
module cem_register_decode (
  input  logic        clk,
  input  logic        rst_n,

  // command from the register port
  input  logic        command_start,
  input  logic        command_write,
  input  logic [9:0]  command_address,
  input  logic [31:0] command_wdata,
  output logic        command_done,
  output logic [31:0] command_rdata,

  // latched command for the targets
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,

  // circuit map and loop state SRAMs
  output logic        map_start,
  input  logic        map_done,
  input  logic [31:0] map_rdata,
  output logic        loop_start,
  input  logic        loop_done,
  input  logic [31:0] loop_rdata,

  // top registers
  output logic        top_write,
  input  logic [31:0] top_rdata,
  input  logic [1:0]  top_memory_fail,

  // slice register bus
  output logic [3:0]  rb_req,
  output logic        rb_we,
  output logic [5:0]  rb_addr,
  output logic [31:0] rb_wdata,
  input  logic [3:0]  rb_ack,
  input  logic [127:0] rb_rdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_MAP,
    STATE_LOOP,
    STATE_TOP,
    STATE_SLICE,
    STATE_FAIL
  } state_t;

  localparam logic [6:0] ADDRESS_MBIST_FAIL = 7'h03;
  localparam logic [5:0] SLICE_MBIST_STATUS = 6'h29;
  localparam logic [4:0] SLICE_TIMEOUT = 5'd24;

  state_t      state;
  logic [1:0]  slice;
  logic [4:0]  timer;
  logic [14:0] fail_bits;

  // replies straight from the slices' output registers
  logic [3:0]  reply_ack;
  logic [31:0] reply_rdata [4];

  logic        reply_now;
  logic        timeout_now;
  logic        top_fail_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_ack <= 4'd0;
    end else begin
      reply_ack <= rb_ack;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      reply_rdata[s] <= rb_rdata[32*s +: 32];
    end
  end

  // start the target in the cycle the command arrives
  assign map_start  = command_start && (command_address[9:8] == 2'd0);
  assign loop_start = command_start && (command_address[9:8] == 2'd1);

  assign top_write     = (state == STATE_TOP) && access_write && !access_address[7];
  assign top_fail_read = !access_write && (access_address[7:0] == {1'b0, ADDRESS_MBIST_FAIL});

  assign reply_now   = reply_ack[slice];
  assign timeout_now = (timer == SLICE_TIMEOUT);

  // command latch and decode
  always_ff @(posedge clk) begin
    if (command_start) begin
      access_write   <= command_write;
      access_address <= command_address;
      access_wdata   <= command_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      slice         <= 2'd0;
      timer         <= 5'd0;
      fail_bits     <= 15'd0;
      command_done  <= 1'b0;
      command_rdata <= 32'd0;
      rb_req        <= 4'd0;
      rb_we         <= 1'b0;
      rb_addr       <= 6'd0;
      rb_wdata      <= 32'd0;
    end else begin
      command_done <= 1'b0;
      rb_req       <= 4'd0;
      if (state != STATE_IDLE && timer != SLICE_TIMEOUT) begin
        timer <= timer + 5'd1;
      end

      case (state)
        STATE_IDLE: begin
          timer <= 5'd0;
          if (command_start) begin
            case (command_address[9:8])
              2'd0: state <= STATE_MAP;
              2'd1: state <= STATE_LOOP;
              2'd2: state <= STATE_TOP;
              default: begin
                state    <= STATE_SLICE;
                slice    <= command_address[7:6];
                rb_req   <= 4'd1 << command_address[7:6];
                rb_we    <= command_write;
                rb_addr  <= command_address[5:0];
                rb_wdata <= command_wdata;
              end
            endcase
          end
        end

        STATE_MAP: begin
          if (map_done) begin
            state         <= STATE_IDLE;
            command_done  <= 1'b1;
            command_rdata <= map_rdata;
          end
        end

        STATE_LOOP: begin
          if (loop_done) begin
            state         <= STATE_IDLE;
            command_done  <= 1'b1;
            command_rdata <= loop_rdata;
          end
        end

        STATE_TOP: begin
          if (top_fail_read) begin
            state     <= STATE_FAIL;
            slice     <= 2'd0;
            timer     <= 5'd0;
            fail_bits <= 15'd0;
            rb_req    <= 4'd1;
            rb_we     <= 1'b0;
            rb_addr   <= SLICE_MBIST_STATUS;
            rb_wdata  <= 32'd0;
          end else begin
            state         <= STATE_IDLE;
            command_done  <= 1'b1;
            command_rdata <= (access_write || access_address[7]) ? 32'd0 : top_rdata;
          end
        end

        STATE_SLICE: begin
          if (reply_now || timeout_now) begin
            state         <= STATE_IDLE;
            command_done  <= 1'b1;
            command_rdata <= (reply_now && !access_write) ? reply_rdata[slice] : 32'd0;
          end
        end

        default: begin
          // read each slice's MBIST status in turn
          if (reply_now || timeout_now) begin
            if (slice == 2'd3) begin
              state         <= STATE_IDLE;
              command_done  <= 1'b1;
              command_rdata <= {10'd0, top_memory_fail, reply_now ? reply_rdata[slice][6:2] : 5'd0, fail_bits[14:0]};
            end else begin
              case (slice)
                2'd0: fail_bits[4:0] <= reply_now ? reply_rdata[0][6:2] : 5'd0;
                2'd1: fail_bits[9:5] <= reply_now ? reply_rdata[1][6:2] : 5'd0;
                default: fail_bits[14:10] <= reply_now ? reply_rdata[2][6:2] : 5'd0;
              endcase
              slice  <= slice + 2'd1;
              timer  <= 5'd0;
              rb_req <= 4'd2 << slice;
            end
          end
        end
      endcase
    end
  end

endmodule
