diff --git a/rtl/cem_circuit_state.sv b/rtl/cem_circuit_state.sv
index 6d33f5c..b0bc33f 100644
--- a/rtl/cem_circuit_state.sv
+++ b/rtl/cem_circuit_state.sv
@@ -1,7 +1,8 @@
 // Merger state of one circuit
 module cem_circuit_state #(
   parameter logic [3:0] INDEX = 4'd0,
-  parameter int TIME_WIDTH = 24
+  parameter int TIME_WIDTH = 24,
+  parameter int OFFSET_WIDTH = 20
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
@@ -37,6 +38,13 @@ module cem_circuit_state #(
   input  logic [TIME_WIDTH-1:0] release_next_due,
   input  logic [3:0]            release_lost_run,
 
+  input  logic                  fresh_valid,
+  input  logic                  switch_valid,
+  input  logic [3:0]            switch_circuit,
+  input  logic                  measure_valid,
+  input  logic [3:0]            measure_circuit,
+  input  logic [OFFSET_WIDTH-1:0] measure_offset,
+
   input  logic                  free_valid,
   input  logic [3:0]            free_circuit,
   input  logic                  free_path,
@@ -51,7 +59,9 @@ module cem_circuit_state #(
   output logic [2:0]            late_run,
   output logic [TIME_WIDTH-1:0] next_due,
   output logic [31:0]           window,
-  output logic [15:0]           busy
+  output logic [15:0]           busy,
+  output logic [OFFSET_WIDTH-1:0] offset,
+  output logic                  offset_pending
 );
 
   localparam logic [1:0] COPY_NONE = 2'd0;
@@ -62,6 +72,9 @@ module cem_circuit_state #(
   logic [1:0]            end_here;
   logic                  release_here;
   logic                  free_here;
+  logic                  fresh_here;
+  logic                  switch_here;
+  logic                  measure_here;
   logic                  disable_clear;
   logic                  window_clear;
   logic [1:0]            drop_here;
@@ -76,6 +89,9 @@ module cem_circuit_state #(
   assign end_here[1]  = end_valid[1] && (end_circuit[7:4] == INDEX);
   assign release_here = release_valid && (release_circuit == INDEX);
   assign free_here    = free_valid && (free_circuit == INDEX);
+  assign fresh_here   = fresh_valid && (switch_circuit == INDEX);
+  assign switch_here  = switch_valid && (switch_circuit == INDEX);
+  assign measure_here = measure_valid && (measure_circuit == INDEX);
 
   // clear on disable or on a fresh start
   assign disable_clear = !enable && started;
@@ -187,4 +203,29 @@ module cem_circuit_state #(
     end
   end
 
+  // Keep the schedule's offset to the reference path. A change of reference
+  // path empties it until the next payload released on arrival measures it,
+  // so that arrivals on the new path are not shifted by the old offset.
+  // A start and a measure reach the offset a cycle late, from registers and
+  // on the ungated clock, so that neither loads the compare or the release.
+  // Nothing reads the offset in that cycle: a circuit started a cycle ago has
+  // no stream that can end and no copy that ended good, and a measured one
+  // holds release stage 2. A change of reference path in the cycle that
+  // writes a measure came after it and wins.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      offset         <= '0;
+      offset_pending <= 1'b0;
+    end else if (clear_all || disable_clear || fresh_here) begin
+      offset         <= '0;
+      offset_pending <= 1'b0;
+    end else if (switch_here) begin
+      offset         <= '0;
+      offset_pending <= 1'b1;
+    end else if (measure_here) begin
+      offset         <= measure_offset;
+      offset_pending <= 1'b0;
+    end
+  end
+
 endmodule
