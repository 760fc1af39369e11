// Descriptor rings with heads in flip-flops
module cem_descriptor_ring #(
  parameter int CIRCUITS = 16,
  parameter int TIME_WIDTH = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_mem_n,
  input  logic                  enable,
  input  logic                  clear,

  input  logic                  write_valid,
  input  logic [3:0]            write_circuit,
  input  logic                  write_ais,
  input  logic                  write_path,
  input  logic [2:0]            write_slot,
  input  logic [TIME_WIDTH-1:0] write_due,

  input  logic                  consume_valid,
  input  logic [3:0]            consume_circuit,

  output logic [15:0]           full,
  output logic [63:0]           counts,
  output logic                  release_block,

  output logic                  winner_valid,
  output logic [3:0]            winner_circuit,
  output logic [TIME_WIDTH-1:0] winner_due,
  output logic                  winner_ais,
  output logic                  winner_path,
  output logic [2:0]            winner_slot,

  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [7:0]            bist_addr,
  input  logic [1:0]            bist_pattern,
  output logic [31:0]           dout
);

  localparam int MSB = TIME_WIDTH - 1;
  localparam int DUE_LOW = 0;
  localparam int SLOT_LOW = 24;
  localparam int PATH_BIT = 27;
  localparam int AIS_BIT = 28;

  logic [3:0]            read_pointer  [16];
  logic [3:0]            write_pointer [16];
  logic [3:0]            count         [16];
  logic                  head_valid    [16];
  logic [TIME_WIDTH-1:0] head_due      [16];
  logic [4:0]            head_fields   [16];
  logic                  order         [16][16];
  logic [15:0]           first;

  logic                  refill_pending;
  logic [3:0]            refill_circuit;
  logic                  refill_issue;
  logic                  fetch_valid [3];
  logic [3:0]            fetch_circuit [3];

  logic                  load_valid;
  logic [3:0]            load_circuit;
  logic [TIME_WIDTH-1:0] load_due;
  logic [4:0]            load_fields;
  logic                  load_not_after  [16];
  logic                  load_not_before [16];
  logic [TIME_WIDTH-1:0] load_difference [16];

  logic                  sram_write;
  logic                  sram_read;
  logic [7:0]            sram_address;
  logic [31:0]           sram_data;

  // count descriptors per ring
  for (genvar c = 0; c < 16; c++) begin : g_pointer
    if (c < CIRCUITS) begin : g_used
      logic [3:0] read_q;
      logic [3:0] write_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_q  <= '0;
          write_q <= '0;
        end else if (clear) begin
          read_q  <= '0;
          write_q <= '0;
        end else begin
          if (write_valid && (write_circuit == 4'(c))) begin
            write_q <= write_q + 4'd1;
          end
          if (consume_valid && (consume_circuit == 4'(c))) begin
            read_q <= read_q + 4'd1;
          end
        end
      end

      assign read_pointer[c]  = read_q;
      assign write_pointer[c] = write_q;
    end else begin : g_unused
      assign read_pointer[c]  = '0;
      assign write_pointer[c] = '0;
    end
    assign count[c]         = write_pointer[c] - read_pointer[c];
    assign full[c]          = (count[c] == 4'd15);
    assign counts[4*c +: 4] = count[c];
  end

  // share the SRAM port, releases first
  assign refill_issue = enable && refill_pending && !write_valid;
  assign sram_write   = enable && write_valid;
  assign sram_read    = refill_issue;
  assign sram_address = sram_write ? {write_circuit, write_pointer[write_circuit]}
                                   : {refill_circuit, read_pointer[refill_circuit]};
  assign sram_data    = {3'b000, write_ais, write_path, write_slot, 24'(write_due)};

  cem_sram_256x32 u_sram (
    .clk          (clk),
    .rst_mem_n    (rst_mem_n),
    .rst_n        (rst_n),
    .men          (sram_write || sram_read),
    .wen          (sram_write),
    .ren          (sram_read),
    .addr         (sram_address),
    .din          (sram_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .dout         (dout)
  );

  // A fetch returns three cycles after its read. Releases pause while one is
  // pending or in flight, so that no release loads a head in the cycle the
  // fetched one arrives.
  assign release_block = refill_pending || fetch_valid[0] || fetch_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill_pending   <= 1'b0;
      refill_circuit   <= '0;
      fetch_valid[0]   <= 1'b0;
      fetch_valid[1]   <= 1'b0;
      fetch_valid[2]   <= 1'b0;
      fetch_circuit[0] <= '0;
      fetch_circuit[1] <= '0;
      fetch_circuit[2] <= '0;
    end else if (clear) begin
      refill_pending <= 1'b0;
      fetch_valid[0] <= 1'b0;
      fetch_valid[1] <= 1'b0;
      fetch_valid[2] <= 1'b0;
    end else begin
      if (consume_valid) begin
        refill_pending <= (count[consume_circuit] != 4'd1) || (write_valid && (write_circuit == consume_circuit));
        refill_circuit <= consume_circuit;
      end else if (refill_issue) begin
        refill_pending <= 1'b0;
      end
      fetch_valid[0]   <= refill_issue;
      fetch_circuit[0] <= refill_circuit;
      fetch_valid[1]   <= fetch_valid[0];
      fetch_circuit[1] <= fetch_circuit[0];
      fetch_valid[2]   <= fetch_valid[1];
      fetch_circuit[2] <= fetch_circuit[1];
    end
  end

  // load a head from a fetch or a release
  always_comb begin
    if (fetch_valid[2]) begin
      load_valid   = 1'b1;
      load_circuit = fetch_circuit[2];
      load_due     = TIME_WIDTH'(dout[DUE_LOW +: 24]);
      load_fields  = {dout[AIS_BIT], dout[PATH_BIT], dout[SLOT_LOW +: 3]};
    end else begin
      load_valid   = write_valid && (count[write_circuit] == 4'd0);
      load_circuit = write_circuit;
      load_due     = write_due;
      load_fields  = {write_ais, write_path, write_slot};
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_head
    if (c < CIRCUITS) begin : g_used
      logic                  valid_q;
      logic [TIME_WIDTH-1:0] due_q;
      logic [4:0]            fields_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else if (clear) begin
          valid_q <= 1'b0;
        end else if (load_valid && (load_circuit == 4'(c))) begin
          valid_q <= 1'b1;
        end else if (consume_valid && (consume_circuit == 4'(c))) begin
          valid_q <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (load_valid && (load_circuit == 4'(c))) begin
          due_q    <= load_due;
          fields_q <= load_fields;
        end
      end

      assign head_valid[c]  = valid_q;
      assign head_due[c]    = due_q;
      assign head_fields[c] = fields_q;
    end else begin : g_unused
      assign head_valid[c]  = 1'b0;
      assign head_due[c]    = '0;
      assign head_fields[c] = '0;
    end

    // compare loaded head with this one
    assign load_difference[c] = load_due - head_due[c];
    assign load_not_after[c]  = load_difference[c][MSB] || (load_difference[c] == '0);
    assign load_not_before[c] = !load_difference[c][MSB];
  end

  // order[i][j], i < j: head i is due no later than head j
  for (genvar i = 0; i < 16; i++) begin : g_row
    for (genvar j = 0; j < 16; j++) begin : g_column
      if ((i < j) && (j < CIRCUITS)) begin : g_pair
        logic order_q;

        always_ff @(posedge clk) begin
          if (load_valid && (load_circuit == 4'(i))) begin
            order_q <= load_not_after[j];
          end else if (load_valid && (load_circuit == 4'(j))) begin
            order_q <= load_not_before[i];
          end
        end

        assign order[i][j] = order_q;
      end else begin : g_none
        assign order[i][j] = 1'b0;
      end
    end
  end

  // find earliest head, lowest circuit on ties
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      first[i] = head_valid[i];
      for (int j = 0; j < 16; j++) begin
        if ((j > i) && head_valid[j] && !order[i][j]) begin
          first[i] = 1'b0;
        end
        if ((j < i) && head_valid[j] && order[j][i]) begin
          first[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner_circuit = '0;
    for (int i = 0; i < 16; i++) begin
      if (first[i]) begin
        winner_circuit = winner_circuit | 4'(i);
      end
    end
  end

  assign winner_valid = |first;
  assign winner_due   = head_due[winner_circuit];
  assign winner_ais   = head_fields[winner_circuit][4];
  assign winner_path  = head_fields[winner_circuit][3];
  assign winner_slot  = head_fields[winner_circuit][2:0];

endmodule
