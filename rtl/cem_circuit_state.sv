// Merger state of one circuit
module cem_circuit_state #(
  parameter logic [3:0] INDEX = 4'd0,
  parameter int TIME_WIDTH = 24,
  parameter int OFFSET_WIDTH = 20
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear_all,
  input  logic                  enable,

  input  logic                  cw_valid,
  input  logic [3:0]            cw_circuit,
  input  logic                  cw_path,
  input  logic [2:0]            cw_slot,
  input  logic                  cw_fresh,
  input  logic                  cw_accept,
  input  logic [1:0]            cw_copy_state,
  input  logic [15:0]           cw_seq,
  input  logic [TIME_WIDTH-1:0] cw_next_due,
  input  logic [2:0]            cw_late_run,
  input  logic [3:0]            cw_lost_run,

  input  logic [1:0]            end_valid,
  input  logic [7:0]            end_circuit,
  input  logic [5:0]            end_slot,
  input  logic [1:0]            end_good,
  input  logic [1:0]            end_first,

  input  logic                  release_valid,
  input  logic [3:0]            release_circuit,
  input  logic [2:0]            release_slot,
  input  logic                  release_path,
  input  logic                  release_ais,
  input  logic [15:0]           release_point_next,
  input  logic [TIME_WIDTH-1:0] release_next_due,
  input  logic [3:0]            release_lost_run,

  input  logic                  fresh_valid,
  input  logic [3:0]            fresh_circuit,
  input  logic                  measure_valid,
  input  logic [3:0]            measure_circuit,
  input  logic [OFFSET_WIDTH-1:0] measure_offset,

  input  logic                  free_valid,
  input  logic [3:0]            free_circuit,
  input  logic                  free_path,
  input  logic [2:0]            free_slot,

  output logic [15:0]           release_point,
  output logic                  started,
  output logic                  released,
  output logic                  reference,
  output logic                  origin,
  output logic [3:0]            lost_run,
  output logic [2:0]            late_run,
  output logic [TIME_WIDTH-1:0] next_due,
  output logic [31:0]           window,
  output logic [15:0]           busy,
  output logic [OFFSET_WIDTH-1:0] offset,
  output logic [1:0]            end_measure
);

  localparam logic [1:0] COPY_NONE = 2'd0;
  localparam logic [1:0] COPY_GOOD = 2'd2;
  localparam logic [1:0] COPY_BAD  = 2'd3;

  logic                  cw_here;
  logic [1:0]            end_here;
  logic                  release_here;
  logic                  free_here;
  logic                  fresh_here;
  logic                  measure_here;
  logic [2:0]            reference_misses;
  logic                  start_pending;
  logic                  good_end;
  logic                  good_path;
  logic [2:0]            good_slot;
  logic                  good_turn;
  logic                  step_reference;
  logic                  step_origin;
  logic                  step_pending;
  logic [2:0]            step_misses;
  logic                  step_zero;
  logic                  disable_clear;
  logic                  window_clear;
  logic [1:0]            drop_here;
  logic                  bank_enable;
  logic                  gated_clk;
  logic [31:0]           window_next;
  logic [15:0]           busy_next;

  // decode commands for this circuit
  assign cw_here      = cw_valid && (cw_circuit == INDEX);
  assign end_here[0]  = end_valid[0] && (end_circuit[3:0] == INDEX);
  assign end_here[1]  = end_valid[1] && (end_circuit[7:4] == INDEX);
  assign release_here = release_valid && (release_circuit == INDEX);
  assign free_here    = free_valid && (free_circuit == INDEX);
  assign fresh_here   = fresh_valid && (fresh_circuit == INDEX);
  assign measure_here = measure_valid && (measure_circuit == INDEX);

  // clear on disable or on a fresh start
  assign disable_clear = !enable && started;
  assign window_clear  = clear_all || disable_clear || (cw_here && cw_fresh);

  // Drop the other path's copy of a number that ends good. Path A keeps its
  // own end of the same cycle, because the end on B comes after it.
  assign drop_here[0] = end_here[1] && end_good[1] && !end_here[0];
  assign drop_here[1] = end_here[0] && end_good[0];

  // clock the bank only when a command touches it
  assign bank_enable = clear_all || disable_clear || cw_here || (|end_here) || release_here || free_here;

  cem_clock_gate u_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // update copy states per path
  always_comb begin
    window_next = window;
    for (int slot = 0; slot < 8; slot++) begin
      for (int path = 0; path < 2; path++) begin
        if (window_clear) begin
          window_next[4*slot+2*path +: 2] = COPY_NONE;
        end else if (drop_here[path] && (end_slot[3*(1-path) +: 3] == 3'(slot))) begin
          window_next[4*slot+2*path +: 2] = COPY_NONE;
        end else if (release_here && (release_slot == 3'(slot))) begin
          window_next[4*slot+2*path +: 2] = COPY_NONE;
        end else if (end_here[path] && (end_slot[3*path +: 3] == 3'(slot))) begin
          window_next[4*slot+2*path +: 2] = end_good[path] ? COPY_GOOD : COPY_BAD;
        end
        if (cw_here && cw_accept && (cw_slot == 3'(slot)) && (cw_path == path[0])) begin
          window_next[4*slot+2*path +: 2] = cw_copy_state;
        end
      end
    end
  end

  // mark slots of released payloads
  always_comb begin
    busy_next = busy;
    if (release_here && !release_ais) begin
      busy_next[{release_path, release_slot}] = 1'b1;
    end
    if (free_here) begin
      busy_next[{free_path, free_slot}] = 1'b0;
    end
    if (clear_all) begin
      busy_next = '0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      busy   <= '0;
    end else begin
      window <= window_next;
      busy   <= busy_next;
    end
  end

  // update release point and schedule
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_point <= '0;
      next_due      <= '0;
      started       <= 1'b0;
      released      <= 1'b0;
    end else if (clear_all || disable_clear) begin
      release_point <= '0;
      next_due      <= '0;
      started       <= 1'b0;
      released      <= 1'b0;
    end else if (cw_here && cw_fresh) begin
      release_point <= cw_seq;
      next_due      <= cw_next_due;
      started       <= 1'b1;
      released      <= 1'b0;
    end else if (release_here) begin
      release_point <= release_point_next;
      next_due      <= release_next_due;
      released      <= 1'b1;
    end
  end

  // update run counters
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_run <= '0;
      late_run <= '0;
    end else if (clear_all || disable_clear) begin
      lost_run <= '0;
      late_run <= '0;
    end else if (cw_here) begin
      lost_run <= cw_lost_run;
      late_run <= cw_late_run;
    end else if (release_here) begin
      lost_run <= release_lost_run;
    end
  end

  // Take one good end a cycle. Path B's copy of the number that path A ends
  // good in the same cycle is discarded. Two numbers of one circuit ending in
  // one cycle leave the order free, so path A's is taken. Only a copy of the
  // release point ends at its turn.
  assign good_path = !(end_here[0] && end_good[0]);
  assign good_end  = (end_here[0] && end_good[0]) || (end_here[1] && end_good[1]);
  assign good_slot = good_path ? end_slot[5:3] : end_slot[2:0];
  assign good_turn = end_first[good_path] && (good_slot == release_point[2:0]);

  // A start passes to the path of its first good end. A good end on the
  // reference path empties the count of first copies on the other path,
  // which count only at their turn. While the starting path is the reference
  // such a copy measures its difference from the schedule, and release stage
  // 2 adds an eighth of it to the offset register, so that the sum of eight
  // becomes that path's offset when it takes over.
  always_comb begin
    step_reference = reference;
    step_origin    = origin;
    step_pending   = start_pending;
    step_misses    = reference_misses;
    step_zero      = 1'b0;
    end_measure    = '0;
    if (good_end) begin
      if (start_pending) begin
        step_reference = good_path;
        step_origin    = good_path;
        step_pending   = 1'b0;
        step_misses    = 3'd0;
        step_zero      = 1'b1;
      end else if (reference == good_path) begin
        step_misses = 3'd0;
        step_zero   = (reference == origin);
      end else if (good_turn) begin
        end_measure[good_path] = (reference == origin);
        if (reference_misses == 3'd7) begin
          step_reference = good_path;
          step_misses    = 3'd0;
          step_zero      = (origin == good_path);
        end else begin
          step_misses = reference_misses + 3'd1;
        end
      end
    end
  end

  // update reference path
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference        <= 1'b0;
      origin           <= 1'b0;
      start_pending    <= 1'b0;
      reference_misses <= '0;
    end else if (clear_all || disable_clear) begin
      reference        <= 1'b0;
      origin           <= 1'b0;
      start_pending    <= 1'b0;
      reference_misses <= '0;
    end else if (cw_here && cw_fresh) begin
      reference        <= cw_path;
      origin           <= cw_path;
      start_pending    <= 1'b1;
      reference_misses <= '0;
    end else begin
      reference        <= step_reference;
      origin           <= step_origin;
      start_pending    <= step_pending;
      reference_misses <= step_misses;
    end
  end

  // The offset of the path that is not the starting one, or the sum that
  // measures it. A start clears it a cycle late, from a register and on the
  // ungated clock, to keep it off the compare. No end of the circuit comes in
  // that cycle, because the start unlinked every stream of the circuit. A
  // sum written by release stage 2 belongs to an end at least two cycles old,
  // so an end that clears the register in that cycle wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (clear_all || disable_clear || fresh_here) begin
      offset <= '0;
    end else if (cw_here && cw_fresh) begin
      offset <= offset;
    end else if (step_zero) begin
      offset <= '0;
    end else if (measure_here) begin
      offset <= measure_offset;
    end
  end

endmodule
