// Merger directed cases testbench
`timescale 1ns / 1ps

module merger_cases_tb;
  import cem_pkg::*;

  localparam real PERIOD = 8.0;

  // the slice as the top builds it, and one at the largest accepted size
  localparam int NARROW_CIRCUITS = 11;
  localparam int WIDE_CIRCUITS = 16;

  // register offsets
  localparam logic [5:0] CIRCUIT_CONFIG = 6'h00;
  localparam logic [5:0] CIRCUIT_TIMING = 6'h10;
  localparam logic [5:0] TWINS = 6'h20;
  localparam logic [5:0] LATE = 6'h21;
  localparam logic [5:0] OVERFLOWS = 6'h22;
  localparam logic [5:0] LOST = 6'h23;
  localparam logic [5:0] RESTARTS = 6'h24;
  localparam logic [5:0] PLAYED = 6'h25;
  localparam logic [5:0] BAD_COPIES = 6'h26;
  localparam logic [5:0] OUT_OF_RANGE = 6'h27;
  localparam logic [5:0] RESTART_DROPS = 6'h28;
  localparam logic [5:0] TIME = 6'h2A;
  localparam logic [5:0] CIRCUIT_SELECT = 6'h2B;
  localparam logic [5:0] CIRCUIT_STATE = 6'h2C;

  // a read or write is answered two cycles after its request, and the next
  // request follows the answer
  localparam int ACCESS_CYCLES = 3;

  // The slice declares a number lost within the release scan's bound after
  // its due time has been reached: the least B with B >= CIRCUITS +
  // 4 ceil(B / 21) + 2 ceil((B + 7) / 17), by the Interface's derivation
  // (19 cycles at 11 circuits, 30 at 16).
  function automatic int loss_bound(input int circuits);
    int bound;
    bound = circuits;
    while (bound < circuits + 4 * ((bound + 20) / 21) + 2 * ((bound + 7 + 16) / 17)) begin
      bound++;
    end
    return bound;
  endfunction

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(PERIOD / 2.0) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // run settings
  string test_name;
  logic  wide = 1'b0;
  int    errors = 0;
  int    run_end = 0;

  // lanes at the slice ports
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic        bad;
    logic [3:0]  circuit;
    logic [31:0] data;
  } lane_t;

  lane_t       lane_a = '0;
  lane_t       lane_b = '0;
  lane_t       plan_a [int];
  lane_t       plan_b [int];

  // register bus
  logic        rb_req = 1'b0;
  logic        rb_we = 1'b0;
  logic [5:0]  rb_addr = 6'd0;
  logic [31:0] rb_wdata = 32'd0;
  logic        rb_ack;
  logic [31:0] rb_rdata;

  // events and playout of the slice under test
  logic        ev_valid;
  logic        ev_path;
  logic        ev_anchor;
  logic [3:0]  ev_circuit;
  logic [15:0] ev_seq;
  logic        po_valid;
  logic        po_last;
  logic [3:0]  po_circuit;
  logic [31:0] po_data;
  logic [3:0]  grants;

  // both slices' own outputs
  logic        narrow_rb_ack;
  logic [31:0] narrow_rb_rdata;
  logic        narrow_ev_valid;
  logic        narrow_ev_path;
  logic        narrow_ev_anchor;
  logic [3:0]  narrow_ev_circuit;
  logic [15:0] narrow_ev_seq;
  logic        narrow_po_valid;
  logic        narrow_po_last;
  logic [3:0]  narrow_po_circuit;
  logic [31:0] narrow_po_data;
  logic        wide_rb_ack;
  logic [31:0] wide_rb_rdata;
  logic        wide_ev_valid;
  logic        wide_ev_path;
  logic        wide_ev_anchor;
  logic [3:0]  wide_ev_circuit;
  logic [15:0] wide_ev_seq;
  logic        wide_po_valid;
  logic        wide_po_last;
  logic [3:0]  wide_po_circuit;
  logic [31:0] wide_po_data;
  logic        egress_ready = 1'b0;
  logic [31:0] eg_tdata;
  logic [5:0]  eg_tdest;
  logic        eg_tvalid;
  logic        eg_tlast;

  // The slice that a run does not use stays in reset, its clock stopped.
  logic        narrow_clk;
  logic        wide_clk;
  logic        narrow_rst_n;
  logic        wide_rst_n;

  assign narrow_clk   = clk && !wide;
  assign wide_clk     = clk && wide;
  assign narrow_rst_n = rst_n && !wide;
  assign wide_rst_n   = rst_n && wide;

  cem_slice u_narrow (
    .clk_core   (narrow_clk),
    .rst_core_n (narrow_rst_n),
    .pa_valid   (lane_a.valid && !wide),
    .pa_first   (lane_a.first),
    .pa_last    (lane_a.last),
    .pa_bad     (lane_a.bad),
    .pa_circuit (lane_a.circuit),
    .pa_data    (lane_a.data),
    .pb_valid   (lane_b.valid && !wide),
    .pb_first   (lane_b.first),
    .pb_last    (lane_b.last),
    .pb_bad     (lane_b.bad),
    .pb_circuit (lane_b.circuit),
    .pb_data    (lane_b.data),
    .rb_req     (rb_req && !wide),
    .rb_we      (rb_we),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_ack     (narrow_rb_ack),
    .rb_rdata   (narrow_rb_rdata),
    .ev_valid   (narrow_ev_valid),
    .ev_path    (narrow_ev_path),
    .ev_anchor  (narrow_ev_anchor),
    .ev_circuit (narrow_ev_circuit),
    .ev_seq     (narrow_ev_seq),
    .po_valid   (narrow_po_valid),
    .po_last    (narrow_po_last),
    .po_circuit (narrow_po_circuit),
    .po_data    (narrow_po_data),
    .po_ready   (grants[0] && !wide),
    .fto_in     ('0),
    .fto_out    (),
    .fti_in     ('0),
    .fti_out    (),
    .bist_hold  (1'b0),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  cem_slice #(
    .CIRCUITS (WIDE_CIRCUITS)
  ) u_wide (
    .clk_core   (wide_clk),
    .rst_core_n (wide_rst_n),
    .pa_valid   (lane_a.valid && wide),
    .pa_first   (lane_a.first),
    .pa_last    (lane_a.last),
    .pa_bad     (lane_a.bad),
    .pa_circuit (lane_a.circuit),
    .pa_data    (lane_a.data),
    .pb_valid   (lane_b.valid && wide),
    .pb_first   (lane_b.first),
    .pb_last    (lane_b.last),
    .pb_bad     (lane_b.bad),
    .pb_circuit (lane_b.circuit),
    .pb_data    (lane_b.data),
    .rb_req     (rb_req && wide),
    .rb_we      (rb_we),
    .rb_addr    (rb_addr),
    .rb_wdata   (rb_wdata),
    .rb_ack     (wide_rb_ack),
    .rb_rdata   (wide_rb_rdata),
    .ev_valid   (wide_ev_valid),
    .ev_path    (wide_ev_path),
    .ev_anchor  (wide_ev_anchor),
    .ev_circuit (wide_ev_circuit),
    .ev_seq     (wide_ev_seq),
    .po_valid   (wide_po_valid),
    .po_last    (wide_po_last),
    .po_circuit (wide_po_circuit),
    .po_data    (wide_po_data),
    .po_ready   (grants[0] && wide),
    .fto_in     ('0),
    .fto_out    (),
    .fti_in     ('0),
    .fti_out    (),
    .bist_hold  (1'b0),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  // pick the slice under test
  assign rb_ack     = wide ? wide_rb_ack : narrow_rb_ack;
  assign rb_rdata   = wide ? wide_rb_rdata : narrow_rb_rdata;
  assign ev_valid   = wide ? wide_ev_valid : narrow_ev_valid;
  assign ev_path    = wide ? wide_ev_path : narrow_ev_path;
  assign ev_anchor  = wide ? wide_ev_anchor : narrow_ev_anchor;
  assign ev_circuit = wide ? wide_ev_circuit : narrow_ev_circuit;
  assign ev_seq     = wide ? wide_ev_seq : narrow_ev_seq;
  assign po_valid   = wide ? wide_po_valid : narrow_po_valid;
  assign po_last    = wide ? wide_po_last : narrow_po_last;
  assign po_circuit = wide ? wide_po_circuit : narrow_po_circuit;
  assign po_data    = wide ? wide_po_data : narrow_po_data;

  // The egress grants the slice under test as slice 0, the other three
  // slices being idle.
  cem_egress u_egress (
    .clk        (clk),
    .rst_n      (rst_n),
    .ready      (egress_ready),
    .hold       (1'b0),
    .po_ready   (grants),
    .po_valid   ({3'd0, po_valid}),
    .po_last    ({3'd0, po_last}),
    .po_circuit ({12'd0, po_circuit}),
    .po_data    ({96'd0, po_data}),
    .eg_tdata   (eg_tdata),
    .eg_tdest   (eg_tdest),
    .eg_tvalid  (eg_tvalid),
    .eg_tlast   (eg_tlast),
    .eg_tready  (1'b1)
  );

  function automatic void report(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void verdict(input string name, input longint expected, input longint seen,
                                  input logic hex = 1'b0);
    string values;
    values = hex ? $sformatf("expected %04h, seen %04h", expected, seen)
                 : $sformatf("expected %0d, seen %0d", expected, seen);
    if (expected == seen) begin
      $display("check %s: %s: pass", name, values);
    end else begin
      report($sformatf("check %s: %s: FAIL", name, values));
    end
  endfunction

  // Each payload word names its circuit, number and index, so that a played
  // packet shows whose words it carries.
  function automatic logic [31:0] payload_word(input int circuit, input int seq, input int index);
    return {4'h5, 4'(circuit), 16'(seq), 4'h0, 4'(index)};
  endfunction

  // drive the planned words
  always @(posedge clk) begin
    lane_a <= plan_a.exists(cycle + 1) ? plan_a[cycle + 1] : '0;
    lane_b <= plan_b.exists(cycle + 1) ? plan_b[cycle + 1] : '0;
  end

  // Place one word of a path. Words of a path never share a cycle.
  function automatic void place_word(input int path, input int at, input lane_t word);
    if (path == 0) begin
      if (plan_a.exists(at)) report($sformatf("plan: two words on path A in cycle %0d", at));
      plan_a[at] = word;
    end else begin
      if (plan_b.exists(at)) report($sformatf("plan: two words on path B in cycle %0d", at));
      plan_b[at] = word;
    end
  endfunction

  function automatic logic path_busy(input int path, input int at);
    return (path == 0) ? plan_a.exists(at) : plan_b.exists(at);
  endfunction

  // Place a copy: its control word in cycle at, then words payload words.
  // None makes a control word alone, with last and bad. A gap of gap_length
  // cycles follows payload word gap_after - 1. Returns the last word's cycle.
  function automatic int place_copy(input int path, input int at, input int circuit, input int seq,
                                    input int words, input int gap_after = 0, input int gap_length = 0);
    lane_t word;
    int    when;
    string kind;

    // keep a free cycle before every control word
    if (path_busy(path, at - 1)) report($sformatf("plan: no free cycle before the control word in cycle %0d", at));
    word = '0;
    word.valid   = 1'b1;
    word.first   = 1'b1;
    word.circuit = 4'(circuit);
    word.data    = {16'd0, 16'(seq)};
    word.last    = (words == 0);
    word.bad     = (words != 16);
    place_word(path, at, word);
    when = at;
    for (int i = 0; i < words; i++) begin
      when++;
      if (i == gap_after && gap_length > 0) when += gap_length;
      word = '0;
      word.valid   = 1'b1;
      word.circuit = 4'(circuit);
      word.data    = payload_word(circuit, seq, i);
      word.last    = (i == words - 1);
      word.bad     = (i == words - 1) && (words != 16);
      place_word(path, when, word);
    end
    kind = "short";
    if (words == 16) kind = "good";
    if (words == 0) kind = "control word alone as a";
    $display("plan: %s copy of number %04h for circuit %0d on path %s, control word in cycle %0d, last word in %0d",
             kind, 16'(seq), circuit, (path == 0) ? "A" : "B", at, when);
    return when;
  endfunction

  // One register access. Tasks act 1 ns after a clock edge, where cycle
  // names the cycle that has just begun. It returns in its answer's cycle.
  task automatic access(input logic write, input logic [5:0] offset, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int requested);
    int waited;
    @(posedge clk);
    #1;
    rb_req    = 1'b1;
    rb_we     = write;
    rb_addr   = offset;
    rb_wdata  = wdata;
    requested = cycle;
    @(posedge clk);
    #1;
    rb_req   = 1'b0;
    rb_we    = 1'b0;
    rb_wdata = 32'd0;
    waited   = 1;
    while (!rb_ack && waited < 8) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (!rb_ack) begin
      report($sformatf("no answer to the register request of cycle %0d", requested));
    end else if (cycle != requested + ACCESS_CYCLES - 1) begin
      report($sformatf("register request of cycle %0d answered in cycle %0d", requested, cycle));
    end
    rdata = rb_rdata;
  endtask

  task automatic write_register(input logic [5:0] offset, input logic [31:0] value);
    logic [31:0] rdata;
    int          requested;
    access(1'b1, offset, value, rdata, requested);
  endtask

  task automatic read_register(input logic [5:0] offset, output logic [31:0] value);
    int requested;
    access(1'b0, offset, 32'd0, value, requested);
  endtask

  task automatic check_counter(input string name, input logic [5:0] offset, input int expected);
    logic [31:0] value;
    read_register(offset, value);
    verdict(name, expected, value);
  endtask

  task automatic configure(input int circuit, input int target, input int period, input int allowance);
    write_register(CIRCUIT_TIMING + 6'(circuit), {16'(allowance), 16'(period)});
    write_register(CIRCUIT_CONFIG + 6'(circuit), {1'b1, 13'd0, 18'(target)});
  endtask

  // TIME of bench cycle k is k + time_offset. A read requested in cycle R is
  // made in cycle R + 1, where a write takes effect.
  int time_offset = 0;

  task automatic read_time();
    logic [31:0] value;
    int          requested;
    access(1'b0, TIME, 32'd0, value, requested);
    time_offset = int'(value) - (requested + 1);
    $display("plan: TIME %0d in cycle %0d, offset %0d", value, requested + 1, time_offset);
  endtask

  // events
  int          event_at [$];
  logic        event_path [$];
  logic        event_anchor [$];
  logic [3:0]  event_circuit [$];
  logic [15:0] event_seq [$];

  always @(posedge clk) begin
    if (rst_n && ev_valid) begin
      event_at.push_back(cycle);
      event_path.push_back(ev_path);
      event_anchor.push_back(ev_anchor);
      event_circuit.push_back(ev_circuit);
      event_seq.push_back(ev_seq);
      $display("event: cycle %0d circuit %0d number %04h path %s anchor %0d", cycle, ev_circuit, ev_seq,
               ev_path ? "B" : "A", ev_anchor);
    end
  end

  // playout packets
  int           packet_at [$];
  logic [3:0]   packet_circuit [$];
  logic [511:0] packet_words [$];
  int           word_count = 0;
  int           word_first = 0;
  logic [3:0]   word_circuit = 4'd0;
  logic [511:0] words_seen = '0;

  // the egress's grant period while nothing is due
  int grant_at [$];

  always @(posedge clk) begin
    if (rst_n && grants[0] && grant_at.size() < 2) grant_at.push_back(cycle);
  end

  // A fingerprint of every event and playout word, to show that register
  // polling leaves the traffic as it is.
  logic [31:0]  trace = 32'd0;

  function automatic logic [31:0] mixed(input logic [31:0] state, input logic [63:0] value);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 64; i++) begin
      next = {next[30:0], 1'b0} ^ ((next[31] ^ value[i]) ? 32'h04C11DB7 : 32'd0);
    end
    return next;
  endfunction

  always @(posedge clk) begin
    if (rst_n && ev_valid) begin
      trace <= mixed(trace, {cycle, 7'd0, ev_path, ev_anchor, 3'd0, ev_circuit, ev_seq});
    end else if (rst_n && po_valid) begin
      trace <= mixed(trace, {cycle[27:0], po_circuit, po_data});
    end
  end

  always @(posedge clk) begin
    if (rst_n && po_valid) begin
      if (word_count == 0) begin
        word_first   = cycle;
        word_circuit = po_circuit;
      end else if (po_circuit != word_circuit) begin
        report($sformatf("playout: circuit %0d within a packet of circuit %0d", po_circuit, word_circuit));
      end
      words_seen[32 * word_count +: 32] = po_data;
      word_count++;
      if (po_last || word_count == 16) begin
        if (!po_last || word_count != 16) report($sformatf("playout: last word after %0d words", word_count));
        packet_at.push_back(word_first);
        packet_circuit.push_back(word_circuit);
        packet_words.push_back(words_seen);
        $display("playout: cycle %0d circuit %0d %s", word_first, word_circuit,
                 describe(word_circuit, words_seen));
        word_count = 0;
      end
    end
  end

  // what a played packet carries: -1 for AIS, else the number of its words,
  // or -2 when its words are of no single copy
  function automatic int carried(input logic [3:0] circuit, input logic [511:0] words);
    int seq;
    if (words == {512{1'b1}}) return -1;
    seq = int'(words[23:8]);
    for (int i = 0; i < 16; i++) begin
      if (words[32 * i +: 32] != payload_word(circuit, seq, i)) return -2;
    end
    return seq;
  endfunction

  function automatic string describe(input logic [3:0] circuit, input logic [511:0] words);
    int seq;
    seq = carried(circuit, words);
    if (seq == -1) return "AIS";
    if (seq == -2) return $sformatf("words of no single copy, first %08h", words[31:0]);
    return $sformatf("payload of number %04h", seq);
  endfunction

  function automatic string expected_text(input int seq);
    if (seq == -1) return "AIS";
    return $sformatf("payload of number %04h", seq);
  endfunction

  // Compare one circuit's played packets with what it must play, in order.
  function automatic void check_playout(input int circuit, input int wanted [$]);
    int seen [$];
    int expected [$];
    int errors_before;
    errors_before = errors;
    foreach (wanted[i]) expected.push_back((wanted[i] < 0) ? wanted[i] : (wanted[i] & 32'hFFFF));
    for (int i = 0; i < packet_at.size(); i++) begin
      if (int'(packet_circuit[i]) == circuit) seen.push_back(carried(packet_circuit[i], packet_words[i]));
    end
    for (int i = 0; i < expected.size() || i < seen.size(); i++) begin
      if (i >= seen.size()) begin
        report($sformatf("check playout of circuit %0d, packet %0d: expected %s, nothing played: FAIL", circuit, i,
                         expected_text(expected[i])));
      end else if (i >= expected.size()) begin
        report($sformatf("check playout of circuit %0d, packet %0d: expected nothing, played %s: FAIL", circuit, i,
                         seen[i] == -2 ? "words of no single copy" : expected_text(seen[i])));
      end else if (seen[i] != expected[i]) begin
        report($sformatf("check playout of circuit %0d, packet %0d: expected %s, played %s: FAIL", circuit, i,
                         expected_text(expected[i]), seen[i] == -2 ? "words of no single copy" : expected_text(seen[i])));
      end
    end
    if (errors == errors_before) begin
      $display("check playout of circuit %0d: %0d packets played in order: pass", circuit, seen.size());
    end
  endfunction

  // Check the events of one circuit: exactly those listed, in order, each
  // two cycles after its control word. Events of number optional may come
  // as well, and are counted.
  function automatic int check_events(input int circuit, input int seqs [$], input int paths [$],
                                      input int anchors [$], input int words_at [$], input int optional = -1);
    int found;
    int extra;
    int errors_before;
    errors_before = errors;
    found = 0;
    extra = 0;
    for (int i = 0; i < event_at.size(); i++) begin
      if (int'(event_circuit[i]) != circuit) continue;
      if (optional >= 0 && int'(event_seq[i]) == optional) begin
        $display("check events of circuit %0d: control word of number %04h in cycle %0d kept, which the bound allows", circuit,
                 event_seq[i], event_at[i] - 2);
        extra++;
        continue;
      end
      if (found >= seqs.size()) begin
        report($sformatf("check events of circuit %0d: unexpected event of number %04h in cycle %0d, anchor %0d: FAIL",
                         circuit, event_seq[i], event_at[i], event_anchor[i]));
      end else if (int'(event_seq[i]) != (seqs[found] & 32'hFFFF) || int'(event_path[i]) != paths[found] ||
                   int'(event_anchor[i]) != anchors[found] || event_at[i] != words_at[found] + 2) begin
        report($sformatf("check events of circuit %0d: event %0d is number %04h path %0d anchor %0d in cycle %0d, expected %04h path %0d anchor %0d in cycle %0d: FAIL",
                         circuit, found, event_seq[i], event_path[i], event_anchor[i], event_at[i], seqs[found],
                         paths[found], anchors[found], words_at[found] + 2));
      end
      found++;
    end
    if (found < seqs.size()) begin
      report($sformatf("check events of circuit %0d: %0d events, expected %0d: FAIL", circuit, found, seqs.size()));
    end else if (errors == errors_before) begin
      $display("check events of circuit %0d: %0d events as expected: pass", circuit, found);
    end
    return extra;
  endfunction

  // Read the selected circuit's state and check its fields.
  task automatic check_state(input string name, input int started, input int release_point, input int ring,
                             input int entries);
    logic [31:0] value;
    read_register(CIRCUIT_STATE, value);
    verdict({name, ", started"}, started, value[16]);
    verdict({name, ", release point"}, release_point & 32'hFFFF, value[15:0], 1'b1);
    verdict({name, ", descriptors in the ring"}, ring, value[23:20]);
    verdict({name, ", window entries"}, entries, value[27:24]);
  endtask

  task automatic wait_until(input int at);
    while (cycle < at) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Case settings. T, P and W of the cases, and the number that starts them.
  localparam int TARGET = 2000;
  localparam int PERIOD_CYCLES = 3000;
  localparam int ALLOWANCE = 0;
  localparam int SCAN_TARGET = 1500;

  // A start at n0 on path B, its good copy followed after one free cycle by
  // the copy of n0 + 16, whose compare meets n0's release.
  task automatic start_busy();
    int circuit;
    int n0;
    int start;
    int ending;
    int due;
    int expected [$];
    int seqs [$];
    int paths [$];
    int anchors [$];
    int words_at [$];

    if (!$value$plusargs("circuit=%d", circuit)) circuit = 5;
    if (!$value$plusargs("n0=%h", n0)) n0 = 16'h0100;
    configure(circuit, TARGET, PERIOD_CYCLES, ALLOWANCE);
    write_register(CIRCUIT_SELECT, 32'(circuit));
    read_time();

    start  = cycle + 20;
    ending = place_copy(1, start, circuit, n0, 16);
    void'(place_copy(1, ending + 2, circuit, n0 + 16, 16));
    due    = start + 1 + TARGET;
    $display("plan: number %04h released in cycle %0d, number %04h compared in cycle %0d, %04h due in cycle %0d",
             16'(n0), ending + 3, 16'(n0 + 16), ending + 3, 16'(n0), due);
    run_end = due + 500;
    wait_until(run_end);

    $display("result: counters and state after the run");
    check_counter("OVERFLOWS", OVERFLOWS, 1);
    check_counter("RESTARTS", RESTARTS, 0);
    check_counter("RESTART_DROPS", RESTART_DROPS, 0);
    check_counter("LATE", LATE, 0);
    check_counter("TWINS", TWINS, 0);
    check_counter("OUT_OF_RANGE", OUT_OF_RANGE, 0);
    check_counter("LOST", LOST, 0);
    check_counter("PLAYED", PLAYED, 1);
    check_counter("BAD_COPIES", BAD_COPIES, 0);
    check_state("state", 1, n0 + 1, 0, 0);
    seqs.push_back(n0);
    paths.push_back(1);
    anchors.push_back(1);
    words_at.push_back(start);
    void'(check_events(circuit, seqs, paths, anchors, words_at));
    expected.push_back(n0);
    check_playout(circuit, expected);
  endtask

  // A start on path B whose copy pauses, a good copy of n0 + k held on path A,
  // then a copy of n0 + k + 8 on path A whose slot holds that held copy.
  task automatic restart_busy();
    int circuit;
    int n0;
    int k;
    int start;
    int held;
    int ahead;
    int due;
    int expected [$];
    int seqs [$];
    int paths [$];
    int anchors [$];
    int words_at [$];

    if (!$value$plusargs("circuit=%d", circuit)) circuit = 2;
    if (!$value$plusargs("n0=%h", n0)) n0 = 16'h1230;
    if (!$value$plusargs("k=%d", k)) k = 1;
    configure(circuit, TARGET, PERIOD_CYCLES, ALLOWANCE);
    write_register(CIRCUIT_SELECT, 32'(circuit));
    read_time();

    start = cycle + 20;
    void'(place_copy(1, start, circuit, n0, 16, 8, 600));
    held  = start + 20;
    void'(place_copy(0, held, circuit, n0 + k, 16));
    ahead = held + 40;
    void'(place_copy(0, ahead, circuit, n0 + k + 8, 16));
    due   = start + 1 + TARGET;
    $display("plan: k = %0d, number %04h due in cycle %0d, %04h due %0d periods later", k, 16'(n0), due,
             16'(n0 + k), k);

    // the window holds both copies after the refused restart
    wait_until(ahead + 40);
    $display("result: state after the copy of number %04h", 16'(n0 + k + 8));
    check_counter("OVERFLOWS", OVERFLOWS, 1);
    check_state("state", 1, n0, 0, 2);

    run_end = due + k * PERIOD_CYCLES + 500;
    wait_until(run_end);
    $display("result: counters after the run");
    check_counter("OVERFLOWS", OVERFLOWS, 1);
    check_counter("RESTARTS", RESTARTS, 0);
    check_counter("RESTART_DROPS", RESTART_DROPS, 0);
    check_counter("OUT_OF_RANGE", OUT_OF_RANGE, 0);
    check_counter("LATE", LATE, 0);
    check_counter("TWINS", TWINS, 0);
    check_counter("LOST", LOST, k - 1);
    check_counter("PLAYED", PLAYED, k + 1);
    check_counter("BAD_COPIES", BAD_COPIES, 0);
    seqs.push_back(n0);
    paths.push_back(1);
    anchors.push_back(1);
    words_at.push_back(start);
    seqs.push_back(n0 + k);
    paths.push_back(0);
    anchors.push_back(0);
    words_at.push_back(held);
    void'(check_events(circuit, seqs, paths, anchors, words_at));
    expected.push_back(n0);
    for (int i = 1; i < k; i++) expected.push_back(-1);
    expected.push_back(n0 + k);
    check_playout(circuit, expected);
  endtask

  // Every circuit of the wide slice, started one after another on alternating
  // paths. Number 1 is lost on both paths, numbers 2 and 3 come on the other
  // path for three circuits in four, and a control word of number 1 alone is
  // compared a fixed time after number 1's due time.
  task automatic release_scan();
    string starts;
    int    offset;
    int    watch;
    int    phase;
    int    shift;
    int    spacing;
    int    bound;
    int    first;
    int    start [WIDE_CIRCUITS];
    int    path [WIDE_CIRCUITS];
    int    late_at [WIDE_CIRCUITS];
    int    held_at [WIDE_CIRCUITS][2];
    int    late_words;
    int    kept_words;
    int    bad_count;
    int    lost_count;
    int    next_free [2];
    int    expected [$];
    int    seqs [$];
    int    paths [$];
    int    anchors [$];
    int    words_at [$];
    logic [31:0] value;
    logic [15:0] seen_point;
    int    requested;

    bound = loss_bound(WIDE_CIRCUITS);
    $display("FIGURE circuits %0d", WIDE_CIRCUITS);
    $display("FIGURE loss_bound %0d", bound);
    if (!$value$plusargs("starts=%s", starts)) starts = "alone";
    if (!$value$plusargs("offset=%d", offset)) offset = WIDE_CIRCUITS + 4;
    if ($test$plusargs("sharp")) offset = bound + 1;
    late_words = $test$plusargs("without_late") ? 0 : WIDE_CIRCUITS;
    if (!$value$plusargs("watch=%d", watch)) watch = -1;
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    if (!$value$plusargs("shift=%d", shift)) shift = 0;
    if (starts != "alone" && starts != "full") report($sformatf("unknown +starts=%s", starts));

    // Control words alone, two cycles apart, or good copies as close as
    // they fit on alternating paths.
    spacing = (starts == "full") ? 9 : 2;
    if (late_words == 0) begin
      $display("plan: starts %s, %0d cycles apart from %0d cycles later, no control word of number 1", starts,
               spacing, shift);
    end else begin
      $display("plan: starts %s, %0d cycles apart from %0d cycles later, control word of number 1 compared %0d cycles after its due time",
               starts, spacing, shift, offset);
    end
    if (late_words > 0 && offset <= bound) begin
      $display("plan: compared within the bound, so each control word of number 1 may be kept or found late");
    end
    $display("FIGURE target %0d", SCAN_TARGET);
    $display("FIGURE period %0d", PERIOD_CYCLES);
    $display("FIGURE read_cycles %0d", ACCESS_CYCLES);

    for (int c = 0; c < WIDE_CIRCUITS; c++) configure(c, SCAN_TARGET, PERIOD_CYCLES, ALLOWANCE);
    // Select a circuit in every run, so that runs with and without polling
    // carry the same traffic in the same cycles.
    write_register(CIRCUIT_SELECT, 32'((watch >= 0) ? watch : 0));
    read_time();

    // start every circuit with number 0
    first = cycle + 30 + shift;
    for (int c = 0; c < WIDE_CIRCUITS; c++) begin
      int ending;
      start[c] = first + spacing * c;
      path[c]  = c % 2;
      ending   = place_copy(path[c], start[c], c, 0, (starts == "full") ? 16 : 0);
      for (int m = 0; m < 4; m++) begin
        string fate;
        if (m == 0 && starts == "full") begin
          fate = $sformatf("released at its end in cycle %0d", ending + 3);
        end else if (m < 2 || c % 4 == 3) begin
          fate = "lost";
        end else begin
          fate = "held";
        end
        $display("plan: circuit %0d number %0d due in cycle %0d, %s", c, m,
                 start[c] + 1 + SCAN_TARGET + m * PERIOD_CYCLES, fate);
      end
    end

    // Numbers 2 and 3 on the other path, half a period after number 0's due
    // time. Path B's control words keep off path A's cycles.
    next_free[0] = first + SCAN_TARGET + PERIOD_CYCLES / 2;
    next_free[1] = next_free[0] + 9;
    for (int c = 0; c < WIDE_CIRCUITS; c++) begin
      if (c % 4 == 3) continue;
      for (int m = 2; m < 4; m++) begin
        int other;
        other = 1 - path[c];
        held_at[c][m - 2] = next_free[other];
        next_free[other] = place_copy(other, next_free[other], c, m, 16) + 2;
      end
    end

    // number 1 alone, compared offset cycles after its due time
    for (int c = 0; c < WIDE_CIRCUITS; c++) begin
      late_at[c] = start[c] + SCAN_TARGET + PERIOD_CYCLES + offset;
      if (late_words > 0) void'(place_copy(path[c], late_at[c], c, 1, 0));
    end

    // until number 3 of the last circuit has played
    run_end = start[WIDE_CIRCUITS - 1] + SCAN_TARGET + 3 * PERIOD_CYCLES + 2000;

    // Poll the watched circuit's state, one read after another, from the
    // cycle of the given phase on.
    if (watch >= 0) begin
      $display("watch: circuit %0d, one read every %0d cycles, phase %0d", watch, ACCESS_CYCLES, phase);
      while ((cycle + 1) % ACCESS_CYCLES != phase) begin
        @(posedge clk);
        #1;
      end
      seen_point = 16'hFFFF;
      while (cycle < run_end) begin
        access(1'b0, CIRCUIT_STATE, 32'd0, value, requested);
        if (value[16] && value[15:0] != seen_point) begin
          $display("watch: read of cycle %0d shows release point %0d, %0d in the ring, %0d window entries",
                   requested, value[15:0], value[23:20], value[27:24]);
          seen_point = value[15:0];
        end
      end
    end
    wait_until(run_end);

    // Events: the start, and numbers 2 and 3 where they came. None for the
    // control words of number 1 compared after the bound.
    kept_words = 0;
    for (int c = 0; c < WIDE_CIRCUITS; c++) begin
      seqs = {};
      paths = {};
      anchors = {};
      words_at = {};
      seqs.push_back(0);
      paths.push_back(path[c]);
      anchors.push_back(1);
      words_at.push_back(start[c]);
      if (c % 4 != 3) begin
        for (int m = 2; m < 4; m++) begin
          seqs.push_back(m);
          paths.push_back(1 - path[c]);
          anchors.push_back(0);
          words_at.push_back(held_at[c][m - 2]);
        end
      end
      kept_words += check_events(c, seqs, paths, anchors, words_at, (late_words > 0 && offset <= bound) ? 1 : -1);
    end

    // Counters. Every control word alone counts in BAD_COPIES, and each of
    // number 1 in LATE unless it was kept.
    bad_count  = late_words + ((starts == "full") ? 0 : WIDE_CIRCUITS);
    lost_count = 0;
    for (int c = 0; c < WIDE_CIRCUITS; c++) begin
      lost_count += ((starts == "full") ? 0 : 1) + 1 + ((c % 4 == 3) ? 2 : 0);
    end
    $display("result: counters after the run");
    check_counter("LATE", LATE, late_words - kept_words);
    check_counter("TWINS", TWINS, 0);
    check_counter("OVERFLOWS", OVERFLOWS, 0);
    check_counter("RESTARTS", RESTARTS, 0);
    check_counter("OUT_OF_RANGE", OUT_OF_RANGE, 0);
    check_counter("RESTART_DROPS", RESTART_DROPS, 0);
    check_counter("LOST", LOST, lost_count);
    check_counter("PLAYED", PLAYED, 4 * WIDE_CIRCUITS);
    check_counter("BAD_COPIES", BAD_COPIES, bad_count);

    // playout in order, AIS for every lost number
    for (int c = 0; c < WIDE_CIRCUITS; c++) begin
      expected = {};
      expected.push_back((starts == "full") ? 0 : -1);
      expected.push_back(-1);
      expected.push_back((c % 4 == 3) ? -1 : 2);
      expected.push_back((c % 4 == 3) ? -1 : 3);
      check_playout(c, expected);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "start_busy";
    wide = (test_name == "release_scan");
    $display("run: %s on the slice with %0d circuits", test_name, wide ? WIDE_CIRCUITS : NARROW_CIRCUITS);

    // reset, then let the slice leave it
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #1;
    egress_ready = 1'b1;

    case (test_name)
      "start_busy":   start_busy();
      "restart_busy": restart_busy();
      "release_scan": release_scan();
      default:        report($sformatf("unknown test %s", test_name));
    endcase

    if (grant_at.size() == 2) begin
      $display("FIGURE grant_period %0d", grant_at[1] - grant_at[0]);
    end else begin
      report("fewer than two playout grants");
    end
    $display("FIGURE trace %08h", trace);
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(PERIOD * 100000);
    report("time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
