// Slice registers on the register bus
module cem_slice_registers #(
  parameter int CIRCUITS = 16,
  parameter int TIME_WIDTH = 24
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              rb_req,
  input  logic              rb_we,
  input  logic [5:0]        rb_addr,
  input  logic [31:0]       rb_wdata,
  output logic              rb_ack,
  output logic [31:0]       rb_rdata,

  input  logic              count_twin,
  input  logic              count_late,
  input  logic              count_overflow,
  input  logic              count_lost,
  input  logic              count_restart,
  input  logic              count_played,
  input  logic [1:0]        count_bad_copy,
  input  logic              count_out_of_range,
  input  logic [3:0]        count_restart_drops,

  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [4:0]        bist_memory_fail,

  input  logic [16*16-1:0]  release_points,
  input  logic [15:0]       started_flags,
  input  logic [16*32-1:0]  windows,
  input  logic [63:0]       ring_counts,

  output logic [15:0]       enable,
  output logic [16*18-1:0]  target,
  output logic [16*16-1:0]  period,
  output logic [16*16-1:0]  allowance,
  output logic [TIME_WIDTH-1:0] now
);

  localparam int COUNTERS = 9;
  localparam logic [5:0] CONFIG_BASE    = 6'h00;
  localparam logic [5:0] TIMING_BASE    = 6'h10;
  localparam logic [5:0] COUNTER_BASE   = 6'h20;
  localparam logic [5:0] MBIST_STATUS   = 6'h29;
  localparam logic [5:0] TIME           = 6'h2A;
  localparam logic [5:0] CIRCUIT_SELECT = 6'h2B;
  localparam logic [5:0] CIRCUIT_STATE  = 6'h2C;

  logic        request;
  logic        write;
  logic [5:0]  address;
  logic [31:0] write_data;
  logic [31:0] read_value;
  logic [31:0] counter [COUNTERS];
  logic [3:0]  increment [COUNTERS];
  logic [3:0]  selected;
  logic [31:0] config_word [16];
  logic [31:0] timing_word [16];
  logic [31:0] selected_window;
  logic [31:0] cycle;
  logic [3:0]  selected_entries;

  // register the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= rb_req;
    end
  end

  always_ff @(posedge clk) begin
    write      <= rb_we;
    address    <= rb_addr;
    write_data <= rb_wdata;
  end

  // hold circuit configuration
  for (genvar c = 0; c < 16; c++) begin : g_circuit
    if (c < CIRCUITS) begin : g_used
      logic        enable_q;
      logic [17:0] target_q;
      logic [15:0] period_q;
      logic [15:0] allowance_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_q    <= 1'b0;
          target_q    <= '0;
          period_q    <= '0;
          allowance_q <= '0;
        end else if (request && write) begin
          if (address == CONFIG_BASE + 6'(c)) begin
            enable_q <= write_data[31];
            target_q <= write_data[17:0];
          end
          if (address == TIMING_BASE + 6'(c)) begin
            period_q    <= write_data[15:0];
            allowance_q <= write_data[31:16];
          end
        end
      end

      assign enable[c]              = enable_q;
      assign target[18*c +: 18]     = target_q;
      assign period[16*c +: 16]     = period_q;
      assign allowance[16*c +: 16]  = allowance_q;
      assign config_word[c]         = {enable_q, 13'd0, target_q};
      assign timing_word[c]         = {allowance_q, period_q};
    end else begin : g_unused
      assign enable[c]              = 1'b0;
      assign target[18*c +: 18]     = '0;
      assign period[16*c +: 16]     = '0;
      assign allowance[16*c +: 16]  = '0;
      assign config_word[c]         = '0;
      assign timing_word[c]         = '0;
    end
  end

  // count events, clear on any write
  assign increment[0] = 4'(count_twin);
  assign increment[1] = 4'(count_late);
  assign increment[2] = 4'(count_overflow);
  assign increment[3] = 4'(count_lost);
  assign increment[4] = 4'(count_restart);
  assign increment[5] = 4'(count_played);
  assign increment[6] = 4'(count_bad_copy);
  assign increment[7] = 4'(count_out_of_range);
  assign increment[8] = count_restart_drops;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[k] <= '0;
      end else if (request && write && (address == COUNTER_BASE + 6'(k))) begin
        counter[k] <= '0;
      end else begin
        counter[k] <= counter[k] + 32'(increment[k]);
      end
    end
  end

  // count cycles, hold circuit select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle    <= '0;
      selected <= '0;
    end else begin
      cycle <= cycle + 32'd1;
      if (request && write && (address == CIRCUIT_SELECT)) begin
        selected <= write_data[3:0];
      end
    end
  end

  assign now = cycle[TIME_WIDTH-1:0];

  // count entries of the selected circuit
  assign selected_window = windows[32*selected +: 32];

  always_comb begin
    selected_entries = '0;
    for (int slot = 0; slot < 8; slot++) begin
      selected_entries = selected_entries + 4'(|selected_window[4*slot +: 4]);
    end
  end

  // select read data
  always_comb begin
    read_value = '0;
    case (address[5:4])
      2'd0: read_value = config_word[address[3:0]];
      2'd1: read_value = timing_word[address[3:0]];
      2'd2: begin
        if (address[3:0] < 4'(COUNTERS)) begin
          read_value = counter[address[3:0]];
        end else if (address == MBIST_STATUS) begin
          read_value = {25'd0, bist_memory_fail, bist_fail, bist_done};
        end else if (address == TIME) begin
          read_value = cycle;
        end else if (address == CIRCUIT_SELECT) begin
          read_value = {28'd0, selected};
        end else if (address == CIRCUIT_STATE) begin
          read_value = {4'd0, selected_entries, ring_counts[4*selected +: 4], 3'd0,
                        started_flags[selected], release_points[16*selected +: 16]};
        end
      end
      default: read_value = '0;
    endcase
  end

  // acknowledge one cycle after the request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack   <= request;
      rb_rdata <= (request && !write) ? read_value : 32'd0;
    end
  end

endmodule
