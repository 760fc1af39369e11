// Unknown-output testbench of the top
`timescale 1ns / 1ps

module xcheck_tb;

  // clocks and resets
  localparam real CORE_PERIOD = 8.0;
  localparam real REG_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int REG_TIMEOUT = 64;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // ports
  logic [31:0] a_tdata;
  logic        a_tvalid = 1'b0;
  logic        a_tlast;
  logic [31:0] b_tdata;
  logic        b_tvalid = 1'b0;
  logic        b_tlast;
  logic [31:0] eg_tdata;
  logic [5:0]  eg_tdest;
  logic        eg_tvalid;
  logic        eg_tlast;
  logic        eg_tready = 1'b1;
  logic        fw_valid;
  logic [5:0]  fw_circuit;
  logic [31:0] fw_word;
  logic        reg_req = 1'b0;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_pass;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = 'x;
  logic [19:0] scan_out;

  cem_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .a_tdata    (a_tdata),
    .a_tvalid   (a_tvalid),
    .a_tlast    (a_tlast),
    .b_tdata    (b_tdata),
    .b_tvalid   (b_tvalid),
    .b_tlast    (b_tlast),
    .eg_tdata   (eg_tdata),
    .eg_tdest   (eg_tdest),
    .eg_tvalid  (eg_tvalid),
    .eg_tlast   (eg_tlast),
    .eg_tready  (eg_tready),
    .fw_valid   (fw_valid),
    .fw_circuit (fw_circuit),
    .fw_word    (fw_word),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .mbist_start(mbist_start),
    .mbist_done (mbist_done),
    .mbist_pass (mbist_pass),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Data inputs are unknown whenever their valid is low, unless
  // +known_idle asks for zeros, so that no idle word can reach a control
  // output unseen.
  logic idle_value_known = 1'b0;

  initial begin
    idle_value_known = $test$plusargs("known_idle");
    a_tdata = idle_value_known ? '0 : 'x;
    a_tlast = idle_value_known ? 1'b0 : 1'bx;
    b_tdata = idle_value_known ? '0 : 'x;
    b_tlast = idle_value_known ? 1'b0 : 1'bx;
    reg_we = idle_value_known ? 1'b0 : 1'bx;
    reg_addr = idle_value_known ? '0 : 'x;
    reg_wdata = idle_value_known ? '0 : 'x;
  end

  // clock generation
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;

  // Reset has taken effect four edges after the port falls: two for the
  // synchronizer and two for the late reset behind it.
  localparam int RESET_EDGES = 4;

  int   core_edges = 0;
  int   reg_edges = 0;
  int   core_reset_edges = 0;
  int   reg_reset_edges = 0;
  logic core_checked = 1'b0;
  logic reg_checked = 1'b0;

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    if (!rst_core_n) core_reset_edges <= core_reset_edges + 1;
    if (!rst_core_n && core_reset_edges + 1 >= RESET_EDGES) core_checked <= 1'b1;
  end

  always @(posedge clk_reg) begin
    reg_edges <= reg_edges + 1;
    if (!rst_reg_n) reg_reset_edges <= reg_reset_edges + 1;
    if (!rst_reg_n && reg_reset_edges + 1 >= RESET_EDGES) reg_checked <= 1'b1;
  end

  // unknown counts by output
  int unknowns = 0;
  int printed = 0;
  int unknown_count [string];
  int first_unknown [string];

  function automatic void unknown(input string name, input int cycle, input string clock);
    unknowns++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = cycle;
    end
    unknown_count[name]++;
    if (printed < 20) begin
      $display("XCHECK unknown %s at %s cycle %0d (%0t)", name, clock, cycle, $time);
      printed++;
    end
  endfunction

  // outputs unknown at the start, before any reset has acted
  int start_unknowns = 0;

  initial begin
    @(negedge clk_core);
    start_unknowns = $countbits({eg_tvalid, eg_tlast, fw_valid, mbist_done, mbist_pass, reg_ack}, 1'bx);
    $display("xcheck: %0d of 6 control outputs unknown at the first falling edge (%b %b %b %b %b %b)",
             start_unknowns, eg_tvalid, eg_tlast, fw_valid, mbist_done, mbist_pass, reg_ack);
  end

  // Check the core outputs between edges
  int core_samples = 0;

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(eg_tvalid)) unknown("eg_tvalid", core_edges, "clk_core");
      if ($isunknown(eg_tlast)) unknown("eg_tlast", core_edges, "clk_core");
      if ($isunknown(fw_valid)) unknown("fw_valid", core_edges, "clk_core");
      if ($isunknown(mbist_done)) unknown("mbist_done", core_edges, "clk_core");
      if ($isunknown(mbist_pass)) unknown("mbist_pass", core_edges, "clk_core");
      if ($isunknown(scan_out)) unknown("scan_out", core_edges, "clk_core");
      if (eg_tvalid === 1'b1 && $isunknown(eg_tdata)) unknown("eg_tdata", core_edges, "clk_core");
      if (eg_tvalid === 1'b1 && $isunknown(eg_tdest)) unknown("eg_tdest", core_edges, "clk_core");
      if (fw_valid === 1'b1 && $isunknown(fw_circuit)) unknown("fw_circuit", core_edges, "clk_core");
      if (fw_valid === 1'b1 && $isunknown(fw_word)) unknown("fw_word", core_edges, "clk_core");
    end
  end

  // Check the register outputs between edges
  int reg_samples = 0;

  always @(negedge clk_reg) begin
    if (reg_checked) begin
      reg_samples++;
      if ($isunknown(reg_ack)) unknown("reg_ack", reg_edges, "clk_reg");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata", reg_edges, "clk_reg");
    end
  end

  // traffic counts
  int egress_words = 0;
  int egress_packets = 0;
  int frequency_words = 0;

  always @(posedge clk_core) begin
    if (core_checked && eg_tvalid === 1'b1 && eg_tready) egress_words++;
    if (core_checked && eg_tvalid === 1'b1 && eg_tready && eg_tlast === 1'b1) egress_packets++;
    if (core_checked && fw_valid === 1'b1) frequency_words++;
  end

  // egress stalls, one cycle in eight
  logic [7:0] stall_count = '0;

  always @(posedge clk_core) begin
    #1;
    stall_count = stall_count + 8'd1;
    eg_tready = stall_count[2:0] != 3'd5;
  end

  // register access, four-phase on clk_reg
  int errors = 0;
  int register_accesses = 0;

  task automatic register_access(input logic we, input logic [9:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int waited;
    @(posedge clk_reg);
    #1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      $display("XCHECK error: register access 0x%03h not acknowledged in %0d clk_reg cycles", address, REG_TIMEOUT);
      errors++;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = idle_value_known ? 1'b0 : 1'bx;
    reg_addr = idle_value_known ? '0 : 'x;
    reg_wdata = idle_value_known ? '0 : 'x;
    do begin
      @(posedge clk_reg);
      #1;
      waited++;
    end while (reg_ack !== 1'b0 && waited < 2 * REG_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      $display("XCHECK error: acknowledge of 0x%03h stays high", address);
      errors++;
    end
    register_accesses++;
  endtask

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  // One copy of a packet on a path: label, control word, 16 payload words
  localparam int PAYLOAD_WORDS = 16;

  function automatic logic [31:0] label_of(input logic [5:0] tag);
    return {8'hC0, 8'hDE, 2'b00, tag, 2'b00, tag};
  endfunction

  task automatic send_a(input logic [5:0] tag, input logic [15:0] seq);
    for (int word = 0; word < PAYLOAD_WORDS + 2; word++) begin
      @(posedge clk_core);
      #1;
      a_tvalid = 1'b1;
      a_tlast = word == PAYLOAD_WORDS + 1;
      a_tdata = word == 0 ? label_of(tag) : word == 1 ? {16'h0000, seq} : {2'b00, tag, seq, word[7:0]};
    end
    @(posedge clk_core);
    #1;
    a_tvalid = 1'b0;
    a_tlast = idle_value_known ? 1'b0 : 1'bx;
    a_tdata = idle_value_known ? '0 : 'x;
  endtask

  task automatic send_b(input logic [5:0] tag, input logic [15:0] seq);
    for (int word = 0; word < PAYLOAD_WORDS + 2; word++) begin
      @(posedge clk_core);
      #1;
      b_tvalid = 1'b1;
      b_tlast = word == PAYLOAD_WORDS + 1;
      b_tdata = word == 0 ? label_of(tag) : word == 1 ? {16'h0000, seq} : {2'b00, tag, seq, word[7:0]};
    end
    @(posedge clk_core);
    #1;
    b_tvalid = 1'b0;
    b_tlast = idle_value_known ? 1'b0 : 1'bx;
    b_tdata = idle_value_known ? '0 : 'x;
  endtask

  // circuits: slice 0 circuit 0, and slice 3 circuit 3 behind two feedthroughs
  localparam int TAGS = 2;
  localparam logic [5:0] TAG_LIST [TAGS] = '{6'h00, 6'h33};
  localparam int PERIOD = 400;
  localparam int TARGET = 300;
  localparam int ALLOWANCE = 100;
  localparam int PATH_B_DELAY = 40;

  // slice settings and enables, which a core reset clears
  task automatic configure();
    logic [5:0] tag;
    logic [9:0] slice_base;
    foreach (TAG_LIST[index]) begin
      tag = TAG_LIST[index];
      slice_base = 10'h300 + 10'(64 * int'(tag[5:4]));
      register_write(slice_base + 10'h10 + 10'(tag[3:0]), {16'(ALLOWANCE), 16'(PERIOD)});
      register_write(slice_base + 10'(tag[3:0]), {1'b1, 13'd0, 18'(TARGET)});
    end
    register_write(10'h205, 32'(PERIOD));
    register_write(10'h201, 32'h7);
    $display("xcheck: %0d circuits configured, cycle %0d", TAGS, core_edges);
  endtask

  // twinned packets of every circuit, one period apart
  task automatic send_packets(input int first, input int count);
    for (int number = 0; number < count; number++) begin
      fork
        begin
          foreach (TAG_LIST[index]) send_a(TAG_LIST[index], 16'(first + number));
        end
        begin
          repeat (PATH_B_DELAY) @(posedge clk_core);
          foreach (TAG_LIST[index]) send_b(TAG_LIST[index], 16'(first + number));
        end
      join
      repeat (PERIOD - 2 * (PAYLOAD_WORDS + 3) - PATH_B_DELAY) @(posedge clk_core);
    end
  endtask

  localparam int MBIST_TIMEOUT = 40000;

  int quiet_cycles = 300;
  int mbist_cycles = 0;
  int packets = 6;

  initial begin
    logic [31:0] data;
    logic [5:0]  tag;

    void'($value$plusargs("quiet_cycles=%d", quiet_cycles));
    void'($value$plusargs("packets=%d", packets));
    $display("xcheck: both resets low from time 0, data inputs %s while idle", idle_value_known ? "zero" : "unknown");

    // both resets at their minimum length, each on its own clock
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(CORE_PERIOD * 0.1);
        rst_core_n = 1'b1;
        $display("xcheck: rst_core_n high after %0d clk_core cycles (%0t)", CORE_RESET_CYCLES, $time);
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #(REG_PERIOD * 0.1);
        rst_reg_n = 1'b1;
        $display("xcheck: rst_reg_n high after %0d clk_reg cycles (%0t)", REG_RESET_CYCLES, $time);
      end
    join

    // quiet inputs
    repeat (quiet_cycles) @(posedge clk_core);
    $display("xcheck: %0d quiet clk_core cycles done, cycle %0d", quiet_cycles, core_edges);

    // read the identity and status
    register_access(1'b0, 10'h200, '0, data);
    $display("xcheck: ID reads %h", data);
    register_access(1'b0, 10'h202, '0, data);
    $display("xcheck: STATUS reads %h", data);

    // map and loop state of each circuit, which a core reset keeps
    foreach (TAG_LIST[index]) begin
      tag = TAG_LIST[index];
      register_write(10'(tag), {1'b1, 1'b0, tag, label_of(tag)[31:8]});
      for (int word = 0; word < 4; word++) register_write(10'h100 + 10'(4 * int'(tag) + word), 32'd0);
    end
    configure();

    // packets on both paths, path B a little behind
    send_packets(100, packets);
    $display("xcheck: %0d packets sent on each path, cycle %0d", TAGS * packets, core_edges);

    // wait for playout
    repeat (TARGET + 3 * PERIOD) @(posedge clk_core);
    register_access(1'b0, 10'h21A, '0, data);
    $display("xcheck: EVENTS reads %0d", data);

    // core reset alone in mid-packet
    fork
      send_packets(200, 3);
      begin
        repeat (PERIOD + 10) @(posedge clk_core);
        $display("xcheck: rst_core_n alone in mid-packet, cycle %0d", core_edges);
        #(CORE_PERIOD * 0.3);
        rst_core_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(CORE_PERIOD * 0.1);
        rst_core_n = 1'b1;
      end
    join
    configure();
    send_packets(300, 3);
    repeat (TARGET + PERIOD) @(posedge clk_core);

    // register reset alone in mid-write, then a read at once
    fork
      register_write(10'h204, 32'h0000_0606);
      begin
        repeat (3) @(posedge clk_reg);
        $display("xcheck: rst_reg_n alone in a register write, cycle %0d", core_edges);
        #(REG_PERIOD * 0.3);
        rst_reg_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #(REG_PERIOD * 0.1);
        rst_reg_n = 1'b1;
      end
    join
    register_access(1'b0, 10'h200, '0, data);
    $display("xcheck: ID reads %h after the register reset", data);
    repeat (2 * PERIOD) @(posedge clk_core);

    // memory BIST to its end, so that mbist_done and mbist_pass rise
    if (!$test$plusargs("no_mbist")) begin
      @(posedge clk_core);
      #1;
      mbist_start = 1'b1;
      @(posedge clk_core);
      #1;
      mbist_start = 1'b0;
      mbist_cycles = 0;
      while (mbist_done !== 1'b1 && mbist_cycles < MBIST_TIMEOUT) begin
        @(posedge clk_core);
        mbist_cycles++;
      end
      if (mbist_done !== 1'b1) begin
        $display("XCHECK error: mbist_done not raised in %0d cycles", MBIST_TIMEOUT);
        errors++;
      end
      $display("xcheck: memory BIST done after %0d cycles, mbist_pass %b", mbist_cycles, mbist_pass);
      repeat (100) @(posedge clk_core);
    end

    // results
    $display("XCHECK figures: %0d clk_core cycles, %0d clk_reg cycles, %0d core samples, %0d register samples",
             core_edges, reg_edges, core_samples, reg_samples);
    $display("XCHECK traffic: %0d register accesses, %0d packets and %0d words played, %0d frequency words",
             register_accesses, egress_packets, egress_words, frequency_words);
    foreach (unknown_count[name]) begin
      $display("XCHECK output %s unknown in %0d samples, first at cycle %0d", name, unknown_count[name],
               first_unknown[name]);
    end
    $display("XCHECK unknowns %0d errors %0d", unknowns, errors);
    if (unknowns == 0 && errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
