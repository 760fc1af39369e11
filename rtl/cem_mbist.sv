// March C- memory BIST controller
module cem_mbist #(
  parameter int                  MEMORIES = 5,
  parameter logic [MEMORIES-1:0] WIDE     = 5'b01111
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  output logic                     done,
  output logic                     fail,
  output logic [MEMORIES-1:0]      memory_fail,
  output logic                     bist_en,
  output logic                     bist_wen,
  output logic                     bist_ren,
  output logic [MEMORIES-1:0]      bist_men,
  output logic [8:0]               bist_addr,
  output logic [1:0]               bist_pattern,
  input  logic [64*MEMORIES-1:0]   rdata
);

  // A read leaves these outputs in cycle t, reaches the SRAM pins through
  // the wrapper's input register in t+1, is clocked into the SRAM at the end
  // of t+1 and lands in the wrapper's read-data register in t+3.
  localparam int READ_LATENCY = 3;

  // Run 256 words when every memory is narrow
  localparam logic [8:0] LAST_ADDRESS = (|WIDE) ? 9'd511 : 9'd255;

  // The wait counts keep every enable low in the two cycles before a
  // bist_en change, in the cycle of the change and in the two after it.
  localparam logic [1:0] QUIET_LAST = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE_IN,
    MARCH,
    DRAIN,
    SETTLE_OUT
  } state_t;

  state_t     state;
  logic [1:0] quiet_count;

  // March position
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [8:0] address;

  // Decoded operation
  logic       single;
  logic       descending;
  logic       address_finished;
  logic       element_finished;
  logic       march_finished;
  logic       is_write;
  logic       inverted;
  logic [1:0] pattern;

  // Output register stage
  logic       wide_enable;
  logic       narrow_enable;

  // Read check pipeline
  logic [READ_LATENCY-1:0] check_wide;
  logic [READ_LATENCY-1:0] check_narrow;
  logic [1:0]              expected [READ_LATENCY];

  // Decode the element
  // The elements run up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0)
  // up(r0), with 0 as the background. The second background alternates
  // bits within the word only, because the kit's address scrambling table
  // does not fit the macros' address widths and names no row bit.
  always_comb begin
    single           = (element == 3'd0) || (element == 3'd5);
    descending       = (element == 3'd3) || (element == 3'd4);
    address_finished = single || second;
    element_finished = descending ? (address == 9'd0) : (address == LAST_ADDRESS);
    march_finished   = background && (element == 3'd5) && element_finished;
    is_write         = (element == 3'd0) || (!single && second);
    inverted         = !single && (second ^ ((element == 3'd2) || (element == 3'd4)));
    pattern[0]       = background ^ inverted;
    pattern[1]       = inverted;
  end

  // Sequence the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      quiet_count <= 2'd0;
      bist_en     <= 1'b0;
      done        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state       <= ENTER;
            quiet_count <= 2'd0;
            done        <= 1'b0;
          end
        end
        ENTER: begin
          quiet_count <= quiet_count + 2'd1;
          if (quiet_count == QUIET_LAST) begin
            state       <= SETTLE_IN;
            quiet_count <= 2'd0;
            bist_en     <= 1'b1;
          end
        end
        SETTLE_IN: begin
          quiet_count <= quiet_count + 2'd1;
          if (quiet_count == QUIET_LAST - 2'd1) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (march_finished) begin
            state       <= DRAIN;
            quiet_count <= 2'd0;
          end
        end
        DRAIN: begin
          quiet_count <= quiet_count + 2'd1;
          if (quiet_count == QUIET_LAST) begin
            state       <= SETTLE_OUT;
            quiet_count <= 2'd0;
            bist_en     <= 1'b0;
          end
        end
        SETTLE_OUT: begin
          quiet_count <= quiet_count + 2'd1;
          if (quiet_count == QUIET_LAST) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Step through addresses, elements and backgrounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= 1'b0;
      element    <= 3'd0;
      second     <= 1'b0;
      address    <= 9'd0;
    end else if (state != MARCH) begin
      background <= 1'b0;
      element    <= 3'd0;
      second     <= 1'b0;
      address    <= 9'd0;
    end else if (!address_finished) begin
      second <= 1'b1;
    end else if (!element_finished) begin
      second <= 1'b0;
      if (descending) begin
        address <= address - 9'd1;
      end else begin
        address <= address + 9'd1;
      end
    end else begin
      second <= 1'b0;
      if (element == 3'd5) begin
        background <= 1'b1;
        element    <= 3'd0;
        address    <= 9'd0;
      end else if (element == 3'd2 || element == 3'd3) begin
        element <= element + 3'd1;
        address <= LAST_ADDRESS;
      end else begin
        element <= element + 3'd1;
        address <= 9'd0;
      end
    end
  end

  // Register the operation for the wrappers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wide_enable   <= 1'b0;
      narrow_enable <= 1'b0;
      bist_wen      <= 1'b0;
      bist_ren      <= 1'b0;
      bist_addr     <= 9'd0;
      bist_pattern  <= 2'b00;
    end else begin
      wide_enable   <= (state == MARCH);
      narrow_enable <= (state == MARCH) && !address[8];
      bist_wen      <= (state == MARCH) && is_write;
      bist_ren      <= (state == MARCH) && !is_write;
      bist_addr     <= address;
      bist_pattern  <= pattern;
    end
  end

  // Narrow memories sit out the upper half
  always_comb begin
    for (int i = 0; i < MEMORIES; i++) begin
      bist_men[i] = WIDE[i] ? wide_enable : narrow_enable;
    end
  end

  // Delay the expected data to the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_wide   <= '0;
      check_narrow <= '0;
      for (int k = 0; k < READ_LATENCY; k++) begin
        expected[k] <= 2'b00;
      end
    end else begin
      check_wide[0]   <= wide_enable && bist_ren;
      check_narrow[0] <= narrow_enable && bist_ren;
      expected[0]     <= bist_pattern;
      for (int k = 1; k < READ_LATENCY; k++) begin
        check_wide[k]   <= check_wide[k-1];
        check_narrow[k] <= check_narrow[k-1];
        expected[k]     <= expected[k-1];
      end
    end
  end

  // Compare each memory and hold its failure
  for (genvar i = 0; i < MEMORIES; i++) begin : g_compare
    logic mismatch;
    logic check;

    if (WIDE[i]) begin : g_wide
      assign mismatch = |(rdata[64*i +: 64] ^ {32{expected[READ_LATENCY-1]}});
      assign check    = check_wide[READ_LATENCY-1];
    end else begin : g_narrow
      assign mismatch = |(rdata[64*i +: 32] ^ {16{expected[READ_LATENCY-1]}});
      assign check    = check_narrow[READ_LATENCY-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_fail[i] <= 1'b0;
      end else if (state == IDLE && start) begin
        memory_fail[i] <= 1'b0;
      end else if (check && mismatch) begin
        memory_fail[i] <= 1'b1;
      end
    end
  end

  assign fail = |memory_fail;

endmodule
