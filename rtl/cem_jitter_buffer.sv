// Jitter buffer, two banks per path
module cem_jitter_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_mem_n,
  input  logic         enable,

  input  logic [1:0]   write_valid,
  input  logic [7:0]   write_circuit,
  input  logic [5:0]   write_slot,
  input  logic [7:0]   write_index,
  input  logic [63:0]  write_data,

  input  logic         read_valid,
  input  logic         read_path,
  input  logic [3:0]   read_circuit,
  input  logic [2:0]   read_slot,
  input  logic [2:0]   read_word,
  output logic [63:0]  read_data,

  input  logic         bist_en,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [3:0]   bist_men,
  input  logic [8:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  output logic [255:0] bank_dout
);

  logic        pair_write [2];
  logic [8:0]  pair_address [2];
  logic        pair_bank [2];
  logic        pair_conflict [2];
  logic [31:0] low_word [2];
  logic        held_valid;
  logic        held_path;
  logic [31:0] held_word;
  logic [8:0]  held_address;
  logic        held_bank;
  logic        bank_write_now [2];
  logic        bank_write_bank [2];
  logic [8:0]  bank_write_address [2];
  logic [63:0] bank_write_data [2];
  logic [8:0]  read_address;
  logic [1:0]  read_bank_delay [3];
  logic [63:0] bank_data [4];

  assign read_address = {read_circuit, read_slot[2:1], read_word};

  // pack two payload words into one write
  for (genvar path = 0; path < 2; path++) begin : g_path
    assign pair_write[path]    = write_valid[path] && write_index[4*path];
    assign pair_address[path]  = {write_circuit[4*path +: 4], write_slot[3*path+1 +: 2], write_index[4*path+1 +: 3]};
    assign pair_bank[path]     = write_slot[3*path];
    assign pair_conflict[path] = read_valid && (read_path == path[0]) && (read_slot[0] == pair_bank[path]);

    always_ff @(posedge clk) begin
      if (write_valid[path] && !write_index[4*path]) begin
        low_word[path] <= write_data[32*path +: 32];
      end
    end

    always_comb begin
      if (held_valid && (held_path == path[0])) begin
        bank_write_now[path]     = enable;
        bank_write_bank[path]    = held_bank;
        bank_write_address[path] = held_address;
        bank_write_data[path]    = {held_word, low_word[path]};
      end else begin
        bank_write_now[path]     = enable && pair_write[path] && !pair_conflict[path];
        bank_write_bank[path]    = pair_bank[path];
        bank_write_address[path] = pair_address[path];
        bank_write_data[path]    = {write_data[32*path +: 32], low_word[path]};
      end
    end
  end

  // A playout read takes the bank first, and the pair waits one cycle.
  // Reads come every other cycle and pairs at most every other cycle, so a
  // held pair always finds the next cycle free. Only the path being played
  // can meet a read, so one held pair serves both paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= enable && ((pair_write[0] && pair_conflict[0]) || (pair_write[1] && pair_conflict[1]));
    end
  end

  always_ff @(posedge clk) begin
    held_path    <= read_path;
    held_word    <= write_data[32*read_path +: 32];
    held_address <= pair_address[read_path];
    held_bank    <= pair_bank[read_path];
  end

  // banks A0, A1, B0, B1
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here  = enable && read_valid && (read_path == bank[1]) && (read_slot[0] == bank[0]);
    assign write_here = bank_write_now[bank/2] && (bank_write_bank[bank/2] == bank[0]);

    cem_sram_512x64 u_sram (
      .clk          (clk),
      .rst_mem_n    (rst_mem_n),
    .rst_n        (rst_n),
      .men          (read_here || write_here),
      .wen          (write_here),
      .ren          (read_here),
      .addr         (read_here ? read_address : bank_write_address[bank/2]),
      .din          (bank_write_data[bank/2]),
      .bist_en      (bist_en),
      .bist_men     (bist_men[bank]),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .dout         (bank_data[bank])
    );

    assign bank_dout[64*bank +: 64] = bank_data[bank];
  end

  // select the bank read three cycles ago
  always_ff @(posedge clk) begin
    read_bank_delay[0] <= {read_path, read_slot[0]};
    read_bank_delay[1] <= read_bank_delay[0];
    read_bank_delay[2] <= read_bank_delay[1];
  end

  assign read_data = bank_data[read_bank_delay[2]];

endmodule
