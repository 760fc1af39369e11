// Top configuration, status and counters
module cem_top_registers (
  input  logic        clk,
  input  logic        rst_n,

  // access from the register decode
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // status
  input  logic        slices_ready,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic        mbist_timeout,
  input  logic        mbist_finish,

  // settings
  output logic        path_a_enable,
  output logic        path_b_enable,
  output logic        loop_enable,
  output logic [4:0]  gain_shift,
  output logic [4:0]  limit_shift,
  output logic [4:0]  phase_shift,
  output logic [4:0]  step_shift,
  output logic [15:0] e1_period,
  output logic [15:0] t1_period,
  output logic [63:0] t1_select,
  output logic [31:0] cycle_count,

  // counter increments
  input  logic        count_a_packet,
  input  logic        count_b_packet,
  input  logic        count_a_unmapped,
  input  logic        count_b_unmapped,
  input  logic        count_a_length_error,
  input  logic        count_b_length_error,
  input  logic        count_a_displaced,
  input  logic        count_b_displaced,
  input  logic        count_a_held,
  input  logic        count_b_held,
  input  logic        count_event,
  input  logic        count_fw_update,
  input  logic        count_event_drop
);

  localparam logic [31:0] IDENTITY = 32'hCE3A0001;
  localparam int COUNTERS = 12;

  // word offsets from the top base
  localparam logic [6:0] ADDRESS_ID          = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL     = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS      = 7'h02;
  localparam logic [6:0] ADDRESS_LOOP_GAIN   = 7'h04;
  localparam logic [6:0] ADDRESS_E1_PERIOD   = 7'h05;
  localparam logic [6:0] ADDRESS_T1_PERIOD   = 7'h06;
  localparam logic [6:0] ADDRESS_T1_LOW      = 7'h07;
  localparam logic [6:0] ADDRESS_T1_HIGH     = 7'h08;
  localparam logic [6:0] ADDRESS_CYCLE       = 7'h09;
  localparam logic [6:0] ADDRESS_COUNTERS    = 7'h10;
  localparam logic [6:0] ADDRESS_EVENT_DROPS = 7'h1C;

  logic [2:0]  control;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] increment;
  logic [COUNTERS-1:0] clear;
  logic [15:0] event_drops;

  assign path_a_enable = control[0];
  assign path_b_enable = control[1];
  assign loop_enable   = control[2];

  // Clear the enables as memory BIST ends, so that no label is looked up
  // in a map that holds test patterns. The clear wins over a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 3'd0;
    end else if (mbist_finish) begin
      control <= 3'd0;
    end else if (write && (address == ADDRESS_CONTROL)) begin
      control <= wdata[2:0];
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_shift  <= 5'd22;
      limit_shift <= 5'd13;
      phase_shift <= 5'd6;
      step_shift  <= 5'd14;
      e1_period   <= 16'd31250;
      t1_period   <= 16'd41451;
      t1_select   <= 64'd0;
    end else if (write) begin
      case (address)
        ADDRESS_LOOP_GAIN: begin
          gain_shift  <= wdata[4:0];
          limit_shift <= wdata[12:8];
          phase_shift <= wdata[20:16];
          step_shift  <= wdata[28:24];
        end
        ADDRESS_E1_PERIOD: begin
          e1_period <= wdata[15:0];
        end
        ADDRESS_T1_PERIOD: begin
          t1_period <= wdata[15:0];
        end
        ADDRESS_T1_LOW: begin
          t1_select[31:0] <= wdata;
        end
        ADDRESS_T1_HIGH: begin
          t1_select[63:32] <= wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // arrival-stamp counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // event counters, a write clears and wins over an increment
  assign increment = {count_fw_update, count_event, count_b_held, count_a_held,
                      count_b_displaced, count_a_displaced, count_b_length_error, count_a_length_error,
                      count_b_unmapped, count_a_unmapped, count_b_packet, count_a_packet};

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      clear[i] = write && (address == ADDRESS_COUNTERS + 7'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= 32'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (clear[i]) begin
          counter[i] <= 32'd0;
        end else if (increment[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // dropped events, saturating, a write clears and wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_drops <= 16'd0;
    end else if (write && (address == ADDRESS_EVENT_DROPS)) begin
      event_drops <= 16'd0;
    end else if (count_event_drop && (event_drops != 16'hFFFF)) begin
      event_drops <= event_drops + 16'd1;
    end
  end

  // read
  always_comb begin
    rdata = 32'd0;
    case (address)
      ADDRESS_ID:          rdata = IDENTITY;
      ADDRESS_CONTROL:     rdata = {29'd0, control};
      ADDRESS_STATUS:      rdata = {27'd0, mbist_timeout, mbist_pass, mbist_done, mbist_running, slices_ready};
      ADDRESS_LOOP_GAIN:   rdata = {3'd0, step_shift, 3'd0, phase_shift, 3'd0, limit_shift, 3'd0, gain_shift};
      ADDRESS_E1_PERIOD:   rdata = {16'd0, e1_period};
      ADDRESS_T1_PERIOD:   rdata = {16'd0, t1_period};
      ADDRESS_T1_LOW:      rdata = t1_select[31:0];
      ADDRESS_T1_HIGH:     rdata = t1_select[63:32];
      ADDRESS_CYCLE:       rdata = cycle_count;
      ADDRESS_EVENT_DROPS: rdata = {16'd0, event_drops};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (address == ADDRESS_COUNTERS + 7'(i)) begin
            rdata = counter[i];
          end
        end
      end
    endcase
  end

endmodule
