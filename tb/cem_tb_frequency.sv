// Frequency-word update checker
`timescale 1ns / 1ps
module cem_tb_frequency (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [31:0]       cycle,
  input  logic [15:0][31:0] epoch_base,
  input  logic              fw_valid,
  input  logic [5:0]        fw_circuit,
  input  logic [31:0]       fw_word
);

  localparam int RECORDS = 16384;
  localparam int TAGS = 64;

  // expected updates, in order per circuit
  typedef struct packed {
    logic [5:0]  tag;
    logic        optional;
    logic        checked;
    logic        from_event;
    logic [7:0]  epoch;
    logic [15:0] seq;
    logic [31:0] word;
    logic [31:0] control_cycle;
  } expect_t;

  expect_t records [RECORDS];
  expect_t queue [TAGS][$];
  int      errors = 0;
  int      updates = 0;
  int      matched = 0;
  int      printed = 0;
  int      latency_min = 1000000;
  int      latency_max = 0;
  string   test_name = "";
  string   file_name = "";
  logic    trace = 1'b0;

  function automatic void report(input string text);
    errors++;
    if (printed < 40) begin
      $display("ERROR frequency cycle %0d: %s", cycle, text);
      printed++;
    end
  endfunction

  // load the expected updates
  initial begin
    int count;
    for (int i = 0; i < RECORDS; i++) records[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    trace = $test$plusargs("trace");
    file_name = $sformatf("tests/cases/%s/frequency.hex", test_name);
    $readmemh(file_name, records);
    count = 0;
    for (int i = 0; i < RECORDS; i++) begin
      if (records[i] != '0) begin
        queue[records[i].tag].push_back(records[i]);
        count++;
      end
    end
    $display("frequency: %0d expected updates from %s", count, file_name);
  end

  function automatic int pending();
    int total = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      for (int i = 0; i < queue[tag].size(); i++) begin
        if (!queue[tag][i].optional) total++;
      end
    end
    return total;
  endfunction

  function automatic void list_pending(input int limit);
    int shown = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      for (int i = 0; i < queue[tag].size(); i++) begin
        if (!queue[tag][i].optional && shown < limit) begin
          $display("  missing update: circuit %0d seq %0d word %h", tag, queue[tag][i].seq, queue[tag][i].word);
          shown++;
        end
      end
    end
  endfunction

  function automatic void discard_optional(input logic [7:0] through_epoch);
    for (int tag = 0; tag < TAGS; tag++) begin
      expect_t kept [$];
      kept = {};
      for (int i = 0; i < queue[tag].size(); i++) begin
        if (!queue[tag][i].optional || queue[tag][i].epoch > through_epoch) kept.push_back(queue[tag][i]);
      end
      queue[tag] = kept;
    end
  endfunction

  // compare each update with its circuit's queue
  always @(posedge clk) begin
    expect_t head;
    int      latency;
    if (rst_n && fw_valid) begin
      updates++;
      if (trace) $display("trace fw cycle %0d circuit %0d word %h", cycle, fw_circuit, fw_word);
      while (queue[fw_circuit].size() > 0 && queue[fw_circuit][0].optional &&
             queue[fw_circuit][0].word != fw_word) begin
        void'(queue[fw_circuit].pop_front());
      end
      if (queue[fw_circuit].size() == 0) begin
        report($sformatf("circuit %0d: unexpected frequency word %h", fw_circuit, fw_word));
      end else begin
        head = queue[fw_circuit].pop_front();
        if (head.checked && head.word != fw_word) begin
          report($sformatf("circuit %0d: frequency word %h, expected %h (event seq %0d)", fw_circuit, fw_word,
                           head.word, head.seq));
        end else begin
          matched++;
        end
        if (head.from_event) begin
          latency = int'(longint'(cycle) - longint'(epoch_base[head.epoch]) - longint'(head.control_cycle));
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end
    end
  end

endmodule
