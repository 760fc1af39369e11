// Clock-recovery loop testbench
`timescale 1ns / 1ps

module clock_recovery_tb;

  localparam real PERIOD = 8.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(PERIOD / 2.0) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // settings, from plusargs
  logic [31:0] loop_gain = 32'h11060D16;
  logic [15:0] e1_period = 16'd31250;

  // loop input queue head
  logic        queue_valid = 1'b0;
  logic        queue_path = 1'b0;
  logic        queue_anchor = 1'b0;
  logic [5:0]  queue_tag = 6'd0;
  logic [15:0] queue_seq = 16'd0;
  logic [31:0] queue_stamp = 32'd0;
  logic        queue_take;

  // frequency-word bus
  logic        fw_valid;
  logic [5:0]  fw_circuit;
  logic [31:0] fw_word;

  // register access
  logic        access_start = 1'b0;
  logic        access_write = 1'b0;
  logic [7:0]  access_address = 8'd0;
  logic [31:0] access_wdata = 32'd0;
  logic        access_done;
  logic [31:0] access_rdata;
  logic [31:0] sram_dout;

  cem_clock_recovery dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_mem_n      (rst_n),
    .hold           (1'b0),
    .loop_enable    (1'b1),
    .gain_shift     (loop_gain[4:0]),
    .limit_shift    (loop_gain[12:8]),
    .phase_shift    (loop_gain[20:16]),
    .step_shift     (loop_gain[28:24]),
    .e1_period      (e1_period),
    .t1_period      (16'd41451),
    .t1_select      (64'd0),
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
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .bist_en        (1'b0),
    .bist_men       (1'b0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (8'd0),
    .bist_pattern   (2'd0),
    .sram_dout      (sram_dout)
  );

  int errors = 0;
  int updates = 0;
  int taken = 0;
  int writes_read = 0;
  int writes_done = 0;
  int output_file;

  function automatic void report(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // write every frequency-word update
  always @(posedge clk) begin
    if (rst_n && fw_valid) begin
      updates++;
      $fwrite(output_file, "%0d %08h\n", fw_circuit, fw_word);
    end
  end

  // one register access, held until done
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    @(posedge clk);
    #1;
    access_start   = 1'b1;
    access_write   = write;
    access_address = address;
    access_wdata   = data;
    @(posedge clk);
    #1;
    access_start = 1'b0;
    waited = 0;
    while (!access_done && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (!access_done) report($sformatf("access to word %0d not done within 100 cycles", address));
    rdata = access_rdata;
    #1;
  endtask

  // Write LOOP_GAIN in a chosen cycle of a chosen event. Cycle c (1 to 9) after
  // the event's start cycle is its step c, and cycle 9 is the next event's start.
  initial begin
    string       write_name;
    int          write_file;
    logic [31:0] write_event;
    logic [31:0] write_cycle;
    logic [31:0] write_gain;

    if ($value$plusargs("writes=%s", write_name)) begin
      write_file = $fopen(write_name, "r");
      if (write_file == 0) report($sformatf("cannot open %s", write_name));
      while (write_file != 0 && $fscanf(write_file, "%h %h %h\n", write_event, write_cycle, write_gain) == 3) begin
        writes_read++;
        wait (taken == int'(write_event) + 1);
        repeat (int'(write_cycle) - 1) @(posedge clk);
        @(negedge clk);
        loop_gain = write_gain;
        writes_done++;
        $display("loop: LOOP_GAIN %08h from step %0d of event %0d", write_gain, dut.step, write_event);
      end
    end
  end

  initial begin
    string       event_name;
    string       output_name;
    int          event_file;
    int          fields;
    logic [31:0] start_word;
    logic [31:0] path;
    logic [31:0] anchor;
    logic [31:0] tag;
    logic [31:0] seq;
    logic [31:0] stamp;
    logic [31:0] rdata;
    int          idle;

    if (!$value$plusargs("events=%s", event_name)) event_name = "events.txt";
    if (!$value$plusargs("out=%s", output_name)) output_name = "updates.txt";
    if (!$value$plusargs("start_word=%h", start_word)) start_word = 32'd0;
    void'($value$plusargs("gain=%h", loop_gain));
    void'($value$plusargs("period=%d", e1_period));
    event_file = $fopen(event_name, "r");
    output_file = $fopen(output_name, "w");
    if (event_file == 0) begin
      $display("ERROR cannot open %s", event_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("loop: LOOP_GAIN %08h, period %0d, start word %08h, events from %s", loop_gain, e1_period,
             start_word, event_name);

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // write the start word of tag 0, then read it back
    access(1'b1, 8'd2, start_word, rdata);
    access(1'b0, 8'd2, 32'd0, rdata);
    if (rdata != start_word) report($sformatf("word 2 reads %08h after a write of %08h", rdata, start_word));

    // offer the events one after another, each as the queue's head until the loop takes it
    fields = $fscanf(event_file, "%h %h %h %h %h\n", path, anchor, tag, seq, stamp);
    while (fields == 5) begin
      @(negedge clk);
      queue_valid  = 1'b1;
      queue_path   = path[0];
      queue_anchor = anchor[0];
      queue_tag    = tag[5:0];
      queue_seq    = seq[15:0];
      queue_stamp  = stamp;
      @(posedge clk);
      while (!queue_take) @(posedge clk);
      taken++;
      if (taken % 50000 == 0) $display("loop: %0d events taken, %0d updates", taken, updates);
      fields = $fscanf(event_file, "%h %h %h %h %h\n", path, anchor, tag, seq, stamp);
    end
    @(negedge clk);
    queue_valid = 1'b0;
    idle = 0;
    while (dut.busy && idle < 20) begin
      @(posedge clk);
      idle++;
    end
    repeat (4) @(posedge clk);

    // the last update must be in the SRAM
    access(1'b0, 8'd2, 32'd0, rdata);
    $display("loop: %0d events, %0d updates, word 2 %08h", taken, updates, rdata);
    $display("FIGURE events %0d", taken);
    $display("FIGURE updates %0d", updates);
    $display("FIGURE word %08h", rdata);
    $fclose(event_file);
    $fclose(output_file);
    if (taken == 0) report("no event read");
    if (writes_done != writes_read) report($sformatf("%0d of %0d gain writes made", writes_done, writes_read));
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
