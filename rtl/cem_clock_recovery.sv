// Time-shared clock-recovery loop
module cem_clock_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mem_n,
  input  logic        hold,

  // settings
  input  logic [4:0]  gain_shift,
  input  logic [4:0]  limit_shift,
  input  logic [15:0] e1_period,
  input  logic [15:0] t1_period,
  input  logic [63:0] t1_select,

  // loop input queue head
  input  logic        queue_valid,
  input  logic        queue_path,
  input  logic        queue_anchor,
  input  logic [5:0]  queue_tag,
  input  logic [15:0] queue_seq,
  input  logic [31:0] queue_stamp,
  output logic        queue_take,

  // frequency-word bus
  output logic        fw_valid,
  output logic [5:0]  fw_circuit,
  output logic [31:0] fw_word,

  // register access, held until done
  input  logic        access_start,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // BIST side of the SRAM
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic [31:0] sram_dout
);

  // state words of a circuit
  localparam logic [1:0] WORD_ANCHOR_TIME = 2'd0;
  localparam logic [1:0] WORD_SEQ         = 2'd1;
  localparam logic [1:0] WORD_FREQUENCY   = 2'd2;
  localparam logic [1:0] WORD_OFFSET      = 2'd3;

  typedef enum logic [1:0] {
    KIND_IGNORE,
    KIND_ANCHOR,
    KIND_OFFSET,
    KIND_UPDATE
  } kind_t;

  // per-circuit flags
  logic [63:0] anchored;
  logic [63:0] offset_valid;
  logic [63:0] reference_path;

  // sequencer
  logic        busy;
  logic [3:0]  step;
  logic        starting;

  // event
  logic        event_path;
  logic        event_anchor;
  logic [5:0]  event_tag;
  logic [15:0] event_seq;
  logic [31:0] event_stamp;

  // arithmetic pipeline
  logic [15:0] anchor_seq;
  logic [15:0] distance;
  logic        stale;
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [31:0] anchor_time;
  logic [31:0] expected;
  logic [31:0] offset;
  logic [31:0] frequency;
  logic [31:0] error;
  logic [31:0] delta;
  kind_t       kind;

  logic [15:0] period;
  logic [15:0] newest_distance;
  logic        new_anchor;
  logic        other_path;
  logic        use_offset;
  logic [31:0] range_mask;
  logic        in_range;
  kind_t       kind_now;
  logic [33:0] frequency_sum;
  logic [31:0] frequency_next;

  // register access
  logic        access_waiting;
  logic        grant_access;
  logic [2:0]  access_read;

  // SRAM inputs
  logic        sram_men;
  logic        sram_wen;
  logic [7:0]  sram_addr;
  logic [31:0] sram_din;

  // start an event when idle and no register access waits
  assign starting   = !busy && !hold && queue_valid && !access_waiting;
  assign queue_take = starting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
    end else if (hold) begin
      busy <= 1'b0;
      step <= 4'd0;
    end else if (starting) begin
      busy <= 1'b1;
      step <= 4'd1;
    end else if (busy) begin
      busy <= (step != 4'd8);
      step <= (step == 4'd8) ? 4'd0 : step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      event_path   <= queue_path;
      event_anchor <= queue_anchor;
      event_tag    <= queue_tag;
      event_seq    <= queue_seq;
      event_stamp  <= queue_stamp;
    end
  end

  // register accesses use cycles the loop leaves free
  assign grant_access = access_waiting && !hold && (busy ? (step >= 4'd4 && step <= 4'd6) : 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_waiting <= 1'b0;
      access_read    <= 3'd0;
    end else begin
      if (access_start) begin
        access_waiting <= 1'b1;
      end else if (grant_access || hold) begin
        access_waiting <= 1'b0;
      end
      access_read <= {access_read[1:0], grant_access && !access_write};
    end
  end

  assign access_done  = (access_waiting && hold) || (grant_access && access_write) || access_read[2];
  assign access_rdata = access_read[2] ? sram_dout : 32'd0;

  // step 3: sequence numbers
  assign newest_distance = event_seq - sram_dout[15:0];

  // step 4: product of distance and period, in two halves
  assign period = t1_select[event_tag] ? t1_period : e1_period;

  // step 6: phase error against anchor, distance and offset
  assign other_path = (event_path != reference_path[event_tag]);
  assign use_offset = other_path && offset_valid[event_tag];

  always_ff @(posedge clk) begin
    if (busy && step == 4'd3) begin
      anchor_seq <= sram_dout[31:16];
      distance   <= event_seq - sram_dout[31:16];
      stale      <= (newest_distance == 16'd0) || newest_distance[15];
    end
    if (busy && step == 4'd4) begin
      anchor_time  <= sram_dout;
      product_low  <= distance * period[7:0];
      product_high <= distance * period[15:8];
    end
    if (busy && step == 4'd5) begin
      expected <= anchor_time + {8'd0, product_low} + {product_high, 8'd0};
      offset   <= sram_dout;
    end
    if (busy && step == 4'd6) begin
      frequency <= sram_dout;
      error     <= event_stamp - expected - (use_offset ? offset : 32'd0);
    end
    if (busy && step == 4'd7) begin
      delta <= $signed(error) >>> gain_shift;
      kind  <= kind_now;
    end
  end

  // step 7: decide
  assign new_anchor = event_anchor || !anchored[event_tag];
  assign range_mask = 32'hFFFFFFFF << limit_shift;
  assign in_range   = ((error & range_mask) == 32'd0) || ((error & range_mask) == range_mask);

  always_comb begin
    if (new_anchor) begin
      kind_now = KIND_ANCHOR;
    end else if (stale) begin
      kind_now = KIND_IGNORE;
    end else if (other_path && !offset_valid[event_tag]) begin
      kind_now = KIND_OFFSET;
    end else if (!in_range) begin
      kind_now = KIND_ANCHOR;
    end else begin
      kind_now = KIND_UPDATE;
    end
  end

  // step 8: saturating frequency update
  assign frequency_sum  = {2'b00, frequency} + {{2{delta[31]}}, delta};
  assign frequency_next = frequency_sum[33] ? 32'd0 : (frequency_sum[32] ? 32'hFFFFFFFF : frequency_sum[31:0]);

  // SRAM schedule: reads in steps 0 to 3, writes in steps 7 and 8
  always_comb begin
    sram_men  = 1'b0;
    sram_wen  = 1'b0;
    sram_addr = access_address;
    sram_din  = access_wdata;
    if (starting) begin
      sram_men  = 1'b1;
      sram_addr = {queue_tag, WORD_SEQ};
    end else if (busy && step == 4'd1) begin
      sram_men  = 1'b1;
      sram_addr = {event_tag, WORD_ANCHOR_TIME};
    end else if (busy && step == 4'd2) begin
      sram_men  = 1'b1;
      sram_addr = {event_tag, WORD_OFFSET};
    end else if (busy && step == 4'd3) begin
      sram_men  = 1'b1;
      sram_addr = {event_tag, WORD_FREQUENCY};
    end else if (busy && step == 4'd7 && kind_now != KIND_IGNORE) begin
      sram_men  = 1'b1;
      sram_wen  = 1'b1;
      sram_addr = {event_tag, WORD_SEQ};
      sram_din  = {(kind_now == KIND_ANCHOR) ? event_seq : anchor_seq, event_seq};
    end else if (busy && step == 4'd8 && kind != KIND_IGNORE) begin
      sram_men  = 1'b1;
      sram_wen  = 1'b1;
      case (kind)
        KIND_ANCHOR: begin
          sram_addr = {event_tag, WORD_ANCHOR_TIME};
          sram_din  = event_stamp;
        end
        KIND_OFFSET: begin
          sram_addr = {event_tag, WORD_OFFSET};
          sram_din  = error;
        end
        default: begin
          sram_addr = {event_tag, WORD_FREQUENCY};
          sram_din  = frequency_next;
        end
      endcase
    end else if (grant_access) begin
      sram_men = 1'b1;
      sram_wen = access_write;
    end
  end

  cem_sram_256x32 u_sram (
    .clk          (clk),
    .rst_mem_n    (rst_mem_n),
    .rst_n        (rst_n),
    .men          (sram_men),
    .wen          (sram_wen),
    .ren          (sram_men && !sram_wen),
    .addr         (sram_addr),
    .din          (sram_din),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .dout         (sram_dout)
  );

  // flags, cleared while MBIST holds the loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchored       <= 64'd0;
      offset_valid   <= 64'd0;
      reference_path <= 64'd0;
    end else if (hold) begin
      anchored       <= 64'd0;
      offset_valid   <= 64'd0;
      reference_path <= 64'd0;
    end else if (busy && step == 4'd8) begin
      if (kind == KIND_ANCHOR) begin
        anchored[event_tag]       <= 1'b1;
        offset_valid[event_tag]   <= 1'b0;
        reference_path[event_tag] <= event_path;
      end else if (kind == KIND_OFFSET) begin
        offset_valid[event_tag] <= 1'b1;
      end
    end
  end

  // frequency-word bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_valid   <= 1'b0;
      fw_circuit <= 6'd0;
      fw_word    <= 32'd0;
    end else begin
      fw_valid <= busy && !hold && (step == 4'd8) && (kind == KIND_UPDATE);
      if (busy && !hold && (step == 4'd8) && (kind == KIND_UPDATE)) begin
        fw_circuit <= event_tag;
        fw_word    <= frequency_next;
      end
    end
  end

endmodule