diff --git a/rtl/cem_clock_recovery.sv b/rtl/cem_clock_recovery.sv
index 12be3ae..d51b7db 100644
--- a/rtl/cem_clock_recovery.sv
+++ b/rtl/cem_clock_recovery.sv
@@ -134,8 +134,10 @@ module cem_clock_recovery (
   logic        stepped_now;
   logic        reanchor_now;
   logic [31:0] anchor_next;
-  logic [35:0] error_scaled;
+  logic [51:0] error_spread;
   logic [35:0] frequency_step;
+  logic [15:0] dither;
+  logic [16:0] dither_sum;
   logic        frequency_round;
   logic [36:0] frequency_sum;
   logic [31:0] frequency_next;
@@ -325,10 +327,21 @@ module cem_clock_recovery (
     end
   end
 
-  // step 7: saturating frequency update, rounded to nearest
-  assign error_scaled    = {error, 4'd0};
-  assign frequency_step  = $signed(error_scaled) >>> gain_shift;
-  assign frequency_round = (gain_shift != 5'd0) && error_scaled[gain_shift - 5'd1];
+  // reverse the event's number into the dither
+  always_comb begin
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      dither[bit_index] = event_seq[15 - bit_index];
+    end
+  end
+
+  // step 7: saturating frequency update, dithered rounding
+  // Rounding to nearest dropped every step below half a unit, which held a
+  // word up to about 16 ppm off. The round-up now comes from the sixteen
+  // bits that the shift drops plus the dither, so the mean step is exact.
+  assign error_spread    = $signed({error, 20'd0}) >>> gain_shift;
+  assign frequency_step  = error_spread[51:16];
+  assign dither_sum      = {1'b0, error_spread[15:0]} + {1'b0, dither};
+  assign frequency_round = dither_sum[16];
   assign frequency_sum   = {{5{frequency[31]}}, frequency} + {frequency_step[35], frequency_step}
                            + 37'(frequency_round);
 
diff --git a/rtl/cem_merger.sv b/rtl/cem_merger.sv
index a495135..17eb26d 100644
--- a/rtl/cem_merger.sv
+++ b/rtl/cem_merger.sv
@@ -74,6 +74,7 @@ module cem_merger #(
   localparam logic [1:0] COPY_GOOD      = 2'd2;
   localparam logic [1:0] COPY_BAD       = 2'd3;
   localparam int MSB = TIME_WIDTH - 1;
+  localparam int OFFSET_WIDTH = 20;
 
   // per-circuit state, zero above CIRCUITS
   logic [15:0]           state_release_point [16];
@@ -86,6 +87,8 @@ module cem_merger #(
   logic [TIME_WIDTH-1:0] state_next_due      [16];
   logic [31:0]           state_window        [16];
   logic [15:0]           state_busy          [16];
+  logic [OFFSET_WIDTH-1:0] state_offset       [16];
+  logic                  state_offset_pending [16];
 
   // B path delay register
   logic        skid_valid;
@@ -120,6 +123,10 @@ module cem_merger #(
   logic [3:0]            poke_circuit [2];
   logic [2:0]            poke_slot    [2];
   logic [TIME_WIDTH-1:0] poke_due     [2];
+  logic [TIME_WIDTH-1:0] end_offset   [2];
+  logic                  end_measured [2];
+  logic [TIME_WIDTH-1:0] end_due_kept [2];
+  logic [TIME_WIDTH-1:0] end_due_measured [2];
 
   // control word under compare
   logic                  cw_present;
@@ -201,11 +208,16 @@ module cem_merger #(
   logic [TIME_WIDTH-1:0] r1_under_diff;
   logic [TIME_WIDTH-1:0] r1_wait;
   logic                  r1_reached;
+  logic [TIME_WIDTH-1:0] r1_period;
+  logic [TIME_WIDTH-1:0] r1_overdue_wait;
+  logic                  r1_overdue;
   logic                  r1_payload;
   logic                  r1_ais;
   logic                  r1_follow;
   logic                  r1_path;
   logic [TIME_WIDTH-1:0] r1_due;
+  logic                  r1_measure;
+  logic [TIME_WIDTH-1:0] measure_difference;
 
   // release stage 2
   logic                  r2_valid;
@@ -218,8 +230,13 @@ module cem_merger #(
   logic [15:0]           r2_release_point_next;
   logic [TIME_WIDTH-1:0] r2_next_due;
   logic [3:0]            r2_lost_run_next;
+  logic                  r2_measure;
+  logic [OFFSET_WIDTH-1:0] r2_offset;
+  logic                  measure_valid;
   logic                  fresh_previous;
   logic [3:0]            fresh_previous_circuit;
+  logic                  switch_now;
+  logic                  switch_previous;
 
   // counter strobes before their register
   logic                  twin_now;
@@ -266,6 +283,12 @@ module cem_merger #(
         .release_point_next  (r2_release_point_next),
         .release_next_due    (r2_next_due),
         .release_lost_run    (r2_lost_run_next),
+        .fresh_valid         (fresh_previous),
+        .switch_valid        (switch_previous),
+        .switch_circuit      (fresh_previous_circuit),
+        .measure_valid       (measure_valid),
+        .measure_circuit     (r2_circuit),
+        .measure_offset      (r2_offset),
         .free_valid          (free_valid),
         .free_circuit        (free_circuit),
         .free_path           (free_path),
@@ -279,7 +302,9 @@ module cem_merger #(
         .late_run            (state_late_run[c]),
         .next_due            (state_next_due[c]),
         .window              (state_window[c]),
-        .busy                (state_busy[c])
+        .busy                (state_busy[c]),
+        .offset              (state_offset[c]),
+        .offset_pending      (state_offset_pending[c])
       );
     end else begin : g_unused
       assign state_release_point[c] = '0;
@@ -292,6 +317,8 @@ module cem_merger #(
       assign state_next_due[c]      = '0;
       assign state_window[c]        = '0;
       assign state_busy[c]          = '0;
+      assign state_offset[c]        = '0;
+      assign state_offset_pending[c] = 1'b0;
     end
     assign release_points[16*c +: 16] = state_release_point[c];
     assign started_flags[c]           = state_started[c];
@@ -572,10 +599,28 @@ module cem_merger #(
     end
   end
 
+  // take the offset off an arrival due time
+  always_comb begin
+    for (int path = 0; path < 2; path++) begin
+      end_offset[path] = {{(TIME_WIDTH-OFFSET_WIDTH){state_offset[stream_circuit[path]][OFFSET_WIDTH-1]}},
+                          state_offset[stream_circuit[path]]};
+    end
+  end
+
+  // An offset measured a cycle ago is written in this cycle, so an end of
+  // its circuit takes the measure. Form both differences, then choose.
+  always_comb begin
+    for (int path = 0; path < 2; path++) begin
+      end_measured[path]     = measure_valid && (r2_circuit == stream_circuit[path]);
+      end_due_kept[path]     = stream_due[path] - end_offset[path];
+      end_due_measured[path] = stream_due[path] - {{(TIME_WIDTH-OFFSET_WIDTH){r2_offset[OFFSET_WIDTH-1]}}, r2_offset};
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int path = 0; path < 2; path++) begin
       if (end_valid[path] && end_good[path] && stream_follow[path]) begin
-        poke_due[path] <= stream_due[path];
+        poke_due[path] <= end_measured[path] ? end_due_measured[path] : end_due_kept[path];
       end
     end
   end
@@ -608,10 +653,17 @@ module cem_merger #(
   assign r1_wait    = now - r1_next_due;
   assign r1_reached = !r1_wait[MSB];
 
+  // wait a period more while a copy streams
+  assign r1_period       = TIME_WIDTH'(period[16*r1_circuit +: 16]);
+  assign r1_overdue_wait = now - r1_next_due - r1_period;
+  assign r1_overdue      = !r1_overdue_wait[MSB];
+
   // An AIS release never meets a control word of its circuit, which may be
-  // keeping the very number that would be declared lost.
+  // keeping the very number that would be declared lost. A copy still
+  // streaming a period after its due time may never end, so its number is
+  // lost too, and the release unlinks its stream.
   assign r1_payload = r1_active && r1_good;
-  assign r1_ais     = r1_active && !r1_good && !r1_streaming && r1_reached
+  assign r1_ais     = r1_active && !r1_good && (r1_streaming ? r1_overdue : r1_reached)
                       && !(cw_present && (cw_circuit == r1_circuit));
 
   // choose copy and due-time source
@@ -634,7 +686,7 @@ module cem_merger #(
 
   always_comb begin
     r1_due = r1_next_due;
-    if (r1_follow) begin
+    if (r1_follow && !r1_measure) begin
       if (r1_over_diff[MSB]) begin
         r1_due = r1_high;
       end else if (r1_under_diff[MSB]) begin
@@ -645,11 +697,20 @@ module cem_merger #(
     end
   end
 
+  // The first payload released on arrival on a new reference path stays on
+  // the schedule and measures that path's offset, which stage 2 writes.
+  assign r1_measure         = r1_follow && state_offset_pending[r1_circuit];
+  assign measure_difference = poke_due[poke_select] - r1_next_due;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      r2_valid <= 1'b0;
+      r2_valid    <= 1'b0;
+      r2_measure  <= 1'b0;
+      r2_offset   <= '0;
     end else begin
-      r2_valid <= !r1_blocked && (r1_payload || r1_ais);
+      r2_valid    <= !r1_blocked && (r1_payload || r1_ais);
+      r2_measure  <= r1_measure;
+      r2_offset   <= measure_difference[OFFSET_WIDTH-1:0];
     end
   end
 
@@ -672,6 +733,18 @@ module cem_merger #(
     end
   end
 
+  // A change of reference path reaches the circuit's offset a cycle after
+  // its compare, with the circuit above, to keep it off the compare path.
+  assign switch_now = cw_valid && !cw_fresh && (cw_reference_next != cw_reference_now);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      switch_previous <= 1'b0;
+    end else begin
+      switch_previous <= switch_now;
+    end
+  end
+
   // Release stage 2 commits. A restart in the same cycle takes effect after
   // a payload release, and an AIS release gives way to any control word of
   // its circuit.
@@ -680,6 +753,11 @@ module cem_merger #(
                      && !(r2_ais && cw_present && (cw_circuit == r2_circuit))
                      && !(fresh_previous && (fresh_previous_circuit == r2_circuit));
 
+  // Write the measured offset a cycle after its release, unless the restart
+  // that voids the release has cleared the offset.
+  assign measure_valid = r2_valid && !r2_ais && r2_measure
+                         && !(fresh_previous && (fresh_previous_circuit == r2_circuit));
+
   assign r2_release_point_next = state_release_point[r2_circuit] + 16'd1;
   assign r2_next_due           = r2_due + TIME_WIDTH'(period[16*r2_circuit +: 16]);
 
diff --git a/rtl/cem_top_registers.sv b/rtl/cem_top_registers.sv
index 7f6e301..6a17407 100644
--- a/rtl/cem_top_registers.sv
+++ b/rtl/cem_top_registers.sv
@@ -90,7 +90,7 @@ module cem_top_registers (
       gain_shift  <= 5'd22;
       limit_shift <= 5'd13;
       phase_shift <= 5'd6;
-      step_shift  <= 5'd17;
+      step_shift  <= 5'd14;
       e1_period   <= 16'd31250;
       t1_period   <= 16'd41451;
       t1_select   <= 64'd0;
