// Egress playout checker
`timescale 1ns / 1ps
module cem_tb_egress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [31:0]       cycle,
  input  logic [15:0][31:0] epoch_base,
  input  logic [31:0]       play_offset,
  input  logic [31:0]       early_tolerance,
  input  logic [31:0]       late_extra,
  input  logic [31:0]       eg_tdata,
  input  logic [5:0]        eg_tdest,
  input  logic              eg_tvalid,
  input  logic              eg_tlast,
  input  logic              eg_tready
);

  localparam int RECORDS = 16384;
  localparam int TAGS = 64;

  // expected playout, in release order per circuit
  typedef struct packed {
    logic [5:0]  tag;
    logic [1:0]  kind;
    logic [1:0]  path;
    logic        optional;
    logic        timed;
    logic [7:0]  epoch;
    logic [15:0] seq;
    logic [31:0] play;
    logic [15:0] early;
    logic [15:0] late;
    logic [27:0] spare;
  } expect_t;

  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_AIS = 2'd1;
  localparam logic [1:0] KIND_EITHER = 2'd2;

  expect_t records [RECORDS];
  expect_t queue [TAGS][$];
  int      errors = 0;
  int      packets = 0;
  int      words = 0;
  int      ais_packets = 0;
  int      matched = 0;
  int      skipped = 0;
  int      worst_late = -1000000;
  int      worst_early = 1000000;
  int      printed = 0;
  string   test_name = "";
  string   file_name = "";
  logic    trace = 1'b0;

  // first words of the latest packets, for the packets played while one waited
  logic [31:0] history [$];

  // packet being received
  logic [31:0] packet_words [16];
  int          word_count = 0;
  logic [5:0]  packet_tag = '0;
  logic [31:0] packet_start = '0;

  function automatic void report(input string text);
    errors++;
    if (printed < 40) begin
      $display("ERROR egress cycle %0d: %s", cycle, text);
      printed++;
    end
  endfunction

  // load the expected playout
  initial begin
    int count;
    for (int i = 0; i < RECORDS; i++) records[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    trace = $test$plusargs("trace");
    file_name = $sformatf("tests/cases/%s/play.hex", test_name);
    $readmemh(file_name, records);
    count = 0;
    for (int i = 0; i < RECORDS; i++) begin
      if (records[i].play != 0 || records[i].seq != 0 || records[i].tag != 0 || records[i].kind != 0) begin
        queue[records[i].tag].push_back(records[i]);
        count++;
      end
    end
    $display("egress: %0d expected packets from %s", count, file_name);
  end

  // mandatory packets due before a cycle and not played yet
  function automatic int pending(input longint earlier_than = 64'h7FFF_FFFF_FFFF);
    int total = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      for (int i = 0; i < queue[tag].size(); i++) begin
        if (!queue[tag][i].optional &&
            longint'(epoch_base[queue[tag][i].epoch]) + longint'(signed'(queue[tag][i].play)) < earlier_than) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  function automatic void list_pending(input int limit, input longint earlier_than);
    int shown = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      for (int i = 0; i < queue[tag].size(); i++) begin
        if (!queue[tag][i].optional && shown < limit &&
            longint'(epoch_base[queue[tag][i].epoch]) + longint'(signed'(queue[tag][i].play)) < earlier_than) begin
          $display("  missing: circuit %0d seq %0d kind %0d epoch %0d play %0d", tag, queue[tag][i].seq,
                   queue[tag][i].kind, queue[tag][i].epoch, queue[tag][i].play);
          shown++;
        end
      end
    end
  endfunction

  // close the epochs before a new one: what they did not play is reported once
  function automatic void close_epochs(input logic [7:0] new_epoch);
    int missing = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      expect_t kept [$];
      kept = {};
      for (int i = 0; i < queue[tag].size(); i++) begin
        if (queue[tag][i].epoch >= new_epoch || queue[tag][i].optional) kept.push_back(queue[tag][i]);
        else missing++;
      end
      queue[tag] = kept;
    end
    if (missing > 0) report($sformatf("%0d packets of earlier epochs never played", missing));
  endfunction

  // drop optional entries that can no longer play
  function automatic void discard_optional(input logic [7:0] through_epoch);
    for (int tag = 0; tag < TAGS; tag++) begin
      expect_t kept [$];
      kept = {};
      for (int i = 0; i < queue[tag].size(); i++) begin
        if (!queue[tag][i].optional || queue[tag][i].epoch > through_epoch) kept.push_back(queue[tag][i]);
        else skipped++;
      end
      queue[tag] = kept;
    end
  endfunction

  function automatic logic fits(input expect_t head, input logic ais, input logic [15:0] seq, input logic path);
    if (head.kind == KIND_AIS) return ais;
    if (head.kind == KIND_PAYLOAD) return !ais && head.seq == seq && (head.path == 2'd2 || head.path[0] == path);
    return ais || head.seq == seq;
  endfunction

  // compare one received packet with its circuit's queue
  function automatic void check_packet();
    logic        ais;
    logic        consistent;
    logic [15:0] seq;
    logic        path;
    expect_t     head;
    logic        found;
    int          position;
    longint      due;
    longint      lateness;
    longint      limit;
    int          others;

    ais = 1'b1;
    for (int k = 0; k < 16; k++) begin
      if (packet_words[k] != 32'hFFFF_FFFF) ais = 1'b0;
    end
    seq = packet_words[0][15:0];
    path = packet_words[0][27];
    consistent = 1'b1;
    if (!ais) begin
      for (int k = 0; k < 16; k++) begin
        if (packet_words[k] != {4'h5, path, packet_tag, k[4:0], seq}) consistent = 1'b0;
      end
      if (!consistent) begin
        report($sformatf("circuit %0d: payload words do not form one copy (word0 %h word15 %h)", packet_tag,
                         packet_words[0], packet_words[15]));
        return;
      end
    end
    if (ais) ais_packets++;
    if (trace) begin
      $display("trace egress cycle %0d circuit %0d %s seq %0d path %0d", packet_start, packet_tag,
               ais ? "AIS" : "payload", seq, path);
    end

    // skip optional entries, or entries that never came, up to the first that matches
    found = 1'b0;
    position = 0;
    while (position < queue[packet_tag].size() && position < 16 && !found) begin
      head = queue[packet_tag][position];
      if (fits(head, ais, seq, path)) found = 1'b1;
      else if (!head.optional && longint'(epoch_base[head.epoch]) + longint'(signed'(head.play)) > longint'(packet_start))
        break;
      else position++;
    end
    if (!found) begin
      if (queue[packet_tag].size() == 0) begin
        report($sformatf("circuit %0d: unexpected %s seq %0d path %0d", packet_tag, ais ? "AIS" : "payload",
                         seq, path));
      end else begin
        head = queue[packet_tag][0];
        report($sformatf("circuit %0d: expected %s seq %0d path %0d, saw %s seq %0d path %0d", packet_tag,
                         head.kind == KIND_AIS ? "AIS" : "payload", head.seq, head.path,
                         ais ? "AIS" : "payload", seq, path));
      end
      return;
    end
    for (int i = 0; i < position; i++) begin
      head = queue[packet_tag].pop_front();
      if (head.optional) begin
        skipped++;
      end else begin
        report($sformatf("circuit %0d: %s seq %0d path %0d missing before seq %0d", packet_tag,
                         head.kind == KIND_AIS ? "AIS" : "payload", head.seq, head.path, seq));
      end
    end
    head = queue[packet_tag][0];
    void'(queue[packet_tag].pop_front());
    matched++;
    if (head.timed) begin
      due = longint'(epoch_base[head.epoch]) + longint'(play_offset) + longint'(signed'(head.play));
      lateness = longint'(packet_start) - due;
      others = 0;
      for (int i = 0; i < history.size(); i++) begin
        if (longint'(history[i]) > due + 1) others++;
      end
      limit = 100 + 70 * others + longint'(head.late);
      if (trace) $display("trace   due %0d lateness %0d", due, lateness);
      if (lateness > worst_late) worst_late = int'(lateness);
      if (lateness < worst_early) worst_early = int'(lateness);
      if (lateness < longint'(signed'(head.early)) - longint'(signed'(early_tolerance)) ||
          lateness > limit + longint'(late_extra)) begin
        report($sformatf("circuit %0d seq %0d: first word %0d cycles after its due time, allowed %0d to %0d",
                         packet_tag, head.seq, lateness, signed'(head.early) - signed'(early_tolerance),
                         limit + longint'(late_extra)));
      end
    end
  endfunction

  // receive words
  always @(posedge clk) begin
    if (!rst_n) word_count = 0;
    if (rst_n && eg_tvalid && eg_tready) begin
      if (word_count == 0) begin
        packet_tag = eg_tdest;
        packet_start = cycle;
      end else if (eg_tdest != packet_tag) begin
        report($sformatf("circuit tag changes within a packet (%0d to %0d)", packet_tag, eg_tdest));
      end
      if (word_count < 16) packet_words[word_count] = eg_tdata;
      word_count++;
      words++;
      if (eg_tlast != (word_count == 16)) begin
        report($sformatf("circuit %0d: tlast %0d on word %0d", packet_tag, eg_tlast, word_count));
      end
      if (eg_tlast || word_count == 16) begin
        if (word_count == 16) check_packet();
        history.push_back(packet_start);
        if (history.size() > 64) history.delete(0);
        packets++;
        word_count = 0;
      end
    end
  end

endmodule
