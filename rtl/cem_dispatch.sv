// Path dispatch to the slices
module cem_dispatch #(
  parameter bit SLIP = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  // framed word from the ingress register
  input  logic        word_taken,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_bad,
  input  logic [31:0] word_data,

  // lookup outcome of the next packet
  input  logic        outcome_valid,
  input  logic        outcome_mapped,
  input  logic [5:0]  outcome_tag,
  input  logic        outcome_skew,

  // broadcast bus, one valid per slice
  output logic [3:0]  bus_valid,
  output logic        bus_first,
  output logic        bus_last,
  output logic        bus_bad,
  output logic [3:0]  bus_circuit,
  output logic [31:0] bus_data,
  output logic        bus_skew,

  output logic        count_packet
);

  localparam int STAGES = SLIP ? 3 : 2;

  typedef struct packed {
    logic        first;
    logic        last;
    logic        bad;
    logic [31:0] data;
  } word_t;

  logic [STAGES-1:0] stage_valid;
  word_t       stage [STAGES];
  logic        tap_valid;
  word_t       tap;

  logic        packet_mapped;
  logic [5:0]  packet_tag;
  logic        packet_fresh;

  logic        mapped_now;
  logic [5:0]  tag_now;
  logic        late_now;
  logic        skew_now;
  logic        fresh_now;
  logic        send;

  // delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= '{first: word_first, last: word_last, bad: word_bad, data: word_data};
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  // A slipped path stays one stage late until a cycle with no port word
  // reaches the late tap. Returning to the early tap at any other time
  // would close a gap, and could bring two control words of the path to a
  // slice one cycle apart.
  if (SLIP) begin : g_late
    logic [STAGES-1:0] stage_taken;
    logic              packet_skew;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_taken <= '0;
        packet_skew <= 1'b0;
      end else begin
        stage_taken <= {stage_taken[STAGES-2:0], word_taken};
        packet_skew <= skew_now;
      end
    end

    assign late_now = packet_skew && stage_taken[STAGES-1];
  end else begin : g_early
    assign late_now = 1'b0;
  end

  // outcome takes effect in the cycle it arrives
  assign mapped_now = outcome_valid ? outcome_mapped : packet_mapped;
  assign tag_now    = outcome_valid ? outcome_tag : packet_tag;
  assign skew_now   = SLIP && (outcome_valid ? (outcome_skew || late_now) : late_now);
  assign fresh_now  = outcome_valid || packet_fresh;

  // a slipped packet is read one stage later
  assign tap_valid = skew_now ? stage_valid[STAGES-1] : stage_valid[1];
  assign tap       = skew_now ? stage[STAGES-1] : stage[1];

  // a control word waits for its own outcome
  assign send = tap_valid && mapped_now && (fresh_now || !tap.first) && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_mapped <= 1'b0;
      packet_tag    <= 6'd0;
      packet_fresh  <= 1'b0;
    end else begin
      packet_mapped <= mapped_now;
      packet_tag    <= tag_now;
      packet_fresh  <= fresh_now && !(tap_valid && tap.first);
    end
  end

  // dispatch register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        bus_valid[s] <= send && (tag_now[5:4] == s[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_first   <= tap.first;
    bus_last    <= tap.last;
    bus_bad     <= tap.bad;
    bus_circuit <= tag_now[3:0];
    bus_data    <= tap.data;
    bus_skew    <= skew_now;
  end

  assign count_packet = send && tap.first;

endmodule
