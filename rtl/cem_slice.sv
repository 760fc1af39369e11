// Merger slice
module cem_slice
  import cem_pkg::*;
#(
  parameter int CIRCUITS = 11
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,

  input  logic                 pa_valid,
  input  logic                 pa_first,
  input  logic                 pa_last,
  input  logic                 pa_bad,
  input  logic [3:0]           pa_circuit,
  input  logic [31:0]          pa_data,
  input  logic                 pb_valid,
  input  logic                 pb_first,
  input  logic                 pb_last,
  input  logic                 pb_bad,
  input  logic [3:0]           pb_circuit,
  input  logic [31:0]          pb_data,

  input  logic                 rb_req,
  input  logic                 rb_we,
  input  logic [5:0]           rb_addr,
  input  logic [31:0]          rb_wdata,
  output logic                 rb_ack,
  output logic [31:0]          rb_rdata,

  output logic                 ev_valid,
  output logic                 ev_path,
  output logic                 ev_anchor,
  output logic [3:0]           ev_circuit,
  output logic [15:0]          ev_seq,

  output logic                 po_valid,
  output logic                 po_last,
  output logic [3:0]           po_circuit,
  output logic [31:0]          po_data,
  input  logic                 po_ready,

  input  logic [FTO_WIDTH-1:0] fto_in,
  output logic [FTO_WIDTH-1:0] fto_out,
  input  logic [FTI_WIDTH-1:0] fti_in,
  output logic [FTI_WIDTH-1:0] fti_out,

  input  logic                 bist_hold,
  input  logic                 bist_start,
  output logic                 bist_done,
  output logic                 bist_fail,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  localparam int TIME_WIDTH = 24;
  localparam int MEMORIES = 5;

  logic                  rst_mem_n;
  logic                  rst_n;

  logic                  hold_now;
  logic                  hold_previous;
  logic                  hold_clear;
  logic                  hold;
  logic                  start_now;
  logic                  mbist_done;
  logic                  mbist_fail;
  logic [MEMORIES-1:0]   mbist_memory_fail;
  logic                  mbist_en;
  logic                  mbist_wen;
  logic                  mbist_ren;
  logic [MEMORIES-1:0]   mbist_men;
  logic [8:0]            mbist_addr;
  logic [1:0]            mbist_pattern;
  logic [64*MEMORIES-1:0] mbist_rdata;
  logic [255:0]          bank_dout;
  logic [31:0]           ring_dout;

  logic                  a_valid;
  logic                  a_first;
  logic                  a_last;
  logic                  a_bad;
  logic [3:0]            a_circuit;
  logic [31:0]           a_data;
  logic                  b_valid;
  logic                  b_first;
  logic                  b_last;
  logic                  b_bad;
  logic [3:0]            b_circuit;
  logic [31:0]           b_data;

  logic [15:0]           enable;
  logic [16*18-1:0]      target;
  logic [16*16-1:0]      period;
  logic [16*16-1:0]      allowance;
  logic [TIME_WIDTH-1:0] now;

  logic [1:0]            write_valid;
  logic [7:0]            write_circuit;
  logic [5:0]            write_slot;
  logic [7:0]            write_index;
  logic [63:0]           write_data;

  logic                  ring_write_valid;
  logic [3:0]            ring_write_circuit;
  logic                  ring_write_ais;
  logic                  ring_write_path;
  logic [2:0]            ring_write_slot;
  logic [TIME_WIDTH-1:0] ring_write_due;
  logic [15:0]           ring_full;
  logic [63:0]           ring_counts;
  logic                  release_block;

  logic                  winner_valid;
  logic [3:0]            winner_circuit;
  logic [TIME_WIDTH-1:0] winner_due;
  logic                  winner_ais;
  logic                  winner_path;
  logic [2:0]            winner_slot;
  logic                  consume_valid;
  logic [3:0]            consume_circuit;

  logic                  read_valid;
  logic                  read_path;
  logic [3:0]            read_circuit;
  logic [2:0]            read_slot;
  logic [2:0]            read_word;
  logic [63:0]           read_data;

  logic                  free_valid;
  logic [3:0]            free_circuit;
  logic                  free_path;
  logic [2:0]            free_slot;

  logic                  count_twin;
  logic                  count_late;
  logic                  count_overflow;
  logic                  count_lost;
  logic                  count_restart;
  logic                  count_played;
  logic [1:0]            count_bad_copy;
  logic                  count_out_of_range;
  logic [3:0]            count_restart_drops;

  logic [16*16-1:0]      release_points;
  logic [15:0]           started_flags;
  logic [16*32-1:0]      windows;

  // release reset
  cem_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_mem_n (rst_mem_n),
    .rst_n     (rst_n)
  );

  // pass the outer slice's buses through
  assign fto_out = fto_in;
  assign fti_out = fti_in;

  // tie scan outputs until stitching
  assign scan_out = 4'd0;

  // register MBIST hold and start
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      hold_now      <= 1'b0;
      hold_previous <= 1'b0;
      start_now     <= 1'b0;
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
    end else begin
      hold_now      <= bist_hold;
      hold_previous <= hold_now;
      start_now     <= bist_start;
      bist_done     <= mbist_done;
      bist_fail     <= mbist_fail;
    end
  end

  // Functional state is cleared in the cycle after the hold falls, and that
  // cycle still counts as held so that no word meets the clear.
  assign hold_clear = hold_previous && !hold_now;
  assign hold       = hold_now || hold_clear;

  cem_slice_input u_input (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .pa_valid   (pa_valid),
    .pa_first   (pa_first),
    .pa_last    (pa_last),
    .pa_bad     (pa_bad),
    .pa_circuit (pa_circuit),
    .pa_data    (pa_data),
    .pb_valid   (pb_valid),
    .pb_first   (pb_first),
    .pb_last    (pb_last),
    .pb_bad     (pb_bad),
    .pb_circuit (pb_circuit),
    .pb_data    (pb_data),
    .a_valid    (a_valid),
    .a_first    (a_first),
    .a_last     (a_last),
    .a_bad      (a_bad),
    .a_circuit  (a_circuit),
    .a_data     (a_data),
    .b_valid    (b_valid),
    .b_first    (b_first),
    .b_last     (b_last),
    .b_bad      (b_bad),
    .b_circuit  (b_circuit),
    .b_data     (b_data)
  );

  cem_merger #(
    .CIRCUITS   (CIRCUITS),
    .TIME_WIDTH (TIME_WIDTH)
  ) u_merger (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .hold                (hold),
    .clear               (hold_clear),
    .now                 (now),
    .a_valid             (a_valid),
    .a_first             (a_first),
    .a_last              (a_last),
    .a_bad               (a_bad),
    .a_circuit           (a_circuit),
    .a_data              (a_data),
    .b_valid             (b_valid),
    .b_first             (b_first),
    .b_last              (b_last),
    .b_bad               (b_bad),
    .b_circuit           (b_circuit),
    .b_data              (b_data),
    .enable              (enable),
    .target              (target),
    .period              (period),
    .allowance           (allowance),
    .ring_full           (ring_full),
    .release_block       (release_block),
    .free_valid          (free_valid),
    .free_circuit        (free_circuit),
    .free_path           (free_path),
    .free_slot           (free_slot),
    .ev_valid            (ev_valid),
    .ev_path             (ev_path),
    .ev_anchor           (ev_anchor),
    .ev_circuit          (ev_circuit),
    .ev_seq              (ev_seq),
    .write_valid         (write_valid),
    .write_circuit       (write_circuit),
    .write_slot          (write_slot),
    .write_index         (write_index),
    .write_data          (write_data),
    .ring_write_valid    (ring_write_valid),
    .ring_write_circuit  (ring_write_circuit),
    .ring_write_ais      (ring_write_ais),
    .ring_write_path     (ring_write_path),
    .ring_write_slot     (ring_write_slot),
    .ring_write_due      (ring_write_due),
    .count_twin          (count_twin),
    .count_late          (count_late),
    .count_overflow      (count_overflow),
    .count_lost          (count_lost),
    .count_restart       (count_restart),
    .count_bad_copy      (count_bad_copy),
    .count_out_of_range  (count_out_of_range),
    .count_restart_drops (count_restart_drops),
    .release_points      (release_points),
    .started_flags       (started_flags),
    .windows             (windows)
  );

  cem_jitter_buffer u_jitter_buffer (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .rst_mem_n     (rst_mem_n),
    .enable        (!hold),
    .write_valid   (write_valid),
    .write_circuit (write_circuit),
    .write_slot    (write_slot),
    .write_index   (write_index),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_path     (read_path),
    .read_circuit  (read_circuit),
    .read_slot     (read_slot),
    .read_word     (read_word),
    .read_data     (read_data),
    .bist_en       (mbist_en),
    .bist_wen      (mbist_wen),
    .bist_ren      (mbist_ren),
    .bist_men      (mbist_men[3:0]),
    .bist_addr     (mbist_addr),
    .bist_pattern  (mbist_pattern),
    .bank_dout     (bank_dout)
  );

  cem_descriptor_ring #(
    .CIRCUITS   (CIRCUITS),
    .TIME_WIDTH (TIME_WIDTH)
  ) u_ring (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .rst_mem_n       (rst_mem_n),
    .enable          (!hold),
    .clear           (hold_clear),
    .write_valid     (ring_write_valid),
    .write_circuit   (ring_write_circuit),
    .write_ais       (ring_write_ais),
    .write_path      (ring_write_path),
    .write_slot      (ring_write_slot),
    .write_due       (ring_write_due),
    .consume_valid   (consume_valid),
    .consume_circuit (consume_circuit),
    .full            (ring_full),
    .counts          (ring_counts),
    .release_block   (release_block),
    .winner_valid    (winner_valid),
    .winner_circuit  (winner_circuit),
    .winner_due      (winner_due),
    .winner_ais      (winner_ais),
    .winner_path     (winner_path),
    .winner_slot     (winner_slot),
    .bist_en         (mbist_en),
    .bist_men        (mbist_men[4]),
    .bist_wen        (mbist_wen),
    .bist_ren        (mbist_ren),
    .bist_addr       (mbist_addr[7:0]),
    .bist_pattern    (mbist_pattern),
    .dout            (ring_dout)
  );

  cem_delay_equalizer #(
    .TIME_WIDTH (TIME_WIDTH)
  ) u_equalizer (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .hold            (hold),
    .now             (now),
    .po_ready        (po_ready),
    .winner_valid    (winner_valid),
    .winner_circuit  (winner_circuit),
    .winner_due      (winner_due),
    .winner_ais      (winner_ais),
    .winner_path     (winner_path),
    .winner_slot     (winner_slot),
    .consume_valid   (consume_valid),
    .consume_circuit (consume_circuit),
    .read_valid      (read_valid),
    .read_path       (read_path),
    .read_circuit    (read_circuit),
    .read_slot       (read_slot),
    .read_word       (read_word),
    .read_data       (read_data),
    .free_valid      (free_valid),
    .free_circuit    (free_circuit),
    .free_path       (free_path),
    .free_slot       (free_slot),
    .po_valid        (po_valid),
    .po_last         (po_last),
    .po_circuit      (po_circuit),
    .po_data         (po_data),
    .count_played    (count_played)
  );

  cem_slice_registers #(
    .CIRCUITS   (CIRCUITS),
    .TIME_WIDTH (TIME_WIDTH)
  ) u_registers (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .rb_req              (rb_req),
    .rb_we               (rb_we),
    .rb_addr             (rb_addr),
    .rb_wdata            (rb_wdata),
    .rb_ack              (rb_ack),
    .rb_rdata            (rb_rdata),
    .count_twin          (count_twin),
    .count_late          (count_late),
    .count_overflow      (count_overflow),
    .count_lost          (count_lost),
    .count_restart       (count_restart),
    .count_played        (count_played),
    .count_bad_copy      (count_bad_copy),
    .count_out_of_range  (count_out_of_range),
    .count_restart_drops (count_restart_drops),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_memory_fail    (mbist_memory_fail),
    .release_points      (release_points),
    .started_flags       (started_flags),
    .windows             (windows),
    .ring_counts         (ring_counts),
    .enable              (enable),
    .target              (target),
    .period              (period),
    .allowance           (allowance),
    .now                 (now)
  );

  // test memories A0, A1, B0, B1, ring
  assign mbist_rdata = {32'd0, ring_dout, bank_dout};

  cem_mbist #(
    .MEMORIES (MEMORIES),
    .WIDE     (5'b01111)
  ) u_mbist (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .start        (start_now),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .memory_fail  (mbist_memory_fail),
    .bist_en      (mbist_en),
    .bist_wen     (mbist_wen),
    .bist_ren     (mbist_ren),
    .bist_men     (mbist_men),
    .bist_addr    (mbist_addr),
    .bist_pattern (mbist_pattern),
    .rdata        (mbist_rdata)
  );

endmodule
