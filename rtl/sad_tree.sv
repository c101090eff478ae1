// ============================================================================
// sad_tree.sv  Sixteen absolute differences and their sum
// ============================================================================

module sad_tree
  import ame_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  token_t       align_token,
  input  logic [127:0] align_reference,
  input  logic [127:0] align_source,
  output token_t       sad_token,
  output logic [11:0]  sad
);

  localparam int TERMS   = 16;
  localparam int WIDTH   = 8;
  localparam int COLUMNS = 12;

  // --------------------------------------------------------------------------
  // Reduction plan
  // --------------------------------------------------------------------------

  // Column compression with 3:2 and 2:2 counters to Dadda's heights 13, 9, 6,
  // 4, 3, 2 (Bickerstaff, Swartzlander and Schulte, Analysis of Column
  // Compression Multipliers, section 2). Every stage runs in S1, which starts
  // from a register, and S2 holds the final add alone.
  localparam int STAGES      = 6;
  localparam int FIELD_BITS  = 12;

  localparam int HEIGHT = 0;
  localparam int FULL   = 1;
  localparam int HALF   = 2;
  localparam int BASE   = 3;

  typedef logic [STAGES:0][COLUMNS-1:0][3:0][FIELD_BITS-1:0] plan_t;

  function automatic int target_height(input int stage);
    int height;
    height = 2;
    for (int step = stage + 1; step < STAGES; step++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  function automatic plan_t make_plan();
    plan_t plan;
    int    height;
    int    carries;
    int    excess;
    int    base;
    plan = '0;
    for (int column = 0; column < WIDTH; column++) begin
      plan[0][column][HEIGHT] = FIELD_BITS'(TERMS);
    end
    for (int stage = 0; stage <= STAGES; stage++) begin
      carries = 0;
      base    = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        height = int'(plan[stage][column][HEIGHT]);
        plan[stage][column][BASE] = FIELD_BITS'(base);
        base = base + height;
        if (stage < STAGES) begin
          excess = height + carries - target_height(stage);
          if (excess > 0) begin
            plan[stage][column][FULL] = FIELD_BITS'(excess / 2);
            plan[stage][column][HALF] = FIELD_BITS'(excess % 2);
          end
          plan[stage + 1][column][HEIGHT] = FIELD_BITS'(height + carries
                                                        - 2 * int'(plan[stage][column][FULL])
                                                        - int'(plan[stage][column][HALF]));
          carries = int'(plan[stage][column][FULL]) + int'(plan[stage][column][HALF]);
        end
      end
    end
    return plan;
  endfunction

  localparam plan_t PLAN = make_plan();

  function automatic int field(input int stage, input int column, input int index);
    return int'(PLAN[stage][column][index]);
  endfunction

  function automatic int dot_count(input int stage);
    return field(stage, COLUMNS - 1, BASE) + field(stage, COLUMNS - 1, HEIGHT);
  endfunction

  // --------------------------------------------------------------------------
  // Stage D: absolute differences
  // --------------------------------------------------------------------------

  logic [TERMS-1:0][WIDTH-1:0] difference;
  logic [TERMS-1:0][WIDTH-1:0] difference_register;
  logic                        difference_clk;

  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      if (align_reference[WIDTH * term +: WIDTH] >= align_source[WIDTH * term +: WIDTH]) begin
        difference[term] = align_reference[WIDTH * term +: WIDTH] - align_source[WIDTH * term +: WIDTH];
      end else begin
        difference[term] = align_source[WIDTH * term +: WIDTH] - align_reference[WIDTH * term +: WIDTH];
      end
    end
  end

  token_t difference_token;

  always_ff @(posedge clk) begin
    difference_token <= align_token;
    if (core_reset) begin
      difference_token.valid <= 1'b0;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_difference_gate (
    .clk         (clk),
    .enable      (align_token.valid & align_token.active),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_register <= difference;
  end

  // --------------------------------------------------------------------------
  // Stages S1 and S2: compression and final add
  // --------------------------------------------------------------------------

  logic [dot_count(0)-1:0]      heap;
  logic [dot_count(STAGES)-1:0] split_heap;

  for (genvar column = 0; column < WIDTH; column++) begin : g_heap
    for (genvar term = 0; term < TERMS; term++) begin : g_term
      assign heap[field(0, column, BASE) + term] = difference_register[term][column];
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [dot_count(stage)-1:0]     inputs;
    logic [dot_count(stage + 1)-1:0] outputs;

    if (stage == 0) begin : g_first
      assign inputs = heap;
    end else begin : g_chain
      assign inputs = g_stage[stage - 1].outputs;
    end

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      localparam int COLUMN_HEIGHT = field(stage, column, HEIGHT);
      localparam int FULL_COUNT    = field(stage, column, FULL);
      localparam int HALF_COUNT    = field(stage, column, HALF);
      localparam int INPUT_BASE    = field(stage, column, BASE);
      localparam int OUTPUT_BASE   = field(stage + 1, column, BASE);
      localparam int USED          = 3 * FULL_COUNT + 2 * HALF_COUNT;
      localparam int PASSED        = COLUMN_HEIGHT - USED;
      localparam int SUMS          = FULL_COUNT + HALF_COUNT;

      // passed dots, then sums, then the carries of the column below
      for (genvar dot = 0; dot < PASSED; dot++) begin : g_pass
        assign outputs[OUTPUT_BASE + dot] = inputs[INPUT_BASE + USED + dot];
      end

      for (genvar counter = 0; counter < FULL_COUNT; counter++) begin : g_full
        logic a;
        logic b;
        logic c;
        assign a = inputs[INPUT_BASE + 3 * counter];
        assign b = inputs[INPUT_BASE + 3 * counter + 1];
        assign c = inputs[INPUT_BASE + 3 * counter + 2];
        assign outputs[OUTPUT_BASE + PASSED + counter] = a ^ b ^ c;
        if (column + 1 < COLUMNS) begin : g_carry
          assign outputs[field(stage + 1, column + 1, BASE) + field(stage + 1, column + 1, HEIGHT)
                         - SUMS + counter] = (a & b) | (a & c) | (b & c);
        end
      end

      for (genvar counter = 0; counter < HALF_COUNT; counter++) begin : g_half
        logic a;
        logic b;
        assign a = inputs[INPUT_BASE + 3 * FULL_COUNT + 2 * counter];
        assign b = inputs[INPUT_BASE + 3 * FULL_COUNT + 2 * counter + 1];
        assign outputs[OUTPUT_BASE + PASSED + FULL_COUNT + counter] = a ^ b;
        if (column + 1 < COLUMNS) begin : g_carry
          assign outputs[field(stage + 1, column + 1, BASE) + field(stage + 1, column + 1, HEIGHT)
                         - SUMS + FULL_COUNT + counter] = a & b;
        end
      end
    end
  end

  token_t compress_token;
  logic   compress_clk;

  always_ff @(posedge clk) begin
    compress_token <= difference_token;
    if (core_reset) begin
      compress_token.valid <= 1'b0;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_compress_gate (
    .clk         (clk),
    .enable      (difference_token.valid & difference_token.active),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (compress_clk)
  );

  always_ff @(posedge compress_clk) begin
    split_heap <= g_stage[STAGES - 1].outputs;
  end

  // two rows of the reduced heap
  logic [COLUMNS-1:0] first_row;
  logic [COLUMNS-1:0] second_row;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_rows
    localparam int ROW_HEIGHT = field(STAGES, column, HEIGHT);
    localparam int ROW_BASE   = field(STAGES, column, BASE);

    if (ROW_HEIGHT > 0) begin : g_first
      assign first_row[column] = split_heap[ROW_BASE];
    end else begin : g_first_empty
      assign first_row[column] = 1'b0;
    end

    if (ROW_HEIGHT > 1) begin : g_second
      assign second_row[column] = split_heap[ROW_BASE + 1];
    end else begin : g_second_empty
      assign second_row[column] = 1'b0;
    end
  end

  logic sum_clk;

  always_ff @(posedge clk) begin
    sad_token <= compress_token;
    if (core_reset) begin
      sad_token.valid <= 1'b0;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_sum_gate (
    .clk         (clk),
    .enable      (compress_token.valid & compress_token.active),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sad <= first_row + second_row;
  end

endmodule
