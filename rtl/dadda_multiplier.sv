// ============================================================================
// dadda_multiplier.sv  Column compression multiplier, Dadda reduction
// ============================================================================

module dadda_multiplier #(
  parameter int A_WIDTH  = 16,
  parameter int B_WIDTH  = 16,
  parameter bit A_SIGNED = 1'b0
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product,
  output logic [A_WIDTH+B_WIDTH-1:0] sum_row,
  output logic [A_WIDTH+B_WIDTH-1:0] carry_row
);

  localparam int COLUMNS = A_WIDTH + B_WIDTH;

  // --------------------------------------------------------------------------
  // Reduction schedule
  // --------------------------------------------------------------------------

  // Stage targets follow Dadda's sequence 2, 3, 4, 6, 9, 13, 19, 28 (Bickerstaff,
  // Swartzlander and Schulte, Analysis of Column Compression Multipliers, section 2).

  localparam int HEIGHT_FIELD = 0;
  localparam int FULL_FIELD   = 1;
  localparam int HALF_FIELD   = 2;
  localparam int BASE_FIELD   = 3;
  localparam int FIELD_BITS   = 16;

  // A signed a has its top bit inverted in every row, which is corrected by a
  // constant 1 in columns A_WIDTH-1 and COLUMNS-1 (modulo 2^COLUMNS).
  function automatic int first_row(input int column);
    return column - A_WIDTH + 1 > 0 ? column - A_WIDTH + 1 : 0;
  endfunction

  function automatic int last_row(input int column);
    return column < B_WIDTH - 1 ? column : B_WIDTH - 1;
  endfunction

  function automatic bit has_correction(input int column);
    return A_SIGNED && (column == A_WIDTH - 1 || column == COLUMNS - 1);
  endfunction

  function automatic int initial_height(input int column);
    int height;
    height = last_row(column) >= first_row(column) ? last_row(column) - first_row(column) + 1 : 0;
    if (has_correction(column)) begin
      height = height + 1;
    end
    return height;
  endfunction

  function automatic int stage_count();
    int tallest;
    int limit;
    int count;
    tallest = 0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (initial_height(column) > tallest) begin
        tallest = initial_height(column);
      end
    end
    limit = 2;
    count = 0;
    while (limit < tallest) begin
      count = count + 1;
      limit = limit * 3 / 2;
    end
    return count;
  endfunction

  localparam int STAGES = stage_count();

  function automatic int stage_target(input int stage);
    int limit;
    limit = 2;
    for (int step = stage + 1; step < STAGES; step++) begin
      limit = limit * 3 / 2;
    end
    return limit;
  endfunction

  typedef logic [STAGES:0][COLUMNS-1:0][3:0][FIELD_BITS-1:0] plan_t;

  // height, adders and dot offset of every column at every stage
  function automatic plan_t make_plan();
    plan_t plan;
    int height;
    int carry;
    int base;
    int excess;
    int full;
    int half;
    for (int column = 0; column < COLUMNS; column++) begin
      plan[0][column][HEIGHT_FIELD] = FIELD_BITS'(initial_height(column));
    end
    for (int stage = 0; stage <= STAGES; stage++) begin
      carry = 0;
      base = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        height = int'(plan[stage][column][HEIGHT_FIELD]);
        excess = stage < STAGES ? height + carry - stage_target(stage) : 0;
        full = excess > 0 ? excess / 2 : 0;
        half = excess > 0 ? excess % 2 : 0;
        plan[stage][column][FULL_FIELD] = FIELD_BITS'(full);
        plan[stage][column][HALF_FIELD] = FIELD_BITS'(half);
        plan[stage][column][BASE_FIELD] = FIELD_BITS'(base);
        if (stage < STAGES) begin
          plan[stage + 1][column][HEIGHT_FIELD] = FIELD_BITS'(height - 2 * full - half + carry);
        end
        base = base + height;
        carry = full + half;
      end
    end
    return plan;
  endfunction

  localparam plan_t PLAN = make_plan();

  function automatic int plan_value(input int stage, input int column, input int field);
    return int'(PLAN[stage][column][field]);
  endfunction

  function automatic int stage_dots(input int stage);
    return plan_value(stage, COLUMNS - 1, BASE_FIELD) + plan_value(stage, COLUMNS - 1, HEIGHT_FIELD);
  endfunction

  // Within a column of the next stage, passed dots come first, then sums, then
  // the carries of the column below.
  function automatic int carry_offset(input int stage, input int column);
    if (column + 1 >= COLUMNS) begin
      return 0;
    end
    return plan_value(stage + 1, column + 1, BASE_FIELD)
         + plan_value(stage, column + 1, HEIGHT_FIELD)
         - 2 * plan_value(stage, column + 1, FULL_FIELD)
         - plan_value(stage, column + 1, HALF_FIELD);
  endfunction

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  logic [stage_dots(0)-1:0] partial;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_partial
    localparam int BASE = plan_value(0, column, BASE_FIELD);
    localparam int FIRST = first_row(column);

    for (genvar row = FIRST; row <= last_row(column); row++) begin : g_row
      if (A_SIGNED && column - row == A_WIDTH - 1) begin : g_inverted
        assign partial[BASE + row - FIRST] = ~(a[column - row] & b[row]);
      end else begin : g_plain
        assign partial[BASE + row - FIRST] = a[column - row] & b[row];
      end
    end

    if (has_correction(column)) begin : g_correction
      assign partial[BASE + plan_value(0, column, HEIGHT_FIELD) - 1] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Reduction stages
  // --------------------------------------------------------------------------

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [stage_dots(stage)-1:0]     inputs;
    logic [stage_dots(stage + 1)-1:0] outputs;

    if (stage == 0) begin : g_first
      assign inputs = partial;
    end else begin : g_next
      assign inputs = g_stage[stage - 1].outputs;
    end

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      localparam int HEIGHT = plan_value(stage, column, HEIGHT_FIELD);
      localparam int FULL   = plan_value(stage, column, FULL_FIELD);
      localparam int HALF   = plan_value(stage, column, HALF_FIELD);
      localparam int BASE   = plan_value(stage, column, BASE_FIELD);
      localparam int TARGET = plan_value(stage + 1, column, BASE_FIELD);
      localparam int USED   = 3 * FULL + 2 * HALF;
      localparam int PASSED = HEIGHT - USED;
      localparam int CARRY  = carry_offset(stage, column);

      // pass through
      for (genvar dot = 0; dot < PASSED; dot++) begin : g_pass
        assign outputs[TARGET + dot] = inputs[BASE + USED + dot];
      end

      // full adders
      for (genvar adder = 0; adder < FULL; adder++) begin : g_full
        logic x;
        logic y;
        logic z;
        assign x = inputs[BASE + 3 * adder];
        assign y = inputs[BASE + 3 * adder + 1];
        assign z = inputs[BASE + 3 * adder + 2];
        assign outputs[TARGET + PASSED + adder] = x ^ y ^ z;
        // the top column drops its carries, which are weighted 2^COLUMNS
        if (column < COLUMNS - 1) begin : g_carry
          assign outputs[CARRY + adder] = (x & y) | (x & z) | (y & z);
        end
      end

      // half adders
      for (genvar adder = 0; adder < HALF; adder++) begin : g_half
        logic x;
        logic y;
        assign x = inputs[BASE + 3 * FULL + 2 * adder];
        assign y = inputs[BASE + 3 * FULL + 2 * adder + 1];
        assign outputs[TARGET + PASSED + FULL + adder] = x ^ y;
        if (column < COLUMNS - 1) begin : g_carry
          assign outputs[CARRY + FULL + adder] = x & y;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Final adder
  // --------------------------------------------------------------------------

  logic [stage_dots(STAGES)-1:0] reduced;

  if (STAGES == 0) begin : g_unreduced
    assign reduced = partial;
  end else begin : g_reduced
    assign reduced = g_stage[STAGES - 1].outputs;
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_rows
    localparam int HEIGHT = plan_value(STAGES, column, HEIGHT_FIELD);
    localparam int BASE   = plan_value(STAGES, column, BASE_FIELD);

    if (HEIGHT > 0) begin : g_first
      assign sum_row[column] = reduced[BASE];
    end else begin : g_first_empty
      assign sum_row[column] = 1'b0;
    end

    if (HEIGHT > 1) begin : g_second
      assign carry_row[column] = reduced[BASE + 1];
    end else begin : g_second_empty
      assign carry_row[column] = 1'b0;
    end
  end

  // The rows are also brought out, so that a pipelined user can register them
  // and fold the carry-propagate add into its next sum.
  assign product = sum_row + carry_row;

endmodule
