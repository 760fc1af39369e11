// Path ingress register and framing
module cem_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic        enable,
  input  logic        hold,

  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,

  // label towards the circuit map
  output logic        lookup_request,
  output logic [31:0] lookup_label,

  // framed word towards dispatch
  output logic        word_taken,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_last,
  output logic        word_bad,
  output logic [31:0] word_data,

  // counter pulses
  output logic        count_held,
  output logic        count_length_error
);

  localparam logic [4:0] LAST_INDEX = 5'd17;
  localparam logic [4:0] CUT_INDEX  = 5'd18;

  logic        synced;
  logic [4:0]  word_index;
  logic        packet_accept;
  logic        take;
  logic        accept_now;

  logic        valid_q;
  logic        last_q;
  logic        accept_q;
  logic [4:0]  index_q;
  logic [31:0] data_q;

  // take words only once framed after reset
  assign take = tvalid && synced && ready;

  // decide acceptance at the label
  assign accept_now = (word_index == 5'd0) ? (enable && !hold) : (packet_accept && !hold);

  // framing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced        <= 1'b0;
      word_index    <= 5'd0;
      packet_accept <= 1'b0;
    end else begin
      synced <= ready && (synced || !tvalid || tlast);

      if (!ready) begin
        word_index    <= 5'd0;
        packet_accept <= 1'b0;
      end else if (take) begin
        packet_accept <= accept_now;
        if (tlast) begin
          word_index <= 5'd0;
        end else if (word_index != CUT_INDEX) begin
          word_index <= word_index + 5'd1;
        end
      end else if (hold) begin
        packet_accept <= 1'b0;
      end
    end
  end

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      last_q   <= 1'b0;
      accept_q <= 1'b0;
      index_q  <= 5'd0;
    end else begin
      valid_q  <= take;
      last_q   <= tlast;
      accept_q <= accept_now;
      index_q  <= word_index;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= tdata;
  end

  // label lookup, skipped for a packet of one word
  assign lookup_request = valid_q && accept_q && (index_q == 5'd0) && !last_q;
  assign lookup_label   = data_q;

  // control word and payload, cut after word 17
  assign word_taken = valid_q;
  assign word_valid = valid_q && accept_q && (index_q != 5'd0) && (index_q != CUT_INDEX);
  assign word_first = (index_q == 5'd1);
  assign word_last  = last_q || (index_q == LAST_INDEX);
  assign word_bad   = word_last && !(last_q && (index_q == LAST_INDEX));
  assign word_data  = data_q;

  // counters
  assign count_held         = valid_q && !accept_q && (index_q == 5'd0);
  assign count_length_error = valid_q && accept_q && (index_q != CUT_INDEX) && word_bad;

endmodule
