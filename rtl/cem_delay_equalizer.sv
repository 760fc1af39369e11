// Delay equalizer and playout
module cem_delay_equalizer #(
  parameter int TIME_WIDTH = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hold,
  input  logic [TIME_WIDTH-1:0] now,
  input  logic                  po_ready,

  input  logic                  winner_valid,
  input  logic [3:0]            winner_circuit,
  input  logic [TIME_WIDTH-1:0] winner_due,
  input  logic                  winner_ais,
  input  logic                  winner_path,
  input  logic [2:0]            winner_slot,

  output logic                  consume_valid,
  output logic [3:0]            consume_circuit,

  output logic                  read_valid,
  output logic                  read_path,
  output logic [3:0]            read_circuit,
  output logic [2:0]            read_slot,
  output logic [2:0]            read_word,
  input  logic [63:0]           read_data,

  output logic                  free_valid,
  output logic [3:0]            free_circuit,
  output logic                  free_path,
  output logic [2:0]            free_slot,

  output logic                  po_valid,
  output logic                  po_last,
  output logic [3:0]            po_circuit,
  output logic [31:0]           po_data,
  output logic                  count_played
);

  localparam int MSB = TIME_WIDTH - 1;
  localparam logic [4:0] LAST_READ  = 5'd14;
  localparam logic [4:0] FIRST_WORD = 5'd3;
  localparam logic [4:0] LAST_WORD  = 5'd18;
  localparam logic [4:0] DONE       = 5'd19;

  logic                  grant;
  logic [TIME_WIDTH-1:0] lateness;
  logic                  chosen_valid;
  logic [3:0]            chosen_circuit;
  logic                  chosen_ais;
  logic                  chosen_path;
  logic [2:0]            chosen_slot;
  logic                  start;
  logic                  playing;
  logic [4:0]            phase;
  logic [3:0]            circuit;
  logic                  ais;
  logic                  path;
  logic [2:0]            slot;
  logic                  issued [3];
  logic [31:0]           high_word;
  logic                  high_valid;
  logic                  word_phase;

  // register the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 1'b0;
    end else begin
      grant <= po_ready;
    end
  end

  // Choose the earliest head in the cycle the grant is on the port, and
  // play it from the grant register if it was due then. Nothing is chosen
  // while held, so that no head chosen before the ring clear at the end of
  // memory BIST can start a packet after it.
  assign lateness = now - winner_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid   <= 1'b0;
      chosen_circuit <= '0;
      chosen_ais     <= 1'b0;
      chosen_path    <= 1'b0;
      chosen_slot    <= '0;
    end else begin
      chosen_valid   <= winner_valid && !lateness[MSB] && !hold;
      chosen_circuit <= winner_circuit;
      chosen_ais     <= winner_ais;
      chosen_path    <= winner_path;
      chosen_slot    <= winner_slot;
    end
  end

  assign start = grant && !playing && !hold && chosen_valid;

  assign consume_valid   = start;
  assign consume_circuit = chosen_circuit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      playing <= 1'b0;
      phase   <= '0;
      circuit <= '0;
      ais     <= 1'b0;
      path    <= 1'b0;
      slot    <= '0;
    end else if (start) begin
      playing <= 1'b1;
      phase   <= '0;
      circuit <= chosen_circuit;
      ais     <= chosen_ais;
      path    <= chosen_path;
      slot    <= chosen_slot;
    end else if (playing) begin
      phase   <= phase + 5'd1;
      playing <= (phase != DONE);
    end
  end

  // one 64-bit read every other cycle, none while held
  assign read_valid   = playing && !ais && !hold && !phase[0] && (phase <= LAST_READ);
  assign read_path    = path;
  assign read_circuit = circuit;
  assign read_slot    = slot;
  assign read_word    = phase[3:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued[0] <= 1'b0;
      issued[1] <= 1'b0;
      issued[2] <= 1'b0;
    end else begin
      issued[0] <= read_valid;
      issued[1] <= issued[0];
      issued[2] <= issued[1];
    end
  end

  // free the slot after its last read
  assign free_valid   = playing && !ais && (phase == LAST_READ);
  assign free_circuit = circuit;
  assign free_path    = path;
  assign free_slot    = slot;

  // send words, all ones for AIS or cut reads
  assign word_phase = playing && (phase >= FIRST_WORD) && (phase <= LAST_WORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      po_valid     <= 1'b0;
      po_last      <= 1'b0;
      po_circuit   <= '0;
      count_played <= 1'b0;
    end else begin
      po_valid     <= word_phase;
      po_last      <= word_phase && (phase == LAST_WORD);
      po_circuit   <= circuit;
      count_played <= word_phase && (phase == LAST_WORD);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      po_data <= '0;
    end else if (word_phase && phase[0]) begin
      po_data <= issued[2] ? read_data[31:0] : 32'hFFFF_FFFF;
    end else if (word_phase) begin
      po_data <= high_valid ? high_word : 32'hFFFF_FFFF;
    end
  end

  always_ff @(posedge clk) begin
    if (word_phase && phase[0]) begin
      high_word  <= read_data[63:32];
      high_valid <= issued[2];
    end
  end

endmodule
