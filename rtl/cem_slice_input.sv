// Dispatch input registers
module cem_slice_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pa_valid,
  input  logic        pa_first,
  input  logic        pa_last,
  input  logic        pa_bad,
  input  logic [3:0]  pa_circuit,
  input  logic [31:0] pa_data,
  input  logic        pb_valid,
  input  logic        pb_first,
  input  logic        pb_last,
  input  logic        pb_bad,
  input  logic [3:0]  pb_circuit,
  input  logic [31:0] pb_data,

  output logic        a_valid,
  output logic        a_first,
  output logic        a_last,
  output logic        a_bad,
  output logic [3:0]  a_circuit,
  output logic [31:0] a_data,
  output logic        b_valid,
  output logic        b_first,
  output logic        b_last,
  output logic        b_bad,
  output logic [3:0]  b_circuit,
  output logic [31:0] b_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= pa_valid;
      b_valid <= pb_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_first   <= pa_first;
    a_last    <= pa_last;
    a_bad     <= pa_bad;
    a_circuit <= pa_circuit;
    a_data    <= pa_data;
    b_first   <= pb_first;
    b_last    <= pb_last;
    b_bad     <= pb_bad;
    b_circuit <= pb_circuit;
    b_data    <= pb_data;
  end

endmodule
