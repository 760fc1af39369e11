// Path stimulus from a case file
`timescale 1ns / 1ps
module cem_tb_path #(
  parameter int PATH = 0
) (
  input  logic              clk,
  input  logic [31:0]       cycle,
  input  logic [7:0]        epoch,
  input  logic [15:0][31:0] epoch_base,
  output logic [31:0]       tdata,
  output logic              tvalid,
  output logic              tlast
);

  localparam int RECORDS = 8192;

  // record fields
  typedef struct packed {
    logic [7:0]  epoch;
    logic [31:0] start;
    logic [31:0] label;
    logic [31:0] control;
    logic [7:0]  words;
    logic [7:0]  gap_at;
    logic [7:0]  gap_length;
    logic [5:0]  tag;
    logic        payload_path;
    logic        cut;
    logic [7:0]  spare;
    logic [15:0] payload_seq;
  } record_t;

  record_t records [RECORDS];
  logic [31:0] idle_lfsr = PATH == 0 ? 32'hACE1_2468 : 32'h1357_BDF0;
  int      errors = 0;
  int      sent = 0;
  int      count = 0;
  logic    finished = 1'b0;
  string   test_name = "";
  string   file_name = "";
  logic    trace = 1'b0;

  // payload word naming its copy
  function automatic logic [31:0] payload(input logic [5:0] tag, input logic [15:0] seq, input logic path,
                                          input int index);
    return {4'h5, path, tag, index[4:0], seq};
  endfunction

  // tdata and tlast are read only with tvalid, so idle cycles carry changing values
  task automatic idle();
    idle_lfsr = {idle_lfsr[30:0], idle_lfsr[31] ^ idle_lfsr[21] ^ idle_lfsr[1] ^ idle_lfsr[0]};
    tvalid = 1'b0;
    tdata = idle_lfsr ^ {idle_lfsr[15:0], idle_lfsr[31:16]};
    tlast = idle_lfsr[3];
  endtask

  // load the case
  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    for (int i = 0; i < RECORDS; i++) records[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    trace = $test$plusargs("trace");
    file_name = $sformatf("tests/cases/%s/path_%s.hex", test_name, PATH == 0 ? "a" : "b");
    $readmemh(file_name, records);
    for (int i = 0; i < RECORDS; i++) begin
      if (records[i].words != 0) count = i + 1;
    end
    $display("path %s: %0d copies from %s", PATH == 0 ? "A" : "B", count, file_name);
  end

  // drive each copy at its cycle
  initial begin
    record_t record;
    longint  target;
    int      word;
    int      gap;

    @(posedge clk);
    #1;
    for (int i = 0; i < count; i++) begin
      record = records[i];
      while (epoch == 8'hFF || epoch < record.epoch) begin
        idle();
        @(posedge clk);
        #1;
      end
      target = longint'(epoch_base[record.epoch]) + longint'(record.start);
      while (longint'(cycle) + 1 < target) begin
        idle();
        @(posedge clk);
        #1;
      end
      if (longint'(cycle) + 1 > target) begin
        errors++;
        $display("ERROR path %s: copy %0d starts %0d cycles late", PATH == 0 ? "A" : "B", i,
                 longint'(cycle) + 1 - target);
      end

      word = 0;
      gap = 0;
      while (word < int'(record.words)) begin
        if (record.gap_at != 0 && word == int'(record.gap_at) && gap < int'(record.gap_length)) begin
          idle();
          gap++;
        end else begin
          if (word == 0 && trace) begin
            $display("trace path %s cycle %0d circuit %0d seq %0d words %0d", PATH == 0 ? "A" : "B", cycle + 1,
                     record.tag, record.control[15:0], record.words);
          end
          if (word == 0) tdata = record.label;
          else if (word == 1) tdata = record.control;
          else tdata = payload(record.tag, record.payload_seq, record.payload_path, word - 2);
          tvalid = 1'b1;

          // a cut copy stops without tlast, and its path sends nothing more
          tlast = (word == int'(record.words) - 1) && !record.cut;
          word++;
        end
        @(posedge clk);
        #1;
      end
      sent++;
    end
    finished = 1'b1;
    forever begin
      idle();
      @(posedge clk);
      #1;
    end
  end

endmodule
