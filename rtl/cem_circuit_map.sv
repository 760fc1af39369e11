// Circuit map lookup and register access
module cem_circuit_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mem_n,
  input  logic        hold,

  // lookups from the ingress registers
  input  logic        lookup_a_request,
  input  logic [31:0] lookup_a_label,
  input  logic        lookup_b_request,
  input  logic [31:0] lookup_b_label,

  // outcomes, three cycles after the SRAM slot
  output logic        outcome_a_valid,
  output logic        outcome_a_mapped,
  output logic [5:0]  outcome_a_tag,
  output logic        outcome_b_valid,
  output logic        outcome_b_mapped,
  output logic [5:0]  outcome_b_tag,
  output logic        outcome_b_skew,

  // counter pulses
  output logic        count_a_unmapped,
  output logic        count_b_unmapped,
  output logic        count_a_displaced,
  output logic        count_b_displaced,

  // register access, held until done
  input  logic        access_start,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // BIST side of the SRAM
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  output logic [31:0] sram_dout
);

  localparam int DEPTH = 3;
  localparam logic [2:0] FORCE_WAIT = 3'd4;

  logic        b_pending;
  logic [31:0] b_label;
  logic        access_waiting;
  logic [2:0]  access_wait;

  logic        b_request;
  logic [31:0] b_request_label;
  logic        force_access;
  logic        grant_a;
  logic        grant_b;
  logic        grant_access;
  logic        slip_b;
  logic        displace_a;
  logic        displace_b;

  logic        sram_men;
  logic        sram_wen;
  logic [7:0]  sram_addr;
  logic [31:0] sram_din;

  // slot pipeline, one entry per SRAM cycle
  logic [DEPTH-1:0] pipe_lookup;
  logic [DEPTH-1:0] pipe_path;
  logic [DEPTH-1:0] pipe_skew;
  logic [DEPTH-1:0] pipe_read;
  logic [23:0]      pipe_label [DEPTH];

  // displaced lookups follow the same delay
  logic [DEPTH-1:0] displaced_a;
  logic [DEPTH-1:0] displaced_b;

  logic        result_mapped;

  // path B request, new or slipped one cycle
  assign b_request       = b_pending || lookup_b_request;
  assign b_request_label = b_pending ? b_label : lookup_b_label;

  // arbitration, lookups first unless the access has waited four cycles
  assign force_access = access_waiting && !hold && (access_wait == FORCE_WAIT);
  assign grant_a      = lookup_a_request && !force_access;
  assign displace_a   = lookup_a_request && force_access;
  assign grant_b      = b_request && !lookup_a_request && !force_access;
  assign slip_b       = lookup_b_request && (lookup_a_request || force_access);
  assign displace_b   = b_pending && (force_access || lookup_a_request);
  assign grant_access = access_waiting && !hold && (force_access || (!lookup_a_request && !b_request));

  // SRAM inputs
  assign sram_men  = grant_a || grant_b || grant_access;
  assign sram_wen  = grant_access && access_write;
  assign sram_addr = grant_a ? lookup_a_label[7:0] : (grant_b ? b_request_label[7:0] : access_address);
  assign sram_din  = {access_wdata[31], 1'b0, access_wdata[29:0]};

  cem_sram_256x32 u_sram (
    .clk          (clk),
    .rst_mem_n    (rst_mem_n),
    .rst_n        (rst_n),
    .men          (sram_men),
    .wen          (sram_wen),
    .ren          (sram_men && !sram_wen),
    .addr         (sram_addr),
    .din          (sram_din),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .dout         (sram_dout)
  );

  // slipped path B label
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_pending <= 1'b0;
    end else begin
      b_pending <= slip_b;
    end
  end

  always_ff @(posedge clk) begin
    if (slip_b) begin
      b_label <= lookup_b_label;
    end
  end

  // register access wait count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_waiting <= 1'b0;
      access_wait    <= 3'd0;
    end else begin
      if (access_start) begin
        access_waiting <= 1'b1;
      end else if (grant_access || hold) begin
        access_waiting <= 1'b0;
      end

      if (!access_waiting || grant_access) begin
        access_wait <= 3'd0;
      end else if (access_wait != FORCE_WAIT) begin
        access_wait <= access_wait + 3'd1;
      end
    end
  end

  // slot pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_lookup <= '0;
      pipe_path   <= '0;
      pipe_skew   <= '0;
      pipe_read   <= '0;
      displaced_a <= '0;
      displaced_b <= '0;
    end else begin
      pipe_lookup <= {pipe_lookup[DEPTH-2:0], grant_a || grant_b};
      pipe_path   <= {pipe_path[DEPTH-2:0], grant_b};
      pipe_skew   <= {pipe_skew[DEPTH-2:0], grant_b && b_pending};
      pipe_read   <= {pipe_read[DEPTH-2:0], grant_access && !access_write};
      displaced_a <= {displaced_a[DEPTH-2:0], displace_a};
      displaced_b <= {displaced_b[DEPTH-2:0], displace_b};
    end
  end

  always_ff @(posedge clk) begin
    pipe_label[0] <= grant_a ? lookup_a_label[31:8] : b_request_label[31:8];
    for (int i = 1; i < DEPTH; i++) begin
      pipe_label[i] <= pipe_label[i-1];
    end
  end

  // compare the entry with the rest of the label
  assign result_mapped = sram_dout[31] && (sram_dout[23:0] == pipe_label[DEPTH-1]);

  assign outcome_a_valid  = (pipe_lookup[DEPTH-1] && !pipe_path[DEPTH-1]) || displaced_a[DEPTH-1];
  assign outcome_a_mapped = pipe_lookup[DEPTH-1] && !pipe_path[DEPTH-1] && result_mapped;
  assign outcome_a_tag    = sram_dout[29:24];
  assign outcome_b_valid  = (pipe_lookup[DEPTH-1] && pipe_path[DEPTH-1]) || displaced_b[DEPTH-1];
  assign outcome_b_mapped = pipe_lookup[DEPTH-1] && pipe_path[DEPTH-1] && result_mapped;
  assign outcome_b_tag    = sram_dout[29:24];
  assign outcome_b_skew   = displaced_b[DEPTH-1] || pipe_skew[DEPTH-1];

  assign count_a_unmapped  = pipe_lookup[DEPTH-1] && !pipe_path[DEPTH-1] && !result_mapped;
  assign count_b_unmapped  = pipe_lookup[DEPTH-1] && pipe_path[DEPTH-1] && !result_mapped;
  assign count_a_displaced = displace_a;
  assign count_b_displaced = displace_b;

  // register access completion, zero during MBIST
  assign access_done  = (access_waiting && hold) || (grant_access && access_write) || pipe_read[DEPTH-1];
  assign access_rdata = pipe_read[DEPTH-1] ? sram_dout : 32'd0;

endmodule
