// ESTEEM-CEM top level
module cem_top
  import cem_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // path A and path B
  input  logic [31:0] a_tdata,
  input  logic        a_tvalid,
  input  logic        a_tlast,
  input  logic [31:0] b_tdata,
  input  logic        b_tvalid,
  input  logic        b_tlast,

  // egress
  output logic [31:0] eg_tdata,
  output logic [5:0]  eg_tdest,
  output logic        eg_tvalid,
  output logic        eg_tlast,
  input  logic        eg_tready,

  // frequency words
  output logic        fw_valid,
  output logic [5:0]  fw_circuit,
  output logic [31:0] fw_word,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // MBIST
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_pass,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam logic [2:0] SLICE_SETTLE = 3'd4;

  // resets
  logic        core_mem_n;
  logic        core_n;
  logic        core_reset_view_n;
  logic        reg_mem_n;
  logic        reg_n;
  logic [2:0]  settle;
  logic        slices_ready;

  // settings and counters
  logic        path_a_enable;
  logic        path_b_enable;
  logic        loop_enable;
  logic [4:0]  gain_shift;
  logic [4:0]  limit_shift;
  logic [4:0]  phase_shift;
  logic [4:0]  step_shift;
  logic [15:0] e1_period;
  logic [15:0] t1_period;
  logic [63:0] t1_select;
  logic [31:0] cycle_count;

  // ingress
  logic        lookup_a_request;
  logic [31:0] lookup_a_label;
  logic        lookup_b_request;
  logic [31:0] lookup_b_label;
  logic        word_a_taken;
  logic        word_a_valid;
  logic        word_a_first;
  logic        word_a_last;
  logic        word_a_bad;
  logic [31:0] word_a_data;
  logic        word_b_taken;
  logic        word_b_valid;
  logic        word_b_first;
  logic        word_b_last;
  logic        word_b_bad;
  logic [31:0] word_b_data;
  logic        count_a_held;
  logic        count_b_held;
  logic        count_a_length_error;
  logic        count_b_length_error;

  // circuit map
  logic        outcome_a_valid;
  logic        outcome_a_mapped;
  logic [5:0]  outcome_a_tag;
  logic        outcome_b_valid;
  logic        outcome_b_mapped;
  logic [5:0]  outcome_b_tag;
  logic        outcome_b_skew;
  logic        count_a_unmapped;
  logic        count_b_unmapped;
  logic        count_a_displaced;
  logic        count_b_displaced;
  logic [31:0] map_dout;

  // dispatch buses
  logic [3:0]  dispatch_a_valid;
  logic        dispatch_a_first;
  logic        dispatch_a_last;
  logic        dispatch_a_bad;
  logic [3:0]  dispatch_a_circuit;
  logic [31:0] dispatch_a_data;
  logic        dispatch_a_skew;
  logic [3:0]  dispatch_b_valid;
  logic        dispatch_b_first;
  logic        dispatch_b_last;
  logic        dispatch_b_bad;
  logic [3:0]  dispatch_b_circuit;
  logic [31:0] dispatch_b_data;
  logic        dispatch_b_skew;
  logic        count_a_packet;
  logic        count_b_packet;

  // loop
  logic        queue_valid;
  logic        queue_path;
  logic        queue_anchor;
  logic [5:0]  queue_tag;
  logic [15:0] queue_seq;
  logic [31:0] queue_stamp;
  logic        queue_take;
  logic        queue_drop;
  logic [31:0] loop_dout;

  // register access
  logic        command_start;
  logic        command_write;
  logic [9:0]  command_address;
  logic [31:0] command_wdata;
  logic        command_done;
  logic [31:0] command_rdata;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        map_start;
  logic        map_done;
  logic [31:0] map_rdata;
  logic        loop_start;
  logic        loop_done;
  logic [31:0] loop_rdata;
  logic        top_write;
  logic [31:0] top_rdata;
  logic [3:0]  rb_req;
  logic        rb_we;
  logic [5:0]  rb_addr;
  logic [31:0] rb_wdata;

  // MBIST
  logic        mbist_start_q;
  logic        hold;
  logic        mbist_running;
  logic        mbist_timeout;
  logic        mbist_finish;
  logic        top_start;
  logic        top_done;
  logic        top_fail;
  logic [1:0]  top_memory_fail;
  logic [3:0]  slice_start;
  logic [3:0]  slice_done;
  logic [3:0]  slice_fail;
  logic        bist_en;
  logic        bist_wen;
  logic        bist_ren;
  logic [1:0]  bist_men;
  logic [8:0]  bist_addr;
  logic [1:0]  bist_pattern;

  // slice side, index = slice
  outward_t    outward [4];
  inward_t     inward [4];
  logic [FTO_WIDTH-1:0] outward_far0;
  logic [FTO_WIDTH-1:0] outward_far3;
  logic [FTI_WIDTH-1:0] inward_far0;
  logic [FTI_WIDTH-1:0] inward_far3;
  outward_t    outward_at0;
  outward_t    outward_at3;
  inward_t     inward_from0;
  inward_t     inward_from3;
  logic [3:0]  po_ready;
  logic [3:0]  ev_valid;
  logic [3:0]  ev_path;
  logic [3:0]  ev_anchor;
  logic [15:0] ev_circuit;
  logic [63:0] ev_seq;
  logic [3:0]  po_valid;
  logic [3:0]  po_last;
  logic [15:0] po_circuit;
  logic [127:0] po_data;
  logic [3:0]  rb_ack;
  logic [127:0] rb_rdata;

  // scan outputs, the top's own chains stitched in the layout
  assign scan_out[19:16] = 4'd0;

  // reset synchronizers
  cem_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_mem_n (core_mem_n),
    .rst_n     (core_n)
  );

  cem_reset_sync u_reset_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_mem_n (reg_mem_n),
    .rst_n     (reg_n)
  );

  // Each slice releases its own reset synchronizer, which may resolve a
  // cycle apart from the top's, so wait a few cycles before any transfer.
  always_ff @(posedge clk_core or negedge core_n) begin
    if (!core_n) begin
      settle <= 3'd0;
    end else if (settle != SLICE_SETTLE) begin
      settle <= settle + 3'd1;
    end
  end

  assign slices_ready = (settle == SLICE_SETTLE);

  // MBIST start port register
  always_ff @(posedge clk_core or negedge core_n) begin
    if (!core_n) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= mbist_start;
    end
  end

  // ingress
  cem_ingress u_ingress_a (
    .clk                (clk_core),
    .rst_n              (core_n),
    .ready              (slices_ready),
    .enable             (path_a_enable),
    .hold               (hold),
    .tdata              (a_tdata),
    .tvalid             (a_tvalid),
    .tlast              (a_tlast),
    .lookup_request     (lookup_a_request),
    .lookup_label       (lookup_a_label),
    .word_taken         (word_a_taken),
    .word_valid         (word_a_valid),
    .word_first         (word_a_first),
    .word_last          (word_a_last),
    .word_bad           (word_a_bad),
    .word_data          (word_a_data),
    .count_held         (count_a_held),
    .count_length_error (count_a_length_error)
  );

  cem_ingress u_ingress_b (
    .clk                (clk_core),
    .rst_n              (core_n),
    .ready              (slices_ready),
    .enable             (path_b_enable),
    .hold               (hold),
    .tdata              (b_tdata),
    .tvalid             (b_tvalid),
    .tlast              (b_tlast),
    .lookup_request     (lookup_b_request),
    .lookup_label       (lookup_b_label),
    .word_taken         (word_b_taken),
    .word_valid         (word_b_valid),
    .word_first         (word_b_first),
    .word_last          (word_b_last),
    .word_bad           (word_b_bad),
    .word_data          (word_b_data),
    .count_held         (count_b_held),
    .count_length_error (count_b_length_error)
  );

  // circuit map
  cem_circuit_map u_map (
    .clk               (clk_core),
    .rst_n             (core_n),
    .rst_mem_n         (core_mem_n),
    .hold              (hold),
    .lookup_a_request  (lookup_a_request),
    .lookup_a_label    (lookup_a_label),
    .lookup_b_request  (lookup_b_request),
    .lookup_b_label    (lookup_b_label),
    .outcome_a_valid   (outcome_a_valid),
    .outcome_a_mapped  (outcome_a_mapped),
    .outcome_a_tag     (outcome_a_tag),
    .outcome_b_valid   (outcome_b_valid),
    .outcome_b_mapped  (outcome_b_mapped),
    .outcome_b_tag     (outcome_b_tag),
    .outcome_b_skew    (outcome_b_skew),
    .count_a_unmapped  (count_a_unmapped),
    .count_b_unmapped  (count_b_unmapped),
    .count_a_displaced (count_a_displaced),
    .count_b_displaced (count_b_displaced),
    .access_start      (map_start),
    .access_write      (access_write),
    .access_address    (access_address[7:0]),
    .access_wdata      (access_wdata),
    .access_done       (map_done),
    .access_rdata      (map_rdata),
    .bist_en           (bist_en),
    .bist_men          (bist_men[0]),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr[7:0]),
    .bist_pattern      (bist_pattern),
    .sram_dout         (map_dout)
  );

  // dispatch, path B may read one stage later
  cem_dispatch #(.SLIP(1'b0)) u_dispatch_a (
    .clk            (clk_core),
    .rst_n          (core_n),
    .hold           (hold),
    .word_taken     (word_a_taken),
    .word_valid     (word_a_valid),
    .word_first     (word_a_first),
    .word_last      (word_a_last),
    .word_bad       (word_a_bad),
    .word_data      (word_a_data),
    .outcome_valid  (outcome_a_valid),
    .outcome_mapped (outcome_a_mapped),
    .outcome_tag    (outcome_a_tag),
    .outcome_skew   (1'b0),
    .bus_valid      (dispatch_a_valid),
    .bus_first      (dispatch_a_first),
    .bus_last       (dispatch_a_last),
    .bus_bad        (dispatch_a_bad),
    .bus_circuit    (dispatch_a_circuit),
    .bus_data       (dispatch_a_data),
    .bus_skew       (dispatch_a_skew),
    .count_packet   (count_a_packet)
  );

  cem_dispatch #(.SLIP(1'b1)) u_dispatch_b (
    .clk            (clk_core),
    .rst_n          (core_n),
    .hold           (hold),
    .word_taken     (word_b_taken),
    .word_valid     (word_b_valid),
    .word_first     (word_b_first),
    .word_last      (word_b_last),
    .word_bad       (word_b_bad),
    .word_data      (word_b_data),
    .outcome_valid  (outcome_b_valid),
    .outcome_mapped (outcome_b_mapped),
    .outcome_tag    (outcome_b_tag),
    .outcome_skew   (outcome_b_skew),
    .bus_valid      (dispatch_b_valid),
    .bus_first      (dispatch_b_first),
    .bus_last       (dispatch_b_last),
    .bus_bad        (dispatch_b_bad),
    .bus_circuit    (dispatch_b_circuit),
    .bus_data       (dispatch_b_data),
    .bus_skew       (dispatch_b_skew),
    .count_packet   (count_b_packet)
  );

  // outward bundles of every slice
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      outward[s].pa.valid    = dispatch_a_valid[s];
      outward[s].pa.first    = dispatch_a_first;
      outward[s].pa.last     = dispatch_a_last;
      outward[s].pa.bad      = dispatch_a_bad;
      outward[s].pa.circuit  = dispatch_a_circuit;
      outward[s].pa.data     = dispatch_a_data;
      outward[s].pb.valid    = dispatch_b_valid[s];
      outward[s].pb.first    = dispatch_b_first;
      outward[s].pb.last     = dispatch_b_last;
      outward[s].pb.bad      = dispatch_b_bad;
      outward[s].pb.circuit  = dispatch_b_circuit;
      outward[s].pb.data     = dispatch_b_data;
      outward[s].rb.req      = rb_req[s];
      outward[s].rb.we       = rb_we;
      outward[s].rb.addr     = rb_addr;
      outward[s].rb.wdata    = rb_wdata;
      outward[s].po_ready    = po_ready[s];
    end
  end

  // outer slices through the inner slices' feedthroughs
  assign outward_at0  = outward_t'(outward_far0);
  assign outward_at3  = outward_t'(outward_far3);

  cem_slice u_slice0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .pa_valid   (outward_at0.pa.valid),
    .pa_first   (outward_at0.pa.first),
    .pa_last    (outward_at0.pa.last),
    .pa_bad     (outward_at0.pa.bad),
    .pa_circuit (outward_at0.pa.circuit),
    .pa_data    (outward_at0.pa.data),
    .pb_valid   (outward_at0.pb.valid),
    .pb_first   (outward_at0.pb.first),
    .pb_last    (outward_at0.pb.last),
    .pb_bad     (outward_at0.pb.bad),
    .pb_circuit (outward_at0.pb.circuit),
    .pb_data    (outward_at0.pb.data),
    .rb_req     (outward_at0.rb.req),
    .rb_we      (outward_at0.rb.we),
    .rb_addr    (outward_at0.rb.addr),
    .rb_wdata   (outward_at0.rb.wdata),
    .rb_ack     (inward[0].rb.ack),
    .rb_rdata   (inward[0].rb.rdata),
    .ev_valid   (inward[0].ev.valid),
    .ev_path    (inward[0].ev.path),
    .ev_anchor  (inward[0].ev.anchor),
    .ev_circuit (inward[0].ev.circuit),
    .ev_seq     (inward[0].ev.seq),
    .po_valid   (inward[0].po.valid),
    .po_last    (inward[0].po.last),
    .po_circuit (inward[0].po.circuit),
    .po_data    (inward[0].po.data),
    .po_ready   (outward_at0.po_ready),
    .fto_in     ({FTO_WIDTH{1'b0}}),
    .fto_out    (),
    .fti_in     ({FTI_WIDTH{1'b0}}),
    .fti_out    (),
    .bist_hold  (hold),
    .bist_start (slice_start[0]),
    .bist_done  (slice_done[0]),
    .bist_fail  (slice_fail[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  cem_slice u_slice1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .pa_valid   (outward[1].pa.valid),
    .pa_first   (outward[1].pa.first),
    .pa_last    (outward[1].pa.last),
    .pa_bad     (outward[1].pa.bad),
    .pa_circuit (outward[1].pa.circuit),
    .pa_data    (outward[1].pa.data),
    .pb_valid   (outward[1].pb.valid),
    .pb_first   (outward[1].pb.first),
    .pb_last    (outward[1].pb.last),
    .pb_bad     (outward[1].pb.bad),
    .pb_circuit (outward[1].pb.circuit),
    .pb_data    (outward[1].pb.data),
    .rb_req     (outward[1].rb.req),
    .rb_we      (outward[1].rb.we),
    .rb_addr    (outward[1].rb.addr),
    .rb_wdata   (outward[1].rb.wdata),
    .rb_ack     (inward[1].rb.ack),
    .rb_rdata   (inward[1].rb.rdata),
    .ev_valid   (inward[1].ev.valid),
    .ev_path    (inward[1].ev.path),
    .ev_anchor  (inward[1].ev.anchor),
    .ev_circuit (inward[1].ev.circuit),
    .ev_seq     (inward[1].ev.seq),
    .po_valid   (inward[1].po.valid),
    .po_last    (inward[1].po.last),
    .po_circuit (inward[1].po.circuit),
    .po_data    (inward[1].po.data),
    .po_ready   (outward[1].po_ready),
    .fto_in     (outward[0]),
    .fto_out    (outward_far0),
    .fti_in     (inward[0]),
    .fti_out    (inward_far0),
    .bist_hold  (hold),
    .bist_start (slice_start[1]),
    .bist_done  (slice_done[1]),
    .bist_fail  (slice_fail[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  cem_slice u_slice2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .pa_valid   (outward[2].pa.valid),
    .pa_first   (outward[2].pa.first),
    .pa_last    (outward[2].pa.last),
    .pa_bad     (outward[2].pa.bad),
    .pa_circuit (outward[2].pa.circuit),
    .pa_data    (outward[2].pa.data),
    .pb_valid   (outward[2].pb.valid),
    .pb_first   (outward[2].pb.first),
    .pb_last    (outward[2].pb.last),
    .pb_bad     (outward[2].pb.bad),
    .pb_circuit (outward[2].pb.circuit),
    .pb_data    (outward[2].pb.data),
    .rb_req     (outward[2].rb.req),
    .rb_we      (outward[2].rb.we),
    .rb_addr    (outward[2].rb.addr),
    .rb_wdata   (outward[2].rb.wdata),
    .rb_ack     (inward[2].rb.ack),
    .rb_rdata   (inward[2].rb.rdata),
    .ev_valid   (inward[2].ev.valid),
    .ev_path    (inward[2].ev.path),
    .ev_anchor  (inward[2].ev.anchor),
    .ev_circuit (inward[2].ev.circuit),
    .ev_seq     (inward[2].ev.seq),
    .po_valid   (inward[2].po.valid),
    .po_last    (inward[2].po.last),
    .po_circuit (inward[2].po.circuit),
    .po_data    (inward[2].po.data),
    .po_ready   (outward[2].po_ready),
    .fto_in     (outward[3]),
    .fto_out    (outward_far3),
    .fti_in     (inward[3]),
    .fti_out    (inward_far3),
    .bist_hold  (hold),
    .bist_start (slice_start[2]),
    .bist_done  (slice_done[2]),
    .bist_fail  (slice_fail[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  cem_slice u_slice3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .pa_valid   (outward_at3.pa.valid),
    .pa_first   (outward_at3.pa.first),
    .pa_last    (outward_at3.pa.last),
    .pa_bad     (outward_at3.pa.bad),
    .pa_circuit (outward_at3.pa.circuit),
    .pa_data    (outward_at3.pa.data),
    .pb_valid   (outward_at3.pb.valid),
    .pb_first   (outward_at3.pb.first),
    .pb_last    (outward_at3.pb.last),
    .pb_bad     (outward_at3.pb.bad),
    .pb_circuit (outward_at3.pb.circuit),
    .pb_data    (outward_at3.pb.data),
    .rb_req     (outward_at3.rb.req),
    .rb_we      (outward_at3.rb.we),
    .rb_addr    (outward_at3.rb.addr),
    .rb_wdata   (outward_at3.rb.wdata),
    .rb_ack     (inward[3].rb.ack),
    .rb_rdata   (inward[3].rb.rdata),
    .ev_valid   (inward[3].ev.valid),
    .ev_path    (inward[3].ev.path),
    .ev_anchor  (inward[3].ev.anchor),
    .ev_circuit (inward[3].ev.circuit),
    .ev_seq     (inward[3].ev.seq),
    .po_valid   (inward[3].po.valid),
    .po_last    (inward[3].po.last),
    .po_circuit (inward[3].po.circuit),
    .po_data    (inward[3].po.data),
    .po_ready   (outward_at3.po_ready),
    .fto_in     ({FTO_WIDTH{1'b0}}),
    .fto_out    (),
    .fti_in     ({FTI_WIDTH{1'b0}}),
    .fti_out    (),
    .bist_hold  (hold),
    .bist_start (slice_start[3]),
    .bist_done  (slice_done[3]),
    .bist_fail  (slice_fail[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // inward bundles as seen at the top
  assign inward_from0 = inward_t'(inward_far0);
  assign inward_from3 = inward_t'(inward_far3);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      inward_t seen;
      case (s)
        0:       seen = inward_from0;
        3:       seen = inward_from3;
        default: seen = inward[s];
      endcase
      ev_valid[s]             = seen.ev.valid;
      ev_path[s]              = seen.ev.path;
      ev_anchor[s]            = seen.ev.anchor;
      ev_circuit[4*s +: 4]    = seen.ev.circuit;
      ev_seq[16*s +: 16]      = seen.ev.seq;
      po_valid[s]             = seen.po.valid;
      po_last[s]              = seen.po.last;
      po_circuit[4*s +: 4]    = seen.po.circuit;
      po_data[32*s +: 32]     = seen.po.data;
      rb_ack[s]               = seen.rb.ack;
      rb_rdata[32*s +: 32]    = seen.rb.rdata;
    end
  end

  // event capture and loop input queue
  cem_event_capture u_events (
    .clk                (clk_core),
    .rst_n              (core_n),
    .hold               (hold),
    .loop_enable        (loop_enable),
    .cycle_count        (cycle_count),
    .dispatch_a_valid   (dispatch_a_valid),
    .dispatch_a_first   (dispatch_a_first),
    .dispatch_a_circuit (dispatch_a_circuit),
    .dispatch_a_seq     (dispatch_a_data[15:0]),
    .dispatch_b_valid   (dispatch_b_valid),
    .dispatch_b_first   (dispatch_b_first),
    .dispatch_b_circuit (dispatch_b_circuit),
    .dispatch_b_seq     (dispatch_b_data[15:0]),
    .dispatch_b_skew    (dispatch_b_skew),
    .ev_valid           (ev_valid),
    .ev_path            (ev_path),
    .ev_anchor          (ev_anchor),
    .ev_circuit         (ev_circuit),
    .ev_seq             (ev_seq),
    .queue_valid        (queue_valid),
    .queue_path         (queue_path),
    .queue_anchor       (queue_anchor),
    .queue_tag          (queue_tag),
    .queue_seq          (queue_seq),
    .queue_stamp        (queue_stamp),
    .queue_take         (queue_take),
    .queue_drop         (queue_drop)
  );

  // clock recovery
  cem_clock_recovery u_loop (
    .clk            (clk_core),
    .rst_n          (core_n),
    .rst_mem_n      (core_mem_n),
    .hold           (hold),
    .loop_enable    (loop_enable),
    .gain_shift     (gain_shift),
    .limit_shift    (limit_shift),
    .phase_shift    (phase_shift),
    .step_shift     (step_shift),
    .e1_period      (e1_period),
    .t1_period      (t1_period),
    .t1_select      (t1_select),
    .queue_valid    (queue_valid),
    .queue_path     (queue_path),
    .queue_anchor   (queue_anchor),
    .queue_tag      (queue_tag),
    .queue_seq      (queue_seq),
    .queue_stamp    (queue_stamp),
    .queue_take     (queue_take),
    .fw_valid       (fw_valid),
    .fw_circuit     (fw_circuit),
    .fw_word        (fw_word),
    .access_start   (loop_start),
    .access_write   (access_write),
    .access_address (access_address[7:0]),
    .access_wdata   (access_wdata),
    .access_done    (loop_done),
    .access_rdata   (loop_rdata),
    .bist_en        (bist_en),
    .bist_men       (bist_men[1]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr[7:0]),
    .bist_pattern   (bist_pattern),
    .sram_dout      (loop_dout)
  );

  // egress
  cem_egress u_egress (
    .clk        (clk_core),
    .rst_n      (core_n),
    .ready      (slices_ready),
    .hold       (hold),
    .po_ready   (po_ready),
    .po_valid   (po_valid),
    .po_last    (po_last),
    .po_circuit (po_circuit),
    .po_data    (po_data),
    .eg_tdata   (eg_tdata),
    .eg_tdest   (eg_tdest),
    .eg_tvalid  (eg_tvalid),
    .eg_tlast   (eg_tlast),
    .eg_tready  (eg_tready)
  );

  // register port
  // In test mode scan controls the resets, and the register side's copy of
  // the core reset is held high, so that the port, timed against clk_core
  // in shift, never reaches a clk_reg flip-flop there.
  assign core_reset_view_n = rst_core_n | test_mode;

  cem_register_port u_register_port (
    .clk_reg           (clk_reg),
    .rst_reg_n         (reg_n),
    .core_reset_port_n (core_reset_view_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk_core          (clk_core),
    .rst_core_n        (core_n),
    .core_ready        (slices_ready),
    .command_start     (command_start),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_wdata     (command_wdata),
    .command_done      (command_done),
    .command_rdata     (command_rdata)
  );

  cem_register_decode u_register_decode (
    .clk             (clk_core),
    .rst_n           (core_n),
    .command_start   (command_start),
    .command_write   (command_write),
    .command_address (command_address),
    .command_wdata   (command_wdata),
    .command_done    (command_done),
    .command_rdata   (command_rdata),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .map_start       (map_start),
    .map_done        (map_done),
    .map_rdata       (map_rdata),
    .loop_start      (loop_start),
    .loop_done       (loop_done),
    .loop_rdata      (loop_rdata),
    .top_write       (top_write),
    .top_rdata       (top_rdata),
    .top_memory_fail (top_memory_fail),
    .rb_req          (rb_req),
    .rb_we           (rb_we),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata)
  );

  cem_top_registers u_registers (
    .clk                  (clk_core),
    .rst_n                (core_n),
    .write                (top_write),
    .address              (access_address[6:0]),
    .wdata                (access_wdata),
    .rdata                (top_rdata),
    .slices_ready         (slices_ready),
    .mbist_running        (mbist_running),
    .mbist_done           (mbist_done),
    .mbist_pass           (mbist_pass),
    .mbist_timeout        (mbist_timeout),
    .mbist_finish         (mbist_finish),
    .path_a_enable        (path_a_enable),
    .path_b_enable        (path_b_enable),
    .loop_enable          (loop_enable),
    .gain_shift           (gain_shift),
    .limit_shift          (limit_shift),
    .phase_shift          (phase_shift),
    .step_shift           (step_shift),
    .e1_period            (e1_period),
    .t1_period            (t1_period),
    .t1_select            (t1_select),
    .cycle_count          (cycle_count),
    .count_a_packet       (count_a_packet),
    .count_b_packet       (count_b_packet),
    .count_a_unmapped     (count_a_unmapped),
    .count_b_unmapped     (count_b_unmapped),
    .count_a_length_error (count_a_length_error),
    .count_b_length_error (count_b_length_error),
    .count_a_displaced    (count_a_displaced),
    .count_b_displaced    (count_b_displaced),
    .count_a_held         (count_a_held),
    .count_b_held         (count_b_held),
    .count_event          (queue_take),
    .count_fw_update      (fw_valid),
    .count_event_drop     (queue_drop)
  );

  // MBIST: memory 0 is the circuit map, memory 1 the loop state
  cem_mbist #(
    .MEMORIES (2),
    .WIDE     (2'b00)
  ) u_mbist (
    .clk          (clk_core),
    .rst_n        (core_n),
    .start        (top_start),
    .done         (top_done),
    .fail         (top_fail),
    .memory_fail  (top_memory_fail),
    .bist_en      (bist_en),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_men     (bist_men),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .rdata        ({32'd0, loop_dout, 32'd0, map_dout})
  );

  cem_mbist_sequencer u_mbist_sequencer (
    .clk         (clk_core),
    .rst_n       (core_n),
    .mbist_start (mbist_start_q),
    .mbist_done  (mbist_done),
    .mbist_pass  (mbist_pass),
    .hold        (hold),
    .top_start   (top_start),
    .top_done    (top_done),
    .top_fail    (top_fail),
    .slice_start (slice_start),
    .slice_done  (slice_done),
    .slice_fail  (slice_fail),
    .running     (mbist_running),
    .timed_out   (mbist_timeout),
    .finish      (mbist_finish)
  );

endmodule
