// Playout grant, egress FIFO and stream
module cem_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic        hold,

  // grant pulses to the slices
  output logic [3:0]  po_ready,

  // playout words straight from the slices' output registers
  input  logic [3:0]  po_valid,
  input  logic [3:0]  po_last,
  input  logic [15:0] po_circuit,
  input  logic [127:0] po_data,

  // framer stream
  output logic [31:0] eg_tdata,
  output logic [5:0]  eg_tdest,
  output logic        eg_tvalid,
  output logic        eg_tlast,
  input  logic        eg_tready
);

  localparam int DEPTH = 16;
  localparam logic [3:0] TIMEOUT = 4'd12;

  // capture registers, one per slice
  logic [3:0]  capture_valid;
  logic [3:0]  capture_last;
  logic [3:0]  capture_circuit [4];
  logic [31:0] capture_data [4];

  // grant state
  logic        waiting;
  logic [1:0]  granted;
  logic [3:0]  timer;
  logic        started;
  logic        grant_now;
  logic        word_in;
  logic        word_last;
  logic        finish;

  // FIFO of one packet
  logic [31:0] fifo_data [DEPTH];
  logic [DEPTH-1:0] fifo_last;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fifo_count;
  logic [5:0]  fifo_tag;
  logic        fifo_read;

  // capture the slices' playout outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
    end else begin
      capture_valid <= po_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      capture_last[s]    <= po_last[s];
      capture_circuit[s] <= po_circuit[4*s +: 4];
      capture_data[s]    <= po_data[32*s +: 32];
    end
  end

  // only the granted slice is heard
  assign word_in   = waiting && capture_valid[granted];
  assign word_last = capture_last[granted];

  // grant when a whole packet fits
  assign grant_now = !waiting && ready && !hold && (fifo_count == 5'd0);
  assign finish    = waiting && (word_in ? word_last : (!started && timer == TIMEOUT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      po_ready <= 4'd0;
      waiting  <= 1'b0;
      granted  <= 2'd0;
      timer    <= 4'd0;
      started  <= 1'b0;
    end else begin
      po_ready <= grant_now ? (4'd1 << granted) : 4'd0;

      if (grant_now) begin
        waiting <= 1'b1;
        timer   <= 4'd0;
        started <= 1'b0;
      end else if (finish) begin
        waiting <= 1'b0;
        granted <= granted + 2'd1;
      end else if (waiting) begin
        if (word_in) begin
          started <= 1'b1;
        end
        if (timer != TIMEOUT) begin
          timer <= timer + 4'd1;
        end
      end
    end
  end

  // FIFO
  assign fifo_read = (fifo_count != 5'd0) && (!eg_tvalid || eg_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fifo_count    <= 5'd0;
      fifo_tag      <= 6'd0;
    end else begin
      if (word_in) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (word_in && !started) begin
        fifo_tag <= {granted, capture_circuit[granted]};
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fifo_count <= fifo_count + {4'd0, word_in} - {4'd0, fifo_read};
    end
  end

  always_ff @(posedge clk) begin
    if (word_in) begin
      fifo_data[write_pointer] <= capture_data[granted];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_last <= '0;
    end else if (word_in) begin
      fifo_last[write_pointer] <= word_last;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_tvalid <= 1'b0;
      eg_tlast  <= 1'b0;
      eg_tdest  <= 6'd0;
      eg_tdata  <= 32'd0;
    end else if (fifo_read) begin
      eg_tvalid <= 1'b1;
      eg_tlast  <= fifo_last[read_pointer];
      eg_tdest  <= fifo_tag;
      eg_tdata  <= fifo_data[read_pointer];
    end else if (eg_tready) begin
      eg_tvalid <= 1'b0;
    end
  end

endmodule
