// Dual-path merger
module cem_merger #(
  parameter int CIRCUITS = 16,
  parameter int TIME_WIDTH = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     hold,
  input  logic                     clear,
  input  logic [TIME_WIDTH-1:0]    now,

  input  logic                     a_valid,
  input  logic                     a_first,
  input  logic                     a_last,
  input  logic                     a_bad,
  input  logic [3:0]               a_circuit,
  input  logic [31:0]              a_data,
  input  logic                     b_valid,
  input  logic                     b_first,
  input  logic                     b_last,
  input  logic                     b_bad,
  input  logic [3:0]               b_circuit,
  input  logic [31:0]              b_data,

  input  logic [15:0]              enable,
  input  logic [16*18-1:0]         target,
  input  logic [16*16-1:0]         period,
  input  logic [16*16-1:0]         allowance,

  input  logic [15:0]              ring_full,
  input  logic                     release_block,

  input  logic                     free_valid,
  input  logic [3:0]               free_circuit,
  input  logic                     free_path,
  input  logic [2:0]               free_slot,

  output logic                     ev_valid,
  output logic                     ev_path,
  output logic                     ev_anchor,
  output logic [3:0]               ev_circuit,
  output logic [15:0]              ev_seq,

  output logic [1:0]               write_valid,
  output logic [7:0]               write_circuit,
  output logic [5:0]               write_slot,
  output logic [7:0]               write_index,
  output logic [63:0]              write_data,

  output logic                     ring_write_valid,
  output logic [3:0]               ring_write_circuit,
  output logic                     ring_write_ais,
  output logic                     ring_write_path,
  output logic [2:0]               ring_write_slot,
  output logic [TIME_WIDTH-1:0]    ring_write_due,

  output logic                     count_twin,
  output logic                     count_late,
  output logic                     count_overflow,
  output logic                     count_lost,
  output logic                     count_restart,
  output logic [1:0]               count_bad_copy,
  output logic                     count_out_of_range,
  output logic [3:0]               count_restart_drops,

  output logic [16*16-1:0]         release_points,
  output logic [15:0]              started_flags,
  output logic [16*32-1:0]         windows
);

  localparam logic [1:0] COPY_NONE      = 2'd0;
  localparam logic [1:0] COPY_STREAMING = 2'd1;
  localparam logic [1:0] COPY_GOOD      = 2'd2;
  localparam logic [1:0] COPY_BAD       = 2'd3;
  localparam int MSB = TIME_WIDTH - 1;
  localparam int OFFSET_WIDTH = 20;

  // per-circuit state, zero above CIRCUITS
  logic [15:0]           state_release_point [16];
  logic                  state_started       [16];
  logic                  state_released      [16];
  logic                  state_reference     [16];
  logic                  state_origin        [16];
  logic [3:0]            state_lost_run      [16];
  logic [2:0]            state_late_run      [16];
  logic [TIME_WIDTH-1:0] state_next_due      [16];
  logic [31:0]           state_window        [16];
  logic [15:0]           state_busy          [16];
  logic [OFFSET_WIDTH-1:0] state_offset       [16];
  logic [1:0]            state_end_measure   [16];

  // B path delay register
  logic        skid_valid;
  logic        skid_first;
  logic        skid_last;
  logic        skid_bad;
  logic [3:0]  skid_circuit;
  logic [31:0] skid_data;

  // lanes as processed this cycle, index 0 = A, 1 = B
  logic        lane_valid   [2];
  logic        lane_first   [2];
  logic        lane_last    [2];
  logic        lane_bad     [2];
  logic [3:0]  lane_circuit [2];
  logic [31:0] lane_data    [2];
  logic        a_control;
  logic        b_in_valid;
  logic        b_defer;

  // packet streams, one per path
  logic                  stream_active  [2];
  logic                  stream_linked  [2];
  logic [3:0]            stream_circuit [2];
  logic [2:0]            stream_slot    [2];
  logic [4:0]            stream_index   [2];
  logic [TIME_WIDTH-1:0] stream_due     [2];
  logic                  stream_follow  [2];
  logic                  stream_first   [2];
  logic                  stream_source  [2];

  // pending releases at a good end
  logic                  poke_valid   [2];
  logic [3:0]            poke_circuit [2];
  logic [2:0]            poke_slot    [2];
  logic [TIME_WIDTH-1:0] poke_due     [2];
  logic                  poke_follow  [2];
  logic                  poke_measure [2];
  logic [TIME_WIDTH-1:0] end_offset   [2];
  logic [1:0]            end_first;
  logic [1:0]            end_measure;
  logic [1:0]            end_poke;

  // control word under compare
  logic                  cw_present;
  logic                  cw_path;
  logic                  cw_other;
  logic [3:0]            cw_circuit;
  logic [15:0]           cw_seq;
  logic [2:0]            cw_slot;
  logic                  cw_single;
  logic                  cw_enabled;
  logic [15:0]           cw_release_point;
  logic                  cw_started;
  logic                  cw_released;
  logic                  cw_reference_now;
  logic [3:0]            cw_lost_run_now;
  logic [2:0]            cw_late_run_now;
  logic [31:0]           cw_window;
  logic [7:0]            cw_busy;
  logic [3:0]            cw_entry;
  logic [1:0]            cw_copy_a;
  logic [1:0]            cw_copy_b;
  logic [1:0]            cw_own;
  logic [1:0]            cw_other_copy;
  logic [15:0]           cw_distance;
  logic                  cw_late;
  logic                  cw_far;
  logic                  cw_allowed;
  logic                  cw_restart;
  logic                  cw_own_held;
  logic                  cw_released_now;
  logic                  cw_slot_busy;
  logic                  cw_fresh;
  logic                  cw_out_of_window;
  logic                  cw_has_good;
  logic                  cw_twin;
  logic                  cw_overflow;
  logic                  cw_accept;
  logic                  cw_new_entry;
  logic                  cw_standby;
  logic                  cw_standby_dropped;
  logic                  cw_event;
  logic                  cw_valid;
  logic [1:0]            cw_copy_state;
  logic [TIME_WIDTH-1:0] cw_arrival_due;
  logic [TIME_WIDTH-1:0] cw_stream_due;
  logic                  cw_stream_follow;
  logic [2:0]            cw_late_run_next;
  logic                  cw_reference_next;
  logic [3:0]            cw_lost_run_next;
  logic [3:0]            cw_entries;
  logic [17:0]           cw_target;

  // ends of copies
  logic [1:0]            end_word;
  logic [1:0]            end_valid;
  logic [1:0]            end_good;
  logic [7:0]            end_circuit;
  logic [5:0]            end_slot;
  logic [1:0]            payload_word;
  logic [1:0]            end_drop;

  // release stage 1
  logic [3:0]            scan;
  logic                  scan_again;
  logic                  scan_retried;
  logic                  poke_select;
  logic                  poke_waits;
  logic                  use_poke;
  logic                  r1_visit;
  logic [3:0]            r1_circuit;
  logic                  r1_blocked;
  logic [2:0]            r1_slot;
  logic [3:0]            r1_entry;
  logic [1:0]            r1_copy_a;
  logic [1:0]            r1_copy_b;
  logic                  r1_good;
  logic                  r1_streaming;
  logic                  r1_active;
  logic [TIME_WIDTH-1:0] r1_next_due;
  logic [TIME_WIDTH-1:0] r1_allowance;
  logic [TIME_WIDTH-1:0] r1_high;
  logic [TIME_WIDTH-1:0] r1_low;
  logic [TIME_WIDTH-1:0] r1_over_diff;
  logic [TIME_WIDTH-1:0] r1_under_diff;
  logic [TIME_WIDTH-1:0] r1_wait;
  logic                  r1_reached;
  logic [TIME_WIDTH-1:0] r1_period;
  logic [TIME_WIDTH-1:0] r1_overdue_wait;
  logic                  r1_overdue;
  logic                  r1_payload;
  logic                  r1_lost;
  logic                  r1_give_way;
  logic                  r1_ais;
  logic                  r1_follow;
  logic                  r1_path;
  logic [TIME_WIDTH-1:0] r1_due;
  logic                  r1_measure;
  logic [OFFSET_WIDTH-1:0] measure_difference;
  logic [OFFSET_WIDTH-1:0] measure_sum;

  // release stage 2
  logic                  r2_valid;
  logic                  r2_visit;
  logic                  r2_retried;
  logic [3:0]            r2_circuit;
  logic                  r2_ais;
  logic                  r2_path;
  logic [2:0]            r2_slot;
  logic [TIME_WIDTH-1:0] r2_due;
  logic                  r2_live;
  logic                  r2_yield;
  logic                  r2_commit;
  logic [15:0]           r2_release_point_next;
  logic [TIME_WIDTH-1:0] r2_next_due;
  logic [3:0]            r2_lost_run_next;
  logic                  r2_measure;
  logic [OFFSET_WIDTH-1:0] r2_offset;
  logic                  measure_valid;
  logic                  fresh_previous;
  logic [3:0]            fresh_previous_circuit;

  // counter strobes before their register
  logic                  twin_now;
  logic                  late_now;
  logic                  overflow_now;
  logic                  restart_now;
  logic                  out_of_range_now;
  logic [1:0]            bad_copy_now;

  // per-circuit banks
  for (genvar c = 0; c < 16; c++) begin : g_circuit
    if (c < CIRCUITS) begin : g_used
      cem_circuit_state #(
        .INDEX      (4'(c)),
        .TIME_WIDTH (TIME_WIDTH)
      ) u_state (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .clear_all           (clear),
        .enable              (enable[c]),
        .cw_valid            (cw_valid),
        .cw_circuit          (cw_circuit),
        .cw_path             (cw_path),
        .cw_slot             (cw_slot),
        .cw_fresh            (cw_fresh),
        .cw_accept           (cw_accept),
        .cw_copy_state       (cw_copy_state),
        .cw_seq              (cw_seq),
        .cw_next_due         (cw_arrival_due),
        .cw_late_run         (cw_late_run_next),
        .cw_lost_run         (cw_lost_run_next),
        .end_valid           (end_valid),
        .end_circuit         (end_circuit),
        .end_slot            (end_slot),
        .end_good            (end_good),
        .end_first           (end_first),
        .release_valid       (r2_commit),
        .release_circuit     (r2_circuit),
        .release_slot        (r2_slot),
        .release_path        (r2_path),
        .release_ais         (r2_ais),
        .release_point_next  (r2_release_point_next),
        .release_next_due    (r2_next_due),
        .release_lost_run    (r2_lost_run_next),
        .fresh_valid         (fresh_previous),
        .fresh_circuit       (fresh_previous_circuit),
        .measure_valid       (measure_valid),
        .measure_circuit     (r2_circuit),
        .measure_offset      (r2_offset),
        .free_valid          (free_valid),
        .free_circuit        (free_circuit),
        .free_path           (free_path),
        .free_slot           (free_slot),
        .release_point       (state_release_point[c]),
        .started             (state_started[c]),
        .released            (state_released[c]),
        .reference           (state_reference[c]),
        .origin              (state_origin[c]),
        .lost_run            (state_lost_run[c]),
        .late_run            (state_late_run[c]),
        .next_due            (state_next_due[c]),
        .window              (state_window[c]),
        .busy                (state_busy[c]),
        .offset              (state_offset[c]),
        .end_measure         (state_end_measure[c])
      );
    end else begin : g_unused
      assign state_release_point[c] = '0;
      assign state_started[c]       = 1'b0;
      assign state_released[c]      = 1'b0;
      assign state_reference[c]     = 1'b0;
      assign state_origin[c]        = 1'b0;
      assign state_lost_run[c]      = '0;
      assign state_late_run[c]      = '0;
      assign state_next_due[c]      = '0;
      assign state_window[c]        = '0;
      assign state_busy[c]          = '0;
      assign state_offset[c]        = '0;
      assign state_end_measure[c]   = '0;
    end
    assign release_points[16*c +: 16] = state_release_point[c];
    assign started_flags[c]           = state_started[c];
    assign windows[32*c +: 32]        = state_window[c];
  end

  // B waits one cycle behind an A control word
  assign a_control  = a_valid && a_first && !hold;
  assign b_in_valid = b_valid && !hold;
  assign b_defer    = !skid_valid && b_in_valid && b_first && a_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (hold) begin
      skid_valid <= 1'b0;
    end else if (b_defer || skid_valid) begin
      skid_valid <= b_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    skid_first   <= b_first;
    skid_last    <= b_last;
    skid_bad     <= b_bad;
    skid_circuit <= b_circuit;
    skid_data    <= b_data;
  end

  // form the two lanes
  always_comb begin
    lane_valid[0]   = a_valid && !hold;
    lane_first[0]   = a_first;
    lane_last[0]    = a_last;
    lane_bad[0]     = a_bad;
    lane_circuit[0] = a_circuit;
    lane_data[0]    = a_data;
    if (skid_valid) begin
      lane_valid[1]   = !hold;
      lane_first[1]   = skid_first;
      lane_last[1]    = skid_last;
      lane_bad[1]     = skid_bad;
      lane_circuit[1] = skid_circuit;
      lane_data[1]    = skid_data;
    end else begin
      lane_valid[1]   = b_in_valid && !b_defer;
      lane_first[1]   = b_first;
      lane_last[1]    = b_last;
      lane_bad[1]     = b_bad;
      lane_circuit[1] = b_circuit;
      lane_data[1]    = b_data;
    end
  end

  // One control word per cycle. A delayed B control word follows an A
  // control word, which the dispatch spacing of two cycles per path never
  // repeats in the next cycle, so A cannot meet it.
  always_comb begin
    cw_path    = lane_valid[1] && lane_first[1] && (skid_valid || !a_control);
    cw_present = cw_path || a_control;
    cw_other   = !cw_path;
    cw_circuit = cw_path ? lane_circuit[1] : lane_circuit[0];
    cw_seq     = cw_path ? lane_data[1][15:0] : lane_data[0][15:0];
    cw_single  = cw_path ? lane_last[1] : lane_last[0];
    cw_slot    = cw_seq[2:0];
  end

  // read the circuit's state
  assign cw_enabled        = enable[cw_circuit];
  assign cw_release_point  = state_release_point[cw_circuit];
  assign cw_started        = state_started[cw_circuit];
  assign cw_released       = state_released[cw_circuit];
  assign cw_reference_now  = state_reference[cw_circuit];
  assign cw_lost_run_now   = state_lost_run[cw_circuit];
  assign cw_late_run_now   = state_late_run[cw_circuit];
  assign cw_window         = state_window[cw_circuit];
  assign cw_busy           = cw_path ? state_busy[cw_circuit][15:8] : state_busy[cw_circuit][7:0];
  assign cw_target         = target[18*cw_circuit +: 18];

  assign cw_entry      = cw_window[4*cw_slot +: 4];
  assign cw_copy_a     = cw_entry[1:0];
  assign cw_copy_b     = cw_entry[3:2];
  assign cw_own        = cw_path ? cw_copy_b : cw_copy_a;
  assign cw_other_copy = cw_path ? cw_copy_a : cw_copy_b;

  // classify against the release point
  assign cw_distance = cw_seq - cw_release_point;
  assign cw_late     = cw_started && cw_distance[15];
  assign cw_far      = cw_started && !cw_distance[15] && (cw_distance[14:0] > 15'd7);
  assign cw_allowed  = !cw_released || (cw_lost_run_now == 4'd8);
  assign cw_restart  = cw_allowed && (cw_far || (cw_late && (cw_late_run_now == 3'd7)));
  // The busy vector marks a released payload only from the cycle after its
  // release, and never a copy in the window, so the slot check adds both.
  assign cw_own_held     = (cw_own == COPY_STREAMING) || (cw_own == COPY_GOOD);
  assign cw_released_now = r2_live && !r2_ais && (r2_circuit == cw_circuit)
                           && (r2_path == cw_path) && (r2_slot == cw_slot);
  assign cw_slot_busy    = cw_busy[cw_slot] || cw_own_held || cw_released_now;

  // A start or restart whose own slot is busy is not taken: the word is
  // dropped as an overflow and the circuit stays as it was.
  assign cw_fresh    = (!cw_started || cw_restart) && !cw_slot_busy;

  // compare with the window entry
  assign cw_has_good  = (cw_copy_a == COPY_GOOD) || (cw_copy_b == COPY_GOOD);
  assign cw_out_of_window = cw_started && !cw_restart && (cw_late || cw_far);
  assign cw_twin      = cw_started && !cw_restart && !cw_out_of_window && (cw_has_good || (cw_own == COPY_STREAMING));
  assign cw_overflow  = !cw_out_of_window && !cw_twin && cw_slot_busy;
  assign cw_accept    = !cw_out_of_window && !cw_twin && !cw_slot_busy;
  assign cw_new_entry = cw_accept && (cw_fresh || ((cw_copy_a == COPY_NONE) && (cw_copy_b == COPY_NONE)));
  assign cw_standby   = cw_accept && !cw_fresh && (cw_other_copy == COPY_STREAMING);
  assign cw_valid     = cw_present && cw_enabled;
  assign cw_event     = cw_valid && cw_new_entry;

  assign cw_copy_state = cw_single ? COPY_BAD : COPY_STREAMING;

  // add target delay to arrival
  assign cw_arrival_due = now + TIME_WIDTH'(cw_target);

  // A copy kept on the reference path follows its own arrival, and a
  // standby inherits the due time of the copy that it stands by for.
  assign cw_reference_next = cw_fresh ? cw_path : cw_reference_now;

  always_comb begin
    cw_stream_due    = cw_arrival_due;
    cw_stream_follow = (cw_path == cw_reference_next);
    if (cw_standby) begin
      cw_stream_due    = stream_due[cw_other];
      cw_stream_follow = stream_follow[cw_other] && stream_linked[cw_other]
                         && (stream_circuit[cw_other] == cw_circuit) && (stream_slot[cw_other] == cw_slot);
    end
  end

  // compute small per-circuit fields
  always_comb begin
    cw_late_run_next = 3'd0;
    cw_lost_run_next = cw_lost_run_now;
    if (cw_fresh) begin
      cw_lost_run_next = 4'd0;
    end else if (cw_late) begin
      cw_late_run_next = (cw_late_run_now == 3'd7) ? 3'd7 : cw_late_run_now + 3'd1;
    end else if (cw_new_entry) begin
      cw_lost_run_next = 4'd0;
    end
  end

  // count held packets a restart drops
  always_comb begin
    cw_entries = '0;
    for (int slot = 0; slot < 8; slot++) begin
      cw_entries = cw_entries + 4'(|cw_window[4*slot +: 4]);
    end
  end

  // register the merge event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid   <= 1'b0;
      ev_path    <= 1'b0;
      ev_anchor  <= 1'b0;
      ev_circuit <= '0;
      ev_seq     <= '0;
    end else begin
      ev_valid   <= cw_event;
      ev_path    <= cw_path;
      ev_anchor  <= cw_fresh || (cw_lost_run_now == 4'd8);
      ev_circuit <= cw_circuit;
      ev_seq     <= cw_seq;
    end
  end

  // detect ends and payload words
  always_comb begin
    for (int path = 0; path < 2; path++) begin
      end_word[path]     = lane_valid[path] && !lane_first[path] && lane_last[path] && stream_active[path];
      end_good[path]     = !lane_bad[path] && (stream_index[path] == 5'd15);
      end_valid[path]    = end_word[path] && stream_linked[path];
      payload_word[path] = lane_valid[path] && !lane_first[path] && stream_active[path];
      end_circuit[4*path +: 4] = stream_circuit[path];
      end_slot[3*path +: 3]    = stream_slot[path];
      write_valid[path]        = payload_word[path] && stream_linked[path] && !stream_index[path][4];
      write_circuit[4*path +: 4] = stream_circuit[path];
      write_slot[3*path +: 3]    = stream_slot[path];
      write_index[4*path +: 4]   = stream_index[path][3:0];
      write_data[32*path +: 32]  = lane_data[path];
    end
  end

  // Unlink a copy that a good end on the other path drops, also a standby
  // compared in the cycle of that end.
  assign end_drop[0] = end_valid[1] && end_good[1]
                       && (stream_circuit[1] == stream_circuit[0]) && (stream_slot[1] == stream_slot[0]);
  assign end_drop[1] = end_valid[0] && end_good[0]
                       && (stream_circuit[0] == stream_circuit[1]) && (stream_slot[0] == stream_slot[1]);
  assign cw_standby_dropped = cw_standby && end_valid[cw_other] && end_good[cw_other]
                              && (stream_circuit[cw_other] == cw_circuit) && (stream_slot[cw_other] == cw_slot);

  // track stream contexts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int path = 0; path < 2; path++) begin
        stream_active[path]  <= 1'b0;
        stream_linked[path]  <= 1'b0;
        stream_circuit[path] <= '0;
        stream_slot[path]    <= '0;
        stream_index[path]   <= '0;
        stream_follow[path]  <= 1'b0;
        stream_first[path]   <= 1'b0;
        stream_source[path]  <= 1'b0;
      end
    end else begin
      for (int path = 0; path < 2; path++) begin
        if (clear || hold) begin
          stream_active[path] <= 1'b0;
          stream_linked[path] <= 1'b0;
        end else if (cw_present && (cw_path == path[0])) begin
          stream_active[path]  <= !cw_single;
          stream_linked[path]  <= cw_valid && cw_accept && !cw_single && !cw_standby_dropped;
          stream_circuit[path] <= cw_circuit;
          stream_slot[path]    <= cw_slot;
          stream_index[path]   <= '0;
          stream_follow[path]  <= cw_stream_follow;
          stream_first[path]   <= cw_new_entry;
          stream_source[path]  <= cw_standby ? cw_other : cw_path;
        end else begin
          if (payload_word[path] && !stream_index[path][4]) begin
            stream_index[path] <= stream_index[path] + 5'd1;
          end
          if (end_word[path]) begin
            stream_active[path] <= 1'b0;
            stream_linked[path] <= 1'b0;
          end
          if (end_drop[path]) begin
            stream_linked[path] <= 1'b0;
          end
          if (r2_commit && (stream_circuit[path] == r2_circuit) && (stream_slot[path] == r2_slot)) begin
            stream_linked[path] <= 1'b0;
          end
          if (cw_valid && cw_fresh && (stream_circuit[path] == cw_circuit)) begin
            stream_linked[path] <= 1'b0;
          end
          if (!enable[stream_circuit[path]]) begin
            stream_linked[path] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int path = 0; path < 2; path++) begin
      if (cw_present && (cw_path == path[0])) begin
        stream_due[path] <= cw_stream_due;
      end
    end
  end

  // note good ends for release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int path = 0; path < 2; path++) begin
        poke_valid[path]   <= 1'b0;
        poke_circuit[path] <= '0;
        poke_slot[path]    <= '0;
        poke_follow[path]  <= 1'b0;
        poke_measure[path] <= 1'b0;
      end
    end else begin
      for (int path = 0; path < 2; path++) begin
        if (clear || hold) begin
          poke_valid[path] <= 1'b0;
        end else if (end_poke[path]) begin
          poke_valid[path]   <= 1'b1;
          poke_circuit[path] <= stream_circuit[path];
          poke_slot[path]    <= stream_slot[path];
          poke_follow[path]  <= stream_follow[path];
          poke_measure[path] <= end_measure[path];
        end else if (use_poke && !r1_blocked && (poke_select == path[0])) begin
          poke_valid[path] <= 1'b0;
        end
      end
    end
  end

  // A good end that follows its arrival, or that measures the other path,
  // pokes the release stage.
  always_comb begin
    end_measure = '0;
    for (int c = 0; c < 16; c++) begin
      end_measure = end_measure | state_end_measure[c];
    end
    for (int path = 0; path < 2; path++) begin
      end_first[path] = stream_first[path];
      end_poke[path]  = end_valid[path] && end_good[path] && (stream_follow[path] || end_measure[path]);
    end
  end

  // Take the offset off an arrival due time. The starting path's offset
  // is 0, and the register then holds the other path's sum. A measuring
  // copy keeps its arrival due time whole.
  always_comb begin
    for (int path = 0; path < 2; path++) begin
      end_offset[path] = '0;
      if (stream_follow[path] && (stream_source[path] != state_origin[stream_circuit[path]])) begin
        end_offset[path] = {{(TIME_WIDTH-OFFSET_WIDTH){state_offset[stream_circuit[path]][OFFSET_WIDTH-1]}},
                            state_offset[stream_circuit[path]]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int path = 0; path < 2; path++) begin
      if (end_poke[path]) begin
        poke_due[path] <= stream_due[path] - end_offset[path];
      end
    end
  end

  // Release stage 1 takes a good end, path A's first, or else the scan. A
  // good end whose circuit is in stage 2 waits, and the scan takes the cycle.
  assign poke_select = !poke_valid[0];
  assign poke_waits  = r2_valid && (r2_circuit == poke_circuit[poke_select]);
  assign use_poke    = (poke_valid[0] || poke_valid[1]) && !poke_waits;
  assign r1_circuit  = use_poke ? poke_circuit[poke_select] : scan;
  assign r1_blocked  = hold || clear || release_block || (r2_valid && (r2_circuit == r1_circuit));

  // The pointer moves on only when its circuit has been decided in stage 1,
  // by the scan or by a good end, and an AIS decided there did not give way.
  // An AIS of the pointer's visit that gives way in stage 2 takes the
  // pointer back. Stage 1 counts no visit in that cycle, so that only one
  // visit at a time can be taken back. A visit is tried again once at most:
  // control words of one circuit in every other cycle would otherwise hold
  // the pointer there and stop the scan for every circuit.
  assign scan_again = r2_yield && r2_visit && !r2_retried;
  assign r1_visit   = !r1_blocked && (!r1_give_way || scan_retried) && (r1_circuit == scan) && !scan_again;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan         <= '0;
      scan_retried <= 1'b0;
    end else if (scan_again) begin
      scan         <= r2_circuit;
      scan_retried <= 1'b1;
    end else if (r1_visit) begin
      scan         <= (scan == 4'(CIRCUITS - 1)) ? 4'd0 : scan + 4'd1;
      scan_retried <= 1'b0;
    end else if (!r1_blocked && r1_give_way && (r1_circuit == scan)) begin
      scan_retried <= 1'b1;
    end
  end

  assign r1_slot          = state_release_point[r1_circuit][2:0];
  assign r1_entry         = state_window[r1_circuit][4*r1_slot +: 4];
  assign r1_copy_a        = r1_entry[1:0];
  assign r1_copy_b        = r1_entry[3:2];
  assign r1_good          = (r1_copy_a == COPY_GOOD) || (r1_copy_b == COPY_GOOD);
  assign r1_streaming     = (r1_copy_a == COPY_STREAMING) || (r1_copy_b == COPY_STREAMING);
  assign r1_active        = enable[r1_circuit] && state_started[r1_circuit] && !ring_full[r1_circuit];
  assign r1_next_due      = state_next_due[r1_circuit];
  assign r1_allowance     = TIME_WIDTH'(allowance[16*r1_circuit +: 16]);

  // wait for the schedule
  assign r1_wait    = now - r1_next_due;
  assign r1_reached = !r1_wait[MSB];

  // wait a period more while a copy streams
  assign r1_period       = TIME_WIDTH'(period[16*r1_circuit +: 16]);
  assign r1_overdue_wait = now - r1_next_due - r1_period;
  assign r1_overdue      = !r1_overdue_wait[MSB];

  // An AIS release never meets a control word of its circuit, which may be
  // keeping the very number that would be declared lost. A copy still
  // streaming a period after its due time may never end, so its number is
  // lost too, and the release unlinks its stream.
  assign r1_payload  = r1_active && r1_good;
  assign r1_lost     = r1_active && !r1_good && (r1_streaming ? r1_overdue : r1_reached);
  assign r1_give_way = r1_lost && cw_present && (cw_circuit == r1_circuit);
  assign r1_ais      = r1_lost && !r1_give_way;

  // choose copy and due-time source
  always_comb begin
    r1_follow  = 1'b0;
    r1_measure = 1'b0;
    r1_path    = (r1_copy_a == COPY_GOOD) ? 1'b0 : 1'b1;
    if (use_poke && (poke_slot[poke_select] == r1_slot)) begin
      if ((poke_select ? r1_copy_b : r1_copy_a) == COPY_GOOD) begin
        r1_follow  = poke_follow[poke_select];
        r1_measure = poke_measure[poke_select];
        r1_path    = poke_select;
      end
    end
  end

  // clamp arrival due time to schedule
  assign r1_high       = r1_next_due + r1_allowance;
  assign r1_low        = r1_next_due - r1_allowance;
  assign r1_over_diff  = r1_high - poke_due[poke_select];
  assign r1_under_diff = poke_due[poke_select] - r1_low;

  always_comb begin
    r1_due = r1_next_due;
    if (r1_follow) begin
      if (r1_over_diff[MSB]) begin
        r1_due = r1_high;
      end else if (r1_under_diff[MSB]) begin
        r1_due = r1_low;
      end else begin
        r1_due = poke_due[poke_select];
      end
    end
  end

  // A measuring copy adds an eighth of its difference from the schedule to
  // its circuit's sum, which stage 2 writes.
  assign measure_difference = poke_due[poke_select][OFFSET_WIDTH-1:0] - r1_next_due[OFFSET_WIDTH-1:0];
  assign measure_sum        = state_offset[r1_circuit]
                              + {{3{measure_difference[OFFSET_WIDTH-1]}}, measure_difference[OFFSET_WIDTH-1:3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid   <= 1'b0;
      r2_measure <= 1'b0;
      r2_visit   <= 1'b0;
      r2_retried <= 1'b0;
    end else begin
      r2_valid   <= !r1_blocked && (r1_payload || r1_ais);
      r2_measure <= !r1_blocked && r1_measure;
      r2_visit   <= r1_visit && r1_ais;
      r2_retried <= r1_visit && r1_ais && scan_retried;
    end
  end

  always_ff @(posedge clk) begin
    r2_offset <= measure_sum;
  end

  always_ff @(posedge clk) begin
    r2_circuit <= r1_circuit;
    r2_ais     <= !r1_payload;
    r2_path    <= r1_path;
    r2_slot    <= r1_slot;
    r2_due     <= r1_due;
  end

  // void releases a restart overtook
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_previous         <= 1'b0;
      fresh_previous_circuit <= '0;
    end else begin
      fresh_previous         <= cw_valid && cw_fresh;
      fresh_previous_circuit <= cw_circuit;
    end
  end

  // Release stage 2 commits. A restart in the same cycle takes effect after
  // a payload release, and an AIS release gives way to any control word of
  // its circuit.
  assign r2_live   = r2_valid && !hold && !clear
                     && enable[r2_circuit] && state_started[r2_circuit]
                     && !(fresh_previous && (fresh_previous_circuit == r2_circuit));
  assign r2_yield  = r2_live && r2_ais && cw_present && (cw_circuit == r2_circuit);
  assign r2_commit = r2_live && !r2_yield;

  // Write the sum a cycle after its release, unless a restart voids it.
  assign measure_valid = r2_measure && !(fresh_previous && (fresh_previous_circuit == r2_circuit));

  assign r2_release_point_next = state_release_point[r2_circuit] + 16'd1;
  assign r2_next_due           = r2_due + TIME_WIDTH'(period[16*r2_circuit +: 16]);

  always_comb begin
    r2_lost_run_next = state_lost_run[r2_circuit];
    if (r2_ais && (state_lost_run[r2_circuit] != 4'd8)) begin
      r2_lost_run_next = state_lost_run[r2_circuit] + 4'd1;
    end
  end

  assign ring_write_valid   = r2_commit;
  assign ring_write_circuit = r2_circuit;
  assign ring_write_ais     = r2_ais;
  assign ring_write_path    = r2_path;
  assign ring_write_slot    = r2_slot;
  assign ring_write_due     = r2_due;

  // register counter strobes
  assign twin_now         = cw_valid && cw_twin;
  assign late_now         = cw_valid && cw_late && !cw_restart;
  assign overflow_now     = cw_valid && cw_overflow;
  assign restart_now      = cw_valid && cw_restart && cw_fresh;
  assign out_of_range_now = cw_valid && cw_far && !cw_restart;

  always_comb begin
    bad_copy_now = '0;
    for (int path = 0; path < 2; path++) begin
      if (end_word[path] && !end_good[path]) begin
        bad_copy_now = bad_copy_now + 2'd1;
      end
    end
    if (cw_present && cw_single) begin
      bad_copy_now = bad_copy_now + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_twin          <= 1'b0;
      count_late          <= 1'b0;
      count_overflow      <= 1'b0;
      count_lost          <= 1'b0;
      count_restart       <= 1'b0;
      count_bad_copy      <= '0;
      count_out_of_range  <= 1'b0;
      count_restart_drops <= '0;
    end else begin
      count_twin          <= twin_now;
      count_late          <= late_now;
      count_overflow      <= overflow_now;
      count_lost          <= r2_commit && r2_ais;
      count_restart       <= restart_now;
      count_bad_copy      <= bad_copy_now;
      count_out_of_range  <= out_of_range_now;
      count_restart_drops <= restart_now ? cw_entries - 4'(r2_commit && (r2_circuit == cw_circuit)) : 4'd0;
    end
  end

endmodule
