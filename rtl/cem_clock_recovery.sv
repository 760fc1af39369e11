// Time-shared clock-recovery loop
module cem_clock_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mem_n,
  input  logic        hold,
  input  logic        loop_enable,

  // settings
  input  logic [4:0]  gain_shift,
  input  logic [4:0]  limit_shift,
  input  logic [4:0]  phase_shift,
  input  logic [4:0]  step_shift,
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

  // The anchor time is kept in units of 2^-12 cycle, its whole cycles modulo
  // 2^20. The anchor moves on every event, so a whole-cycle anchor would drop
  // the fraction of the frequency word and settle up to one cycle per period off.
  localparam int FRACTION = 12;
  localparam int WHOLE    = 32 - FRACTION;

  // limit and step shifts from here on leave every error unclamped or unchecked
  localparam logic [4:0] LIMIT_OPEN = 5'(31 - FRACTION);

  // steps of an event, the start cycle being step 0
  localparam logic [3:0] STEP_READ_FREQUENCY = 4'd1;
  localparam logic [3:0] STEP_READ_ANCHOR    = 4'd2;
  localparam logic [3:0] STEP_DISTANCE       = 4'd3;
  localparam logic [3:0] STEP_PRODUCTS       = 4'd4;
  localparam logic [3:0] STEP_PREDICT        = 4'd5;
  localparam logic [3:0] STEP_CHECK          = 4'd6;
  localparam logic [3:0] STEP_UPDATE         = 4'd7;
  localparam logic [3:0] STEP_LAST           = 4'd8;

  // dither LFSR, x^17 + x^3 + 1
  localparam logic [16:0] DITHER_TAPS  = 17'h12000;
  localparam logic [16:0] DITHER_RESET = 17'h00001;

  // per-circuit flags
  logic [63:0] anchored;
  logic [63:0] offset_valid;
  logic [63:0] reference_path;
  logic [63:0] last_stepped;

  // sequencer
  logic [3:0]  step;
  logic        busy;
  logic        starting;

  // event
  logic             event_path;
  logic             event_anchor;
  logic [5:0]       event_tag;
  logic [15:0]      event_seq;
  logic [WHOLE-1:0] event_stamp;

  // flags of the event's circuit
  logic        circuit_anchored;
  logic        circuit_offset_valid;
  logic        circuit_reference;
  logic        circuit_stepped;
  logic        circuit_t1;

  // kind of event
  logic        stale;
  logic        new_anchor;
  logic        second_path;
  logic        take_offset;
  logic        update;
  logic        use_offset;
  logic        used;

  // arithmetic pipeline
  logic [15:0] distance;
  logic [15:0] offset;
  logic [31:0] frequency;
  logic [19:0] whole_product;
  logic [26:0] fraction_product;
  logic [31:0] predicted;
  logic [31:0] error;
  logic        stepped;
  logic        reanchor;

  logic [15:0] period;
  logic [19:0] step_now;
  logic [19:0] whole_product_now;
  logic [26:0] fraction_product_now;
  logic [31:0] stamp_fraction;
  logic [31:0] offset_term;
  logic [31:0] predicted_now;
  logic [31:0] error_now;
  logic        clamp_enabled;
  logic [31:0] limit;
  logic        clamped_high;
  logic        clamped_low;
  logic [31:0] error_limited;
  logic        step_enabled;
  logic [31:0] step_limit;
  logic        stepped_now;
  logic        reanchor_now;
  logic [31:0] anchor_next;
  logic [4:0]  event_gain_shift;
  logic [51:0] error_spread;
  logic [35:0] frequency_step;
  logic [16:0] dither;
  logic [16:0] dither_sum;
  logic        frequency_round;
  logic [36:0] frequency_sum;
  logic [31:0] frequency_next;
  logic [17:0] offset_rounded;
  logic [15:0] offset_next;
  logic [15:0] offset_field;
  logic [31:0] anchor_word;
  logic        frequency_send;

  // register access
  logic        access_waiting;
  logic        grant_access;
  logic [2:0]  access_read;

  // SRAM inputs
  logic        sram_men;
  logic        sram_wen;
  logic [7:0]  sram_addr;
  logic [31:0] sram_din;

  // start an event when idle, unless a register access to its circuit waits
  assign busy       = (step != 4'd0);
  assign starting   = !busy && !hold && loop_enable && queue_valid
                      && !(access_waiting && (access_address[7:2] == queue_tag));
  assign queue_take = starting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (hold) begin
      step <= 4'd0;
    end else if (starting) begin
      step <= 4'd1;
    end else if (step == STEP_LAST) begin
      step <= 4'd0;
    end else if (busy) begin
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      event_path   <= queue_path;
      event_anchor <= queue_anchor;
      event_tag    <= queue_tag;
      event_seq    <= queue_seq;
      event_stamp  <= queue_stamp[WHOLE-1:0];
    end
  end

  // take the circuit's flags
  always_ff @(posedge clk) begin
    if (step == STEP_READ_FREQUENCY) begin
      circuit_anchored     <= anchored[event_tag];
      circuit_offset_valid <= offset_valid[event_tag];
      circuit_reference    <= reference_path[event_tag];
      circuit_stepped      <= last_stepped[event_tag];
      circuit_t1           <= t1_select[event_tag];
    end
  end

  // Register accesses use the steps that leave the SRAM free, but never touch
  // the circuit in flight, so the loop never sees its words half updated.
  assign grant_access = access_waiting && !hold
                        && ((!busy && !starting)
                            || ((step >= STEP_DISTANCE) && (step <= STEP_PREDICT)
                                && (access_address[7:2] != event_tag)));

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

  // decide the kind of event
  assign stale       = (distance == 16'd0) || distance[15];
  assign new_anchor  = event_anchor || !circuit_anchored;
  assign second_path = (event_path != circuit_reference);
  assign take_offset = !new_anchor && !stale && second_path && !circuit_offset_valid;
  assign update      = !new_anchor && !stale && !take_offset;
  assign use_offset  = second_path && circuit_offset_valid;
  assign used        = new_anchor || !stale;

  // step 3: distance from the anchor
  always_ff @(posedge clk) begin
    if (step == STEP_DISTANCE) begin
      distance <= event_seq - sram_dout[15:0];
      offset   <= sram_dout[31:16];
    end
  end

  // step 4: distance times period plus frequency word
  // The step per period is the period in whole cycles plus the frequency
  // word's high half. Only the low 20 bits of its product reach the 32-bit
  // prediction, so the sum is kept modulo 2^20.
  assign period               = circuit_t1 ? t1_period : e1_period;
  assign step_now             = 20'(period) + {{4{sram_dout[31]}}, sram_dout[31:16]};
  assign whole_product_now    = 20'(distance[14:0]) * step_now;
  assign fraction_product_now = 27'((31'(distance[14:0]) * 31'(sram_dout[15:0])) >> 4);

  always_ff @(posedge clk) begin
    if (step == STEP_PRODUCTS) begin
      frequency        <= sram_dout;
      whole_product    <= whole_product_now;
      fraction_product <= fraction_product_now;
    end
  end

  // step 5: prediction and phase error
  assign stamp_fraction = {event_stamp, {FRACTION{1'b0}}};
  assign offset_term    = use_offset ? {offset[15], offset, 15'd0} : 32'd0;
  assign predicted_now  = sram_dout
                          + {whole_product, {FRACTION{1'b0}}}
                          + {5'd0, fraction_product};
  assign error_now      = stamp_fraction
                          - offset_term
                          - sram_dout
                          - {whole_product, {FRACTION{1'b0}}}
                          - {5'd0, fraction_product};

  // step 6: phase step, clamp and phase correction
  assign step_enabled = (step_shift < LIMIT_OPEN);
  assign step_limit   = step_enabled ? (32'd1 << (6'(step_shift) + 6'(FRACTION))) : 32'd0;
  assign stepped_now  = update && step_enabled
                        && (($signed(error) > $signed(step_limit)) || ($signed(error) < -$signed(step_limit)));

  // A second step in a row takes a new anchor and keeps the frequency
  // word. The first one is held, so that a single outlier moves nothing.
  assign reanchor_now = stepped_now && circuit_stepped;

  assign clamp_enabled = (limit_shift < LIMIT_OPEN);
  assign limit         = clamp_enabled ? (32'd1 << (6'(limit_shift) + 6'(FRACTION))) : 32'd0;
  assign clamped_high  = clamp_enabled && ($signed(error) > $signed(limit));
  assign clamped_low   = clamp_enabled && ($signed(error) < -$signed(limit));

  always_comb begin
    if (clamped_high) begin
      error_limited = limit;
    end else if (clamped_low) begin
      error_limited = -limit;
    end else begin
      error_limited = error;
    end
  end

  // The phase correction takes the unclamped error, so the clamp limits
  // the frequency update only.
  assign anchor_next = predicted + 32'($signed(error) >>> phase_shift);

  always_ff @(posedge clk) begin
    if (step == STEP_PREDICT) begin
      predicted <= predicted_now;
      error     <= error_now;
    end else if (step == STEP_CHECK && update) begin
      error <= error_limited;
      if (!stepped_now) begin
        predicted <= anchor_next;
      end
    end
    if (step == STEP_CHECK) begin
      stepped  <= stepped_now;
      reanchor <= reanchor_now;
    end
  end

  // Keep the gain of step 6 for step 7. Step 6 uses the other LOOP_GAIN
  // fields, so a write in step 7 would otherwise scale the old table's
  // clamped error by the new gain.
  always_ff @(posedge clk) begin
    if (step == STEP_CHECK) begin
      event_gain_shift <= gain_shift;
    end
  end

  // step 6: offset in units of 8 cycles, halves rounded up
  assign offset_rounded = 18'(($signed({error[31], error}) + 33'sd16384) >>> 15);

  always_comb begin
    if (!offset_rounded[17] && (offset_rounded[16:15] != 2'd0)) begin
      offset_next = 16'h7FFF;
    end else if (offset_rounded[17] && (offset_rounded[16:15] != 2'd3)) begin
      offset_next = 16'h8000;
    end else begin
      offset_next = offset_rounded[15:0];
    end
  end

  // Step the dither once per update, shared by all tags, and restart it
  // wherever the flags are cleared. Taken from the event's number it lost
  // its top bits when numbers were lost in a regular pattern. The period
  // 2^17 - 1 is prime, so a tag that takes every k-th update still sees
  // every value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither <= DITHER_RESET;
    end else if (hold || !loop_enable) begin
      dither <= DITHER_RESET;
    end else if (frequency_send) begin
      dither <= (dither >> 1) ^ (dither[0] ? DITHER_TAPS : 17'd0);
    end
  end

  // step 7: saturating frequency update, dithered rounding
  // Rounding to nearest dropped every step below half a unit, which held a
  // word up to about 16 ppm off. The round-up now comes from the sixteen
  // bits that the shift drops plus the dither.
  assign error_spread    = $signed({error, 20'd0}) >>> event_gain_shift;
  assign frequency_step  = error_spread[51:16];
  assign dither_sum      = {1'b0, error_spread[15:0]} + {1'b0, dither[15:0]};
  assign frequency_round = dither_sum[16];
  assign frequency_sum   = {{5{frequency[31]}}, frequency} + {frequency_step[35], frequency_step}
                           + 37'(frequency_round);

  always_comb begin
    if (!frequency_sum[36] && (frequency_sum[35:31] != 5'd0)) begin
      frequency_next = 32'h7FFFFFFF;
    end else if (frequency_sum[36] && (frequency_sum[35:31] != 5'h1F)) begin
      frequency_next = 32'h80000000;
    end else begin
      frequency_next = frequency_sum[31:0];
    end
  end

  // An offset event or a held step moves the anchor along its own
  // prediction, so that a reference copy older than it is stale, and the
  // phase does not move.
  always_comb begin
    if (new_anchor || reanchor_now) begin
      offset_field = 16'd0;
    end else if (take_offset) begin
      offset_field = offset_next;
    end else begin
      offset_field = offset;
    end
    if (new_anchor || reanchor) begin
      anchor_word = stamp_fraction;
    end else begin
      anchor_word = predicted;
    end
  end

  assign frequency_send = !hold && (step == STEP_UPDATE) && update && !stepped;

  // SRAM schedule: reads in steps 0 to 2, writes in steps 6 to 8
  always_comb begin
    sram_men  = 1'b0;
    sram_wen  = 1'b0;
    sram_addr = access_address;
    sram_din  = access_wdata;
    if (hold) begin
      // enables stay low for MBIST
      sram_men = 1'b0;
    end else if (starting) begin
      sram_men  = 1'b1;
      sram_addr = {queue_tag, WORD_SEQ};
    end else if (step == STEP_READ_FREQUENCY) begin
      sram_men  = 1'b1;
      sram_addr = {event_tag, WORD_FREQUENCY};
    end else if (step == STEP_READ_ANCHOR) begin
      sram_men  = 1'b1;
      sram_addr = {event_tag, WORD_ANCHOR_TIME};
    end else if (step == STEP_CHECK && used) begin
      sram_men  = 1'b1;
      sram_wen  = 1'b1;
      sram_addr = {event_tag, WORD_SEQ};
      sram_din  = {offset_field, event_seq};
    end else if (step == STEP_UPDATE && used) begin
      sram_men  = 1'b1;
      sram_wen  = 1'b1;
      sram_addr = {event_tag, WORD_ANCHOR_TIME};
      sram_din  = anchor_word;
    end else if (step == STEP_LAST && update && !stepped) begin
      sram_men  = 1'b1;
      sram_wen  = 1'b1;
      sram_addr = {event_tag, WORD_FREQUENCY};
      sram_din  = fw_word;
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

  // flags, cleared while MBIST holds the loop or the loop is off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchored       <= 64'd0;
      offset_valid   <= 64'd0;
      reference_path <= 64'd0;
      last_stepped   <= 64'd0;
    end else if (hold || !loop_enable) begin
      anchored       <= 64'd0;
      offset_valid   <= 64'd0;
      reference_path <= 64'd0;
      last_stepped   <= 64'd0;
    end else if (step == STEP_LAST) begin
      if (new_anchor || reanchor) begin
        anchored[event_tag]       <= 1'b1;
        offset_valid[event_tag]   <= 1'b0;
        reference_path[event_tag] <= event_path;
        last_stepped[event_tag]   <= 1'b0;
      end else if (take_offset) begin
        offset_valid[event_tag] <= 1'b1;
      end else if (update) begin
        last_stepped[event_tag] <= stepped;
        // A reference event makes the next second-path event measure the
        // offset again, so that a loss on the reference path never steps
        // the phase by an offset taken long ago.
        if (!second_path && !stepped) begin
          offset_valid[event_tag] <= 1'b0;
        end
      end
    end
  end

  // frequency-word bus, loop updates and register writes of word 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_valid   <= 1'b0;
      fw_circuit <= 6'd0;
      fw_word    <= 32'd0;
    end else begin
      fw_valid <= 1'b0;
      if (frequency_send) begin
        fw_valid   <= 1'b1;
        fw_circuit <= event_tag;
        fw_word    <= frequency_next;
      end else if (grant_access && access_write && (access_address[1:0] == WORD_FREQUENCY)) begin
        fw_valid   <= 1'b1;
        fw_circuit <= access_address[7:2];
        fw_word    <= access_wdata;
      end
    end
  end

endmodule
