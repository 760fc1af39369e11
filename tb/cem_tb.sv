// ESTEEM-CEM top-level testbench
`timescale 1ns / 1ps

module cem_tb;

  // clocks
  real core_period = 8.0;
  real reg_period = 20.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // ports
  logic [31:0] a_tdata;
  logic        a_tvalid;
  logic        a_tlast;
  logic [31:0] b_tdata;
  logic        b_tvalid;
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
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_pass;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // bench state
  logic [31:0]       cycle = '0;
  logic [31:0]       reg_cycle = '0;
  logic [7:0]        epoch = 8'hFF;
  logic [15:0][31:0] epoch_base = '0;
  logic [31:0]       play_offset = 32'd0;
  logic [31:0]       early_tolerance = 32'd0;
  logic [31:0]       late_extra = 32'd0;
  int                errors = 0;
  int                printed = 0;
  int                watchdog_cycles = 400000;
  int                stall_percent = 0;
  logic [31:0]       stall_lfsr = 32'h1234_5678;
  string             test_name = "";
  logic              trace = 1'b0;
  logic [31:0]       mbist_start_cycle = '0;
  int                mbist_figure = 0;
  int                first_mbist_figure = 0;
  logic [31:0]       measure_cycle = '0;
  logic [31:0]       measure_a = '0;
  logic [31:0]       measure_b = '0;
  int                measure_words = 0;
  int                measure_packets = 0;
  logic [31:0]       sum = '0;
  logic [31:0]       stuck_case = '0;
  logic [31:0]       stuck_models = '0;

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

  cem_tb_path #(.PATH(0)) u_path_a (
    .clk       (clk_core),
    .cycle     (cycle),
    .epoch     (epoch),
    .epoch_base(epoch_base),
    .tdata     (a_tdata),
    .tvalid    (a_tvalid),
    .tlast     (a_tlast)
  );

  cem_tb_path #(.PATH(1)) u_path_b (
    .clk       (clk_core),
    .cycle     (cycle),
    .epoch     (epoch),
    .epoch_base(epoch_base),
    .tdata     (b_tdata),
    .tvalid    (b_tvalid),
    .tlast     (b_tlast)
  );

  cem_tb_egress u_egress (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .cycle          (cycle),
    .epoch_base     (epoch_base),
    .play_offset    (play_offset),
    .early_tolerance(early_tolerance),
    .late_extra     (late_extra),
    .eg_tdata       (eg_tdata),
    .eg_tdest       (eg_tdest),
    .eg_tvalid      (eg_tvalid),
    .eg_tlast       (eg_tlast),
    .eg_tready      (eg_tready)
  );

  cem_tb_frequency u_frequency (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .cycle     (cycle),
    .epoch_base(epoch_base),
    .fw_valid  (fw_valid),
    .fw_circuit(fw_circuit),
    .fw_word   (fw_word)
  );

  // clock generation
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    if (!$value$plusargs("sram_stuck=%h", stuck_models)) stuck_models = '0;
    trace = $test$plusargs("trace");
  end

  always begin
    #(core_period / 2.0);
    clk_core = ~clk_core;
  end

  // Stretch the low phase of clk_reg by reg_stretch once, to move its edges against clk_core.
  real     reg_stretch = 0.0;
  realtime core_edge_time = 0.0;

  always begin
    #(reg_period / 2.0 + reg_stretch);
    reg_stretch = 0.0;
    clk_reg = 1'b1;
    #(reg_period / 2.0);
    clk_reg = 1'b0;
  end

  always @(posedge clk_core) core_edge_time = $realtime;

  // cycle counters
  int unsigned reg_edges = 0;

  always @(negedge clk_core) cycle <= cycle + 1;
  always @(negedge clk_reg) reg_cycle <= reg_cycle + 1;
  always @(posedge clk_reg) reg_edges <= reg_edges + 1;

  // egress back-pressure, driven 1 ns after the edge like every bench input
  always begin
    @(posedge clk_core);
    #1;
    stall_lfsr = {stall_lfsr[30:0], stall_lfsr[31] ^ stall_lfsr[21] ^ stall_lfsr[1] ^ stall_lfsr[0]};
    eg_tready = (stall_percent == 0) || (int'(stall_lfsr[6:0]) % 100 >= stall_percent);
  end

  function automatic void report(input string text);
    errors++;
    if (printed < 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      printed++;
    end
  endfunction

  // outputs low from the fourth edge after rst_core_n falls
  int   core_reset_edges = 0;
  logic core_reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n) core_reset_edges <= 0;
    else core_reset_edges <= core_reset_edges + 1;
    if (core_reset_edges >= 4 && (eg_tvalid || fw_valid || mbist_done || mbist_pass)) begin
      report("eg_tvalid, fw_valid, mbist_done or mbist_pass high in core reset");
    end
    if (core_reset_edges >= 4 && ({eg_tdata, eg_tdest, eg_tlast} != '0 || {fw_circuit, fw_word} != '0)) begin
      report($sformatf("egress %h/%0d/%0d or frequency %0d/%h not 0 in core reset", eg_tdata, eg_tdest, eg_tlast,
                       fw_circuit, fw_word));
    end
  end

  int   reg_reset_edges = 0;
  logic reg_reset_seen = 1'b0;
  int   reg_release_edges = 100;
  logic reg_ack_previous = 1'b0;
  logic reg_req_previous = 1'b0;
  logic [31:0] reg_rdata_previous = '0;

  always @(posedge clk_reg) begin
    if (rst_reg_n) reg_reset_edges <= 0;
    else reg_reset_edges <= reg_reset_edges + 1;
    if (!rst_reg_n) reg_release_edges <= 0;
    else if (reg_release_edges < 100) reg_release_edges <= reg_release_edges + 1;
    if (reg_reset_edges >= 4) reg_reset_seen <= 1'b1;
    if ((reg_reset_edges >= 4 || (rst_reg_n && reg_release_edges < 4)) && reg_ack) begin
      report("reg_ack high in register reset or within four edges after it");
    end
    if (reg_reset_seen && !reg_ack && reg_rdata != 32'h0) begin
      report($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    end
    if (reg_reset_seen && reg_ack && reg_ack_previous && reg_rdata != reg_rdata_previous) begin
      report($sformatf("reg_rdata moved from %h to %h while reg_ack is high", reg_rdata_previous, reg_rdata));
    end
    if (reg_reset_seen && reg_ack && reg_we && reg_rdata != 32'h0) begin
      report($sformatf("reg_rdata %h with the acknowledge of a write", reg_rdata));
    end
    if (reg_reset_seen && rst_reg_n && reg_reset_edges == 0 && reg_release_edges >= 4 && reg_ack &&
        !reg_ack_previous && !reg_req_previous) begin
      report("reg_ack rose with no request");
    end
    reg_ack_previous <= reg_ack;
    reg_rdata_previous <= reg_rdata;
    reg_req_previous <= reg_req;
  end

  // no acknowledge rises from the third clk_reg edge of a core reset until the core is ready
  int          core_ready_edges = 0;
  int unsigned core_falls = 0;
  int unsigned core_falls_seen = 0;
  int          core_fall_edge = 1;
  int          core_reset_reg_edge = 1;
  logic        reg_ack_before = 1'b0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_ready_edges <= 0;
    else if (core_ready_edges < 8) core_ready_edges <= core_ready_edges + 1;
  end

  always @(negedge rst_core_n) core_falls <= core_falls + 1;

  always @(posedge clk_reg) begin
    int edge_index;
    if (reg_reset_seen && reg_ack && !reg_ack_before && core_reset_reg_edge >= 3) begin
      report($sformatf("reg_ack rose at clk_reg edge %0d after rst_core_n fell, before the core was ready",
                       core_reset_reg_edge));
    end
    edge_index = core_falls != core_falls_seen ? 1 : core_fall_edge + 1;
    core_falls_seen <= core_falls;
    core_fall_edge <= edge_index;
    core_reset_reg_edge <= core_ready_edges >= 8 ? 0 : edge_index;
    reg_ack_before <= reg_ack;
  end

  // egress holds a word until it is taken, frequency bus holds its last values
  logic        egress_waiting = 1'b0;
  logic [38:0] egress_held = '0;
  logic [37:0] frequency_held = '0;

  always @(posedge clk_core) begin
    if (core_reset_edges >= 4) core_reset_seen <= 1'b1;
    if (rst_core_n && egress_waiting && (!eg_tvalid || {eg_tdata, eg_tdest, eg_tlast} != egress_held)) begin
      report("egress word changed or withdrawn before eg_tready");
    end
    if (core_reset_seen && core_reset_edges < 4 && !eg_tvalid && {eg_tdata, eg_tdest, eg_tlast} != egress_held) begin
      report($sformatf("egress word moved to %h/%0d/%0d while eg_tvalid is low", eg_tdata, eg_tdest, eg_tlast));
    end
    egress_waiting <= rst_core_n && eg_tvalid && !eg_tready;
    egress_held <= {eg_tdata, eg_tdest, eg_tlast};
    if (!rst_core_n) begin
      frequency_held <= '0;
    end else if (fw_valid) begin
      frequency_held <= {fw_circuit, fw_word};
    end else if (core_reset_seen && {fw_circuit, fw_word} != frequency_held) begin
      report($sformatf("fw_circuit/fw_word moved to %0d/%h while fw_valid is low", fw_circuit, fw_word));
      frequency_held <= {fw_circuit, fw_word};
    end
  end

  // memory BIST results change only at a run's start and end, and pass only with done
  logic mbist_requested = 1'b0;
  logic mbist_done_previous = 1'b0;
  logic mbist_pass_previous = 1'b0;
  int   mbist_start_age = 100;

  always @(posedge clk_core) begin
    if (core_reset_seen && core_reset_edges < 4) begin
      if (mbist_pass && !mbist_done) report("mbist_pass high while mbist_done is low");
      if (mbist_done && !mbist_done_previous && !mbist_requested) report("mbist_done rose with no run started");
      if (!mbist_done && mbist_done_previous && mbist_start_age > 8) report("mbist_done fell with no start");
      if (mbist_done && mbist_done_previous && mbist_pass != mbist_pass_previous) begin
        report("mbist_pass changed while mbist_done stays high");
      end
    end
    if (core_reset_edges >= 4 || (mbist_done && !mbist_done_previous)) mbist_requested <= 1'b0;
    if (mbist_start) begin
      mbist_requested <= 1'b1;
      mbist_start_age <= 0;
    end else if (mbist_start_age < 100) begin
      mbist_start_age <= mbist_start_age + 1;
    end
    mbist_done_previous <= mbist_done;
    mbist_pass_previous <= mbist_pass;
  end

  // watchdog
  always @(posedge clk_core) begin
    if (int'(cycle) >= watchdog_cycles) begin
      $display("ERROR watchdog: run still going at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // control records
  localparam int OPERATIONS = 8192;

  typedef struct packed {
    logic [7:0]  code;
    logic [7:0]  epoch;
    logic [31:0] time_;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expect_;
    logic [31:0] mask;
    logic [31:0] extra;
    logic [95:0] label;
  } operation_t;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_RESET_CORE = 8'h04;
  localparam logic [7:0] OP_RESET_REG = 8'h05;
  localparam logic [7:0] OP_MBIST = 8'h06;
  localparam logic [7:0] OP_MBIST_WAIT = 8'h07;
  localparam logic [7:0] OP_READ_RANGE = 8'h08;
  localparam logic [7:0] OP_EPOCH = 8'h09;
  localparam logic [7:0] OP_MEASURE = 8'h0A;
  localparam logic [7:0] OP_DRAIN = 8'h0B;
  localparam logic [7:0] OP_READY = 8'h0C;
  localparam logic [7:0] OP_RESET_BOTH = 8'h0D;
  localparam logic [7:0] OP_REG_RESET_WALK = 8'h0E;
  localparam logic [7:0] OP_NOTE = 8'h0F;
  localparam logic [7:0] OP_SETTING = 8'h10;
  localparam logic [7:0] OP_CORE_RESET_WALK = 8'h13;
  localparam logic [7:0] OP_SUM_READ = 8'h14;
  localparam logic [7:0] OP_SUM_CHECK = 8'h15;
  localparam logic [7:0] OP_PORT_RESET_SWEEP = 8'h16;
  localparam logic [7:0] OP_PORT_ABANDON = 8'h17;
  localparam logic [7:0] OP_LATENCY_WRITE = 8'h18;
  localparam logic [7:0] OP_LATENCY_READ = 8'h19;
  localparam logic [7:0] OP_PORT_REG_RESET = 8'h1A;

  localparam int REG_TIMEOUT = 64;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;

  operation_t operations [OPERATIONS];

  function automatic string label_text(input logic [95:0] label);
    string text = "";
    for (int i = 11; i >= 0; i--) begin
      if (label[8*i +: 8] != 8'h00) text = {text, string'(label[8*i +: 8])};
    end
    return text;
  endfunction

  // register access, four-phase on clk_reg
  task automatic register_access(input logic we, input logic [9:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output logic ok);
    int waited;
    ok = 1'b1;
    rdata = '0;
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
    end while (!reg_ack && waited < REG_TIMEOUT);
    if (!reg_ack) begin
      ok = 1'b0;
      report($sformatf("register %s 0x%03h: no acknowledge in %0d clk_reg cycles", we ? "write" : "read", address,
                       REG_TIMEOUT));
    end
    rdata = reg_rdata;

    // hold the request one more cycle, so that reg_rdata is seen to stay while reg_ack is high
    if (reg_ack) begin
      @(posedge clk_reg);
      #1;
      waited++;
    end
    reg_req = 1'b0;
    do begin
      @(posedge clk_reg);
      #1;
      waited++;
    end while (reg_ack && waited < 2 * REG_TIMEOUT);
    if (reg_ack) begin
      ok = 1'b0;
      report($sformatf("register 0x%03h: acknowledge stays high", address));
    end
  endtask

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        ok;
    register_access(1'b1, address, data, unused, ok);
  endtask

  task automatic register_read(input logic [9:0] address, output logic [31:0] data);
    logic ok;
    register_access(1'b0, address, '0, data, ok);
  endtask

  // wait until a cycle of an epoch, telling whether it came late
  task automatic wait_until(input logic [7:0] at_epoch, input logic [31:0] at_time, output int late);
    longint target;
    target = longint'(epoch_base[at_epoch]) + longint'(at_time);
    while (longint'(cycle) + 1 < target) @(posedge clk_core);
    late = int'(longint'(cycle) + 1 - target);
  endtask

  // core reset of a given length, asserted between edges
  task automatic pulse_core_reset(input int length);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #(core_period * 0.1);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int length);
    #(reg_period * 0.3);
    rst_reg_n = 1'b0;
    repeat (length) @(posedge clk_reg);
    #(reg_period * 0.1);
    rst_reg_n = 1'b1;
  endtask

  // clk_reg reset in each cycle of a register write or read, then a read in the first cycle after it
  task automatic register_reset_walk(input int offsets, input logic [9:0] address, input logic [31:0] mask,
                                     input logic read_walk, input logic [31:0] expected);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] data;
    logic        ok;
    register_read(address, previous);
    for (int k = 0; k < offsets; k++) begin
      value = (32'h0000_7000 + k) & mask;
      @(posedge clk_reg);
      #1;
      reg_we = !read_walk;
      reg_addr = address;
      reg_wdata = read_walk ? 32'd0 : value;
      reg_req = 1'b1;
      repeat (k) @(posedge clk_reg);
      #(reg_period * 0.3);
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      repeat (REG_RESET_CYCLES) @(posedge clk_reg);
      #(reg_period * 0.1);
      rst_reg_n = 1'b1;
      register_access(1'b0, 10'h200, '0, data, ok);
      if (ok && data != 32'hCE3A_0001) begin
        report($sformatf("reset walk %0d: ID read after rst_reg_n gives %h", k, data));
      end
      register_read(address, data);
      if (read_walk) begin
        if (data != expected) begin
          report($sformatf("reset walk %0d: 0x%03h reads %h, expected %h", k, address, data, expected));
        end
      end else if (data != value && data != previous) begin
        report($sformatf("reset walk %0d: 0x%03h reads %h, neither %h nor %h", k, address, data, value, previous));
      end
      previous = data;
    end
  endtask

  // core reset in each cycle of a register read, map checked after each
  task automatic core_reset_walk(input int offsets, input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        ok;
    int          waited;
    for (int k = 0; k < offsets; k++) begin
      @(posedge clk_reg);
      #1;
      reg_we = 1'b0;
      reg_addr = address;
      reg_wdata = '0;
      reg_req = 1'b1;
      repeat (k) @(posedge clk_core);
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
      join_none
      waited = 0;
      while (!reg_ack && waited < 4 * REG_TIMEOUT) begin
        @(posedge clk_reg);
        #1;
        waited++;
      end
      if (!reg_ack) begin
        report($sformatf("core reset walk %0d: read of 0x%03h not acknowledged", k, address));
      end else if (reg_rdata != expected) begin
        report($sformatf("core reset walk %0d: read of 0x%03h gives %h, expected %h", k, address, reg_rdata,
                         expected));
      end
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack && waited < 2 * REG_TIMEOUT) begin
        @(posedge clk_reg);
        #1;
        waited++;
      end
      while (!rst_core_n) @(posedge clk_core);
      register_access(1'b0, address, '0, data, ok);
      if (ok && data != expected) begin
        report($sformatf("core reset walk %0d: map word 0x%03h is %h after the reset, expected %h", k, address,
                         data, expected));
      end
    end
  endtask

  // clk_reg rising edge at a given offset after a clk_core rising edge
  task automatic reg_edge_at_phase(input real phase);
    real offset;
    @(posedge clk_reg);
    offset = $realtime + reg_period - core_edge_time;
    offset = offset - core_period * $floor(offset / core_period);
    reg_stretch = phase - offset;
    if (reg_stretch < 0.0) reg_stretch = reg_stretch + core_period;
    @(posedge clk_reg);
    if (trace) $display("trace clk_reg edge at %.3f ns, %.3f ns after clk_core, asked %.3f", $realtime,
                        $realtime - core_edge_time, phase);
  endtask

  // wait for reg_ack with reg_req held, giving the clk_reg edge that raised it
  task automatic wait_acknowledge(input int limit, output logic acked, output int unsigned edge_count,
                                  output logic [31:0] rdata);
    int waited = 0;
    acked = 1'b0;
    edge_count = 0;
    rdata = '0;
    while (!acked && waited < limit) begin
      @(posedge clk_reg);
      #1;
      waited++;
      if (reg_ack) begin
        acked = 1'b1;
        edge_count = reg_edges;
        rdata = reg_rdata;
      end
    end
  endtask

  // end the handshake: hold the request one more cycle, drop it and wait for reg_ack to fall
  task automatic finish_handshake();
    int waited = 0;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
    while (reg_ack && waited < 2 * REG_TIMEOUT) begin
      @(posedge clk_reg);
      #1;
      waited++;
    end
    if (reg_ack) report("register port: acknowledge stays high after reg_req fell");
  endtask

  // read STATUS until the core is ready
  task automatic wait_core_ready();
    logic [31:0] status = '0;
    int          tries = 0;
    while (!status[0] && tries < 16) begin
      register_read(10'h202, status);
      tries++;
    end
    if (!status[0]) report("STATUS bit 0 still 0 after a core reset");
  endtask

  // A register access cut by a core reset k clk_core cycles after its request, for every k. An
  // access acknowledged by clk_reg edge 2 after rst_core_n falls was performed before the reset, and
  // a later one is performed once the core is ready.
  task automatic port_reset_sweep(input logic [9:0] address, input logic [31:0] value, input logic [31:0] held,
                                  input logic [31:0] reset_value, input real phase, input int offsets);
    logic [31:0] rdata;
    logic [31:0] readback;
    logic [31:0] expected_rdata;
    logic [31:0] expected_readback;
    logic        acked;
    logic        in_reset;
    logic        pulse_done;
    int unsigned ack_count;
    int unsigned fall_count;
    int          ack_edge;
    string       where;
    string       kind;
    string       line;
    string       text;
    for (int k = 0; k < offsets; k++) begin
      where = $sformatf("phase %.1f ns k %0d", phase, k);
      line = "";
      for (int read_case = 0; read_case < 2; read_case++) begin
        if (read_case) kind = "read";
        else kind = "write";
        register_write(address, held);
        repeat (4) @(posedge clk_reg);
        reg_edge_at_phase(phase);

        // request, and the core reset k clk_core cycles later
        #1;
        reg_we = !read_case;
        reg_addr = address;
        reg_wdata = read_case ? 32'd0 : value;
        reg_req = 1'b1;
        pulse_done = 1'b0;
        fork
          begin
            #(core_period * k);
            rst_core_n = 1'b0;
            fall_count = reg_edges;
            #(core_period * CORE_RESET_CYCLES);
            rst_core_n = 1'b1;
            pulse_done = 1'b1;
          end
        join_none
        wait_acknowledge(4 * REG_TIMEOUT, acked, ack_count, rdata);
        in_reset = core_ready_edges < 8;
        finish_handshake();
        wait (pulse_done);
        wait_core_ready();
        register_read(address, readback);

        // expected outcome from the edge that raised reg_ack
        ack_edge = int'(ack_count) - int'(fall_count);
        expected_rdata = '0;
        expected_readback = '0;
        if (!acked) begin
          report($sformatf("reset sweep %s %s: no acknowledge", where, kind));
          text = "no acknowledge";
        end else if (ack_edge <= 2) begin
          expected_rdata = read_case ? held : 32'd0;
          expected_readback = reset_value;
          text = $sformatf("edge %0d, before the reset", ack_edge);
        end else if (in_reset) begin
          report($sformatf("reset sweep %s %s: reg_ack rose at clk_reg edge %0d after rst_core_n fell, in the reset",
                           where, kind, ack_edge));
          text = $sformatf("edge %0d, IN RESET", ack_edge);
        end else begin
          expected_rdata = read_case ? reset_value : 32'd0;
          expected_readback = read_case ? reset_value : value;
          text = $sformatf("edge %0d, after the reset", ack_edge);
        end
        if (acked && !(in_reset && ack_edge > 2)) begin
          if (rdata != expected_rdata) begin
            report($sformatf("reset sweep %s %s acknowledged at edge %0d: reg_rdata %h, expected %h", where, kind,
                             ack_edge, rdata, expected_rdata));
          end
          if (readback != expected_readback) begin
            report($sformatf("reset sweep %s %s acknowledged at edge %0d: 0x%03h reads %h after the reset, expected %h",
                             where, kind, ack_edge, address, readback, expected_readback));
          end
        end
        line = $sformatf("%s %s %s, %h", line, kind, text, read_case ? rdata : readback);
        if (!read_case) line = {line, ";"};
      end
      $display("reset sweep %s:%s", where, line);
    end
  endtask

  // A request dropped at clk_reg edge 1 to 4, before its acknowledge, then at the next edge a read,
  // a write or no request. The dropped request gets no acknowledge, and the next request its own. A
  // dropped write may take effect, but before the next request is performed.
  task automatic port_abandon(input logic [9:0] address, input logic dropped_we, input logic [9:0] dropped,
                              input logic [31:0] dropped_value, input logic [31:0] held, input logic [31:0] value,
                              input real phase);
    logic [31:0] rdata;
    logic [31:0] readback;
    logic [31:0] expected;
    logic [31:0] either;
    logic        acked;
    int unsigned start_count;
    int unsigned ack_count;
    string       where;
    string       follow;
    string       stray;
    string       text;
    either = dropped_we && dropped == address ? dropped_value : held;
    for (int drop = 1; drop <= 4; drop++) begin
      for (int follow_kind = 0; follow_kind < 3; follow_kind++) begin
        if (follow_kind == 0) follow = "read";
        else if (follow_kind == 1) follow = "write";
        else follow = "nothing";
        if (dropped_we) where = $sformatf("abandon phase %.1f ns: write of 0x%03h dropped after edge %0d", phase,
                                          dropped, drop);
        else where = $sformatf("abandon phase %.1f ns: read of 0x%03h dropped after edge %0d", phase, dropped, drop);
        register_write(address, held);
        repeat (8) @(posedge clk_reg);
        reg_edge_at_phase(phase);

        // request raised after edge 0 and dropped after edge drop
        #1;
        start_count = reg_edges;
        reg_we = dropped_we;
        reg_addr = dropped;
        reg_wdata = dropped_we ? dropped_value : 32'd0;
        reg_req = 1'b1;
        repeat (drop) @(posedge clk_reg);
        #1;
        if (reg_ack) report($sformatf("%s: acknowledged by then, not abandoned", where));
        reg_req = 1'b0;
        @(posedge clk_reg);
        #1;
        stray = "";
        if (reg_ack) begin
          report($sformatf("%s: reg_ack rose at edge %0d for it", where, drop + 1));
          stray = $sformatf("reg_ack rose at edge %0d with %h, ", drop + 1, reg_rdata);
        end

        // the next request, held until its acknowledge
        if (follow_kind < 2) begin
          reg_we = follow_kind == 1;
          reg_addr = address;
          reg_wdata = follow_kind == 1 ? value : 32'd0;
          reg_req = 1'b1;
          wait_acknowledge(4 * REG_TIMEOUT, acked, ack_count, rdata);
          if (!acked) begin
            report($sformatf("%s, then %s of 0x%03h: not acknowledged", where, follow, address));
          end else if (follow_kind == 1 ? rdata != 32'd0 : rdata != held && rdata != either) begin
            report($sformatf("%s, then %s of 0x%03h: acknowledged at edge %0d with %h", where, follow, address,
                             ack_count - start_count, rdata));
          end
          finish_handshake();
        end else begin
          wait_acknowledge(REG_TIMEOUT, acked, ack_count, rdata);
          if (acked) begin
            report($sformatf("%s, then nothing: reg_ack rose at edge %0d with no request, reg_rdata %h", where,
                             ack_count - start_count, rdata));
            @(posedge clk_reg);
          end
        end

        // the read-back shows the next write, or agrees with the next read
        register_read(address, readback);
        if (follow_kind == 1) expected = value;
        else if (follow_kind == 0 && acked && (rdata == held || rdata == either)) expected = rdata;
        else expected = readback == either ? either : held;
        if (readback != expected) begin
          report($sformatf("%s, then %s: 0x%03h reads %h, expected %h", where, follow, address, readback, expected));
        end
        if (acked) text = $sformatf("acknowledged at edge %0d with %h", ack_count - start_count, rdata);
        else text = "no acknowledge";
        $display("%s, then %s: %s%s; 0x%03h reads %h", where, follow, stray, text, address, readback);
      end
    end
    register_write(address, held);
  endtask

  // A register reset while reg_ack is high with reg_req held, and while a read or write is in flight
  // before its acknowledge, reg_req held through the reset. From the fourth clk_reg edge after
  // rst_reg_n falls until four edges after it rises reg_ack is low and reg_rdata 0, the cut access
  // gets no acknowledge, and the next requests are performed with their own results.
  task automatic port_register_reset(input logic [9:0] address, input logic [31:0] value, input logic [9:0] top,
                                     input logic [31:0] held, input logic [31:0] top_value, input real phase);
    logic [31:0] rdata;
    logic [31:0] readback;
    logic [31:0] expected;
    logic        acked;
    logic        ok;
    logic        write_case;
    logic        in_flight;
    logic        cut_acked;
    logic        window_bad;
    int unsigned ack_count;
    int          offset;
    int          rise;
    string       kind;
    string       where;
    for (int case_index = 0; case_index < 6; case_index++) begin
      write_case = case_index % 2 == 1;
      in_flight = case_index >= 2;
      offset = case_index >= 4 ? 1 : 0;
      if (write_case) kind = "write";
      else kind = "read";
      if (in_flight) where = $sformatf("register reset phase %.1f ns, %s of 0x%03h in flight, after edge %0d", phase,
                                       kind, address, offset);
      else where = $sformatf("register reset phase %.1f ns, %s of 0x%03h acknowledged", phase, kind, address);
      register_write(address, held);
      repeat (4) @(posedge clk_reg);
      reg_edge_at_phase(phase);

      // request held, and rst_reg_n falls after its acknowledge or before it
      #1;
      reg_we = write_case;
      reg_addr = address;
      reg_wdata = write_case ? value : 32'd0;
      reg_req = 1'b1;
      if (in_flight) begin
        repeat (offset) @(posedge clk_reg);
      end else begin
        wait_acknowledge(REG_TIMEOUT, acked, ack_count, rdata);
        if (!acked) report($sformatf("%s: no acknowledge before the reset", where));
        else if (rdata != (write_case ? 32'd0 : held)) report($sformatf("%s: reg_rdata %h", where, rdata));
        @(posedge clk_reg);
      end
      #(reg_period * 0.3);
      rst_reg_n = 1'b0;

      // reg_req held until two edges after the rise, then nothing until the next request
      cut_acked = 1'b0;
      window_bad = 1'b0;
      rise = REG_RESET_CYCLES;
      for (int i = 1; i <= rise + 16; i++) begin
        @(posedge clk_reg);
        #1;
        if (i >= 4 && i <= rise + 4 && (reg_ack || reg_rdata != 32'd0)) window_bad = 1'b1;
        if ((in_flight || i >= 4) && reg_ack) cut_acked = 1'b1;
        if (i == rise) begin
          #1;
          rst_reg_n = 1'b1;
        end
        if (i == rise + 2) reg_req = 1'b0;
      end
      if (window_bad) begin
        report($sformatf("%s: reg_ack or reg_rdata not 0 from the fourth edge after rst_reg_n fell to four after it rose",
                         where));
      end
      if (cut_acked) report($sformatf("%s: reg_ack rose for the access cut by the reset", where));

      // the next requests, each with its own result
      register_access(1'b0, top, '0, rdata, ok);
      if (ok && rdata != held) report($sformatf("%s: next read of 0x%03h gives %h, expected %h", where, top, rdata,
                                                held));
      register_write(top, top_value);
      register_read(top, readback);
      if (readback != top_value) report($sformatf("%s: 0x%03h reads %h after its write of %h", where, top, readback,
                                                  top_value));
      register_read(address, readback);
      expected = write_case ? value : held;
      if (readback != expected) report($sformatf("%s: 0x%03h reads %h, expected %h", where, address, readback,
                                                 expected));
      register_write(top, held);
      $display("%s: %s, next read %h, 0x%03h reads %h", where, cut_acked ? "acknowledged in the reset" :
               "no acknowledge in the reset", rdata, address, readback);
    end
  endtask

  // Latency from reg_req raised 1 ns after a clk_reg edge to the clk_reg edge that raises reg_ack,
  // the edge of the request being edge 0, over clk_reg phases stepped across a clk_core period
  int    latency_low[string];
  int    latency_high[string];
  int    latency_count[string];
  string latency_names[$];

  task automatic port_latency(input logic we, input logic [9:0] address, input logic [31:0] wdata,
                              input logic [31:0] expected, input logic [31:0] mask, input int steps,
                              input real step, input string name);
    logic [31:0] rdata;
    logic        acked;
    int unsigned start_count;
    int unsigned ack_count;
    int          low = 1000;
    int          high = 0;
    int          latency;
    string       key;
    if (we) key = {name, " write"};
    else key = {name, " read"};
    for (int i = 0; i < steps; i++) begin
      repeat (12) @(posedge clk_reg);
      reg_edge_at_phase(step * (i + 0.5));
      #1;
      start_count = reg_edges;
      reg_we = we;
      reg_addr = address;
      reg_wdata = we ? wdata : 32'd0;
      reg_req = 1'b1;
      wait_acknowledge(REG_TIMEOUT, acked, ack_count, rdata);
      latency = int'(ack_count - start_count);
      if (!acked) begin
        report($sformatf("latency %s 0x%03h: no acknowledge in %0d clk_reg cycles", key, address, REG_TIMEOUT));
      end else if (!we && (rdata & mask) != (expected & mask)) begin
        report($sformatf("latency %s 0x%03h: %h, expected %h under mask %h", key, address, rdata, expected, mask));
      end
      if (acked && latency < low) low = latency;
      if (acked && latency > high) high = latency;
      finish_handshake();
    end
    $display("latency %s 0x%03h: %0d to %0d clk_reg edges over %0d phases", key, address, low, high, steps);
    if (!latency_low.exists(key)) begin
      latency_names.push_back(key);
      latency_low[key] = low;
      latency_high[key] = high;
      latency_count[key] = 0;
    end
    if (low < latency_low[key]) latency_low[key] = low;
    if (high > latency_high[key]) latency_high[key] = high;
    latency_count[key] += steps;
  endtask

  // measurement of the sustained workload: every packet that the ingress takes is counted once
  task automatic measure(input logic [31:0] which);
    logic [31:0] now_cycle;
    logic [31:0] value;
    logic [31:0] taken;
    logic [31:0] dispatched;
    longint      elapsed;
    longint      delivered;
    register_read(10'h209, now_cycle);
    taken = '0;
    dispatched = '0;
    for (int address = 10'h210; address <= 10'h219; address++) begin
      register_read(address[9:0], value);
      if (address != 10'h214 && address != 10'h215) taken += value;
      if (address <= 10'h211) dispatched += value;
    end
    if (which == 0) begin
      measure_cycle = now_cycle;
      measure_a = taken;
      measure_b = dispatched;
      measure_words = u_egress.words;
      measure_packets = u_egress.packets;
      $display("measure: start at CYCLE %0d, %0d packets taken, %0d dispatched", now_cycle, taken, dispatched);
    end else begin
      elapsed = longint'(now_cycle - measure_cycle);
      delivered = longint'(u_egress.words - measure_words);
      $display("measure: %0d cycles, %0d packets taken on both paths, %0d dispatched, %0d words played",
               elapsed, taken - measure_a, dispatched - measure_b, delivered);
      if (elapsed > 0) begin
        $display("FIGURE ingress_words_per_kcycle %0d", (1000 * 18 * longint'(taken - measure_a)) / elapsed);
        $display("measure: egress words per kcycle %0d", (1000 * delivered) / elapsed);
      end else begin
        report("measure: CYCLE did not advance");
      end
    end
  endtask

  // run the control records
  initial begin
    string       file_name;
    operation_t  operation;
    logic [31:0] data;
    logic        ok;
    int          late;
    int          count;
    int          count_before;
    int          waited;
    longint      drain_cycle;

    for (int i = 0; i < OPERATIONS; i++) operations[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    file_name = $sformatf("tests/cases/%s/control.hex", test_name);
    $readmemh(file_name, operations);
    count = 0;
    for (int i = 0; i < OPERATIONS; i++) begin
      if (operations[i].code != OP_END) count = i + 1;
    end
    $display("run %s: %0d control records from %s", test_name, count, file_name);
    if (count == 0) begin
      $display("ERROR no control records for test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // both resets at their minimum length from the start state
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(core_period * 0.1);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) @(posedge clk_core);
    epoch_base[0] = cycle + 1;
    epoch = 8'd0;
    $display("cycle %0d: out of reset, epoch 0 begins", cycle);

    for (int i = 0; i < count; i++) begin
      operation = operations[i];
      case (operation.code)
        OP_WRITE: begin
          wait_until(operation.epoch, operation.time_, late);
          register_write(operation.address[9:0], operation.data);
        end
        OP_READ: begin
          wait_until(operation.epoch, operation.time_, late);
          register_read(operation.address[9:0], data);
          if (trace) $display("trace read cycle %0d 0x%03h %s = %h", cycle, operation.address,
                              label_text(operation.label), data);
          if ((data & operation.mask) != (operation.expect_ & operation.mask)) begin
            report($sformatf("read 0x%03h %s: %h, expected %h under mask %h", operation.address,
                             label_text(operation.label), data, operation.expect_, operation.mask));
          end
        end
        OP_READ_RANGE: begin
          wait_until(operation.epoch, operation.time_, late);
          register_read(operation.address[9:0], data);
          if (data < operation.expect_ || data > operation.extra) begin
            report($sformatf("read 0x%03h %s: %0d, expected %0d to %0d", operation.address,
                             label_text(operation.label), data, operation.expect_, operation.extra));
          end
        end
        OP_WAIT: begin
          wait_until(operation.epoch, operation.time_, late);
          if (late > 200) $display("cycle %0d: control records run %0d cycles behind the case", cycle, late);
        end
        OP_RESET_CORE: begin
          wait_until(operation.epoch, operation.time_, late);
          if (late > 0) report($sformatf("core reset starts %0d cycles late", late));
          $display("cycle %0d: rst_core_n low for %0d cycles", cycle + 1, operation.extra);
          pulse_core_reset(int'(operation.extra));
          if (operation.address != 0) register_read(operation.address[9:0], data);
          if (operation.address != 0 && data != operation.expect_) begin
            report($sformatf("read 0x%03h in the first cycle after rst_core_n: %h, expected %h", operation.address,
                             data, operation.expect_));
          end
        end
        OP_RESET_REG: begin
          wait_until(operation.epoch, operation.time_, late);
          $display("cycle %0d: rst_reg_n low for %0d clk_reg cycles", cycle + 1, operation.extra);
          pulse_reg_reset(int'(operation.extra));
          if (operation.address != 0) register_read(operation.address[9:0], data);
          if (operation.address != 0 && data != operation.expect_) begin
            report($sformatf("read 0x%03h in the first cycle after rst_reg_n: %h, expected %h", operation.address,
                             data, operation.expect_));
          end
        end
        OP_RESET_BOTH: begin
          wait_until(operation.epoch, operation.time_, late);
          $display("cycle %0d: both resets low", cycle + 1);
          fork
            pulse_core_reset(CORE_RESET_CYCLES);
            pulse_reg_reset(REG_RESET_CYCLES);
          join
        end
        OP_MBIST: begin
          wait_until(operation.epoch, operation.time_, late);
          if (late > 0) report($sformatf("MBIST start %0d cycles late", late));
          if (operation.data == 0) mbist_start_cycle = cycle + 1;
          $display("cycle %0d: mbist_start%s", cycle + 1, operation.data != 0 ? " again while running" : "");
          #1;
          mbist_start = 1'b1;
          @(posedge clk_core);
          #1;
          mbist_start = 1'b0;
        end
        OP_MBIST_WAIT: begin
          wait_until(operation.epoch, operation.time_, late);
          waited = 0;
          while (!mbist_done && waited < 40000) begin
            @(posedge clk_core);
            waited++;
          end
          if (!mbist_done) begin
            report("mbist_done not raised within 40000 cycles");
          end else begin
            mbist_figure = int'(cycle - mbist_start_cycle);
            if (operation.data == 0) begin
              $display("FIGURE mbist_cycles %0d", mbist_figure);
              first_mbist_figure = mbist_figure;
            end else begin
              $display("mbist: done after %0d cycles", mbist_figure);
              if (operation.data == 1 && mbist_figure != first_mbist_figure) begin
                report($sformatf("memory BIST took %0d cycles, the first run %0d", mbist_figure, first_mbist_figure));
              end
            end
            if (mbist_figure > 30000) report("memory BIST took more than 30000 cycles");
            if (mbist_figure < int'(operation.extra)) begin
              report($sformatf("memory BIST took %0d cycles, fewer than its %0d operations", mbist_figure,
                               operation.extra));
            end
            if (mbist_pass != operation.expect_[0]) begin
              report($sformatf("mbist_pass %0d, expected %0d", mbist_pass, operation.expect_[0]));
            end
          end
          u_egress.discard_optional(epoch);
          u_frequency.discard_optional(epoch);
        end
        OP_EPOCH: begin
          u_egress.close_epochs(operation.data[7:0]);
          epoch_base[operation.data[3:0]] = cycle + 1;
          epoch = operation.data[7:0];
          $display("cycle %0d: epoch %0d begins", cycle + 1, operation.data);
        end
        OP_MEASURE: begin
          wait_until(operation.epoch, operation.time_, late);
          measure(operation.data);
        end
        OP_DRAIN: begin
          wait_until(operation.epoch, operation.time_, late);
          waited = 0;
          drain_cycle = longint'(cycle);
          while (u_egress.pending(drain_cycle) > 0 && waited < int'(operation.extra)) begin
            repeat (32) @(posedge clk_core);
            waited += 32;
          end
          repeat (200) begin
            if (u_frequency.pending() > 0) @(posedge clk_core);
          end
          if (u_egress.pending(drain_cycle) > 0 || u_frequency.pending() > 0) begin
            report($sformatf("%0d packets and %0d frequency words still missing", u_egress.pending(drain_cycle),
                             u_frequency.pending()));
            u_egress.list_pending(12, drain_cycle);
            u_frequency.list_pending(12);
          end
          $display("cycle %0d: drained, %0d packets played, %0d frequency words", cycle, u_egress.packets,
                   u_frequency.updates);
        end
        OP_READY: begin
          stall_percent = int'(operation.data);
        end
        OP_REG_RESET_WALK: begin
          wait_until(operation.epoch, operation.time_, late);
          $display("cycle %0d: rst_reg_n in each of %0d cycles of a register %s", cycle, operation.data,
                   operation.extra[0] ? "read" : "write");
          register_reset_walk(int'(operation.data), operation.address != 0 ? operation.address[9:0] : 10'h205,
                              operation.mask != 0 ? operation.mask : 32'hFFFF_FFFF, operation.extra[0],
                              operation.expect_);
        end
        OP_CORE_RESET_WALK: begin
          wait_until(operation.epoch, operation.time_, late);
          $display("cycle %0d: rst_core_n in each of %0d cycles of a register read", cycle, operation.data);
          core_reset_walk(int'(operation.data), operation.address[9:0], operation.expect_);
        end
        OP_SUM_READ: begin
          wait_until(operation.epoch, operation.time_, late);
          register_read(operation.address[9:0], data);
          if (trace) $display("trace read cycle %0d 0x%03h for a sum = %h", cycle, operation.address, data);
          sum += data;
        end
        OP_SUM_CHECK: begin
          if (sum < operation.expect_ || sum > operation.extra) begin
            report($sformatf("sum %s: %0d, expected %0d to %0d", label_text(operation.label), sum, operation.expect_,
                             operation.extra));
          end
          sum = '0;
        end
        OP_PORT_RESET_SWEEP: begin
          wait_until(operation.epoch, operation.time_, late);
          $display("cycle %0d: rst_core_n in each of %0d clk_core cycles after a register request, phase %.1f ns",
                   cycle, operation.extra[31:16], real'(operation.extra[15:0]) / 1000.0);
          count_before = errors;
          port_reset_sweep(operation.address[9:0], operation.data, operation.mask, operation.expect_,
                           real'(operation.extra[15:0]) / 1000.0, int'(operation.extra[31:16]));
          $display("cycle %0d: reset sweep done, %0d errors", cycle, errors - count_before);
        end
        OP_PORT_ABANDON: begin
          wait_until(operation.epoch, operation.time_, late);
          $display("cycle %0d: register requests dropped before the acknowledge, phase %.1f ns", cycle,
                   real'(operation.extra[15:0]) / 1000.0);
          count_before = errors;
          port_abandon(operation.address[9:0], operation.extra[31], operation.extra[25:16], operation.expect_,
                       operation.data, operation.mask, real'(operation.extra[15:0]) / 1000.0);
          $display("cycle %0d: dropped requests done, %0d errors", cycle, errors - count_before);
        end
        OP_PORT_REG_RESET: begin
          wait_until(operation.epoch, operation.time_, late);
          $display("cycle %0d: rst_reg_n with reg_req held, after and before the acknowledge, phase %.1f ns", cycle,
                   real'(operation.extra[15:0]) / 1000.0);
          count_before = errors;
          port_register_reset(operation.address[9:0], operation.data, operation.extra[25:16], operation.mask,
                              operation.expect_, real'(operation.extra[15:0]) / 1000.0);
          $display("cycle %0d: register resets done, %0d errors", cycle, errors - count_before);
        end
        OP_LATENCY_WRITE, OP_LATENCY_READ: begin
          wait_until(operation.epoch, operation.time_, late);
          port_latency(operation.code == OP_LATENCY_WRITE, operation.address[9:0], operation.data,
                       operation.expect_, operation.mask, int'(operation.extra[31:16]),
                       real'(operation.extra[15:0]) / 1000.0, label_text(operation.label));
        end
        OP_NOTE: begin
          wait_until(operation.epoch, operation.time_, late);
          $display("cycle %0d: %s", cycle + 1, label_text(operation.label));
        end
        OP_SETTING: begin
          case (operation.address)
            16'd1: play_offset = operation.data;
            16'd2: late_extra = operation.data;
            16'd3: early_tolerance = operation.data;
            16'd4: watchdog_cycles = int'(operation.data);
            16'd5: stuck_case = operation.data;
            default: report($sformatf("unknown setting %0d", operation.address));
          endcase
        end
        default: report($sformatf("unknown control code %h", operation.code));
      endcase
    end

    // results
    if (stuck_models != stuck_case) begin
      report($sformatf("+sram_stuck names SRAMs %h, the case expects %h", stuck_models, stuck_case));
    end
    if (u_egress.pending(longint'(cycle) - 400 - longint'(late_extra)) > 0) begin
      report($sformatf("%0d packets due before cycle %0d never played",
                       u_egress.pending(longint'(cycle) - 400 - longint'(late_extra)), cycle - 400 - late_extra));
      u_egress.list_pending(12, longint'(cycle) - 400 - longint'(late_extra));
    end
    errors += u_path_a.errors + u_path_b.errors + u_egress.errors + u_frequency.errors;
    $display("played %0d packets (%0d AIS), %0d matched, %0d optional left out; %0d frequency words, %0d matched",
             u_egress.packets, u_egress.ais_packets, u_egress.matched, u_egress.skipped, u_frequency.updates,
             u_frequency.matched);
    if (u_egress.matched > 0) begin
      $display("playout lateness from %0d to %0d cycles", u_egress.worst_early, u_egress.worst_late);
    end
    // The update leaves at the end of loop step 7, eight cycles after the queue write, and the
    // control word reaches the ingress register one cycle after the port.
    if (u_frequency.latency_min < 1000000) begin
      $display("control word at the port to frequency word: %0d to %0d cycles", u_frequency.latency_min,
               u_frequency.latency_max);
      $display("merge latency seen at the ports: %0d cycles", u_frequency.latency_min - 9);
      if (u_frequency.latency_min - 9 > 9) report("merge latency over 9 cycles");
    end
    if (latency_names.size() > 0) begin
      $display("register port latency, reg_req raised 1 ns after clk_reg edge 0 to the edge that raises reg_ack:");
      $display("  access              min  max  accesses");
      foreach (latency_names[i]) begin
        string name;
        name = latency_names[i];
        while (name.len() < 18) name = {name, " "};
        $display("  %s %4d %4d %9d", name, latency_low[latency_names[i]], latency_high[latency_names[i]],
                 latency_count[latency_names[i]]);
      end
    end
    $display("%0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
