// Reset synchronizer with early memory-enable reset
module cem_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_mem_n,
  output logic rst_n
);

  logic synced_n;
  logic delay_q;
  logic late_q;

  // Take both edges of the port through the synchronizer, so that reset
  // assertion also lands on a clock edge and never inside an SRAM's
  // setup or hold window.
  cem_sync #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_in_n),
    .q     (synced_n)
  );

  // hold the rest of the domain two cycles behind the memory enables
  always_ff @(posedge clk) begin
    delay_q <= synced_n;
    late_q  <= delay_q;
  end

  // scan controls every reset in test mode
  assign rst_mem_n = test_mode ? rst_in_n : synced_n;
  assign rst_n     = test_mode ? rst_in_n : late_q;

endmodule
