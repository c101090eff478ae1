// ============================================================================
// affine_fit.sv  Least-squares six-parameter fit of each CU
// ============================================================================

module affine_fit
  import ame_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         start,
  input  header_t      header,
  input  cu_t [63:0]   cu_table,

  input  logic         unit_valid,
  output logic         unit_ready,
  input  logic [127:0] unit_word,
  input  logic [7:0]   unit_index,
  input  logic [5:0]   unit_cu_index,
  input  logic         unit_cu_first,
  input  logic         unit_cu_last,

  input  logic [63:0]  entry_pending,
  output logic         fit_write_request,
  input  logic         fit_write_grant,
  output logic [5:0]   fit_write_index,
  output logic [255:0] fit_write_data,
  output logic         fit_done
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Column (or row) within the CU minus n/2, as a signed 4-bit value c, so
  // that the weight 2i - n + 1 is 2c + 1.
  function automatic logic [3:0] centred(input logic [3:0] position, input logic [1:0] size_code);
    logic [3:0] result;
    case (size_code)
      2'd1:    result = {{3{~position[1]}}, position[0]};
      2'd2:    result = {{2{~position[2]}}, position[1:0]};
      default: result = {~position[3], position[2:0]};
    endcase
    return result;
  endfunction

  // (2c + 1) v as five rows, the last one negated, whose +1 goes in bit 0 of
  // a carry row
  typedef logic [4:0][26:0] weight_rows_t;

  function automatic weight_rows_t weight_rows(input logic signed [26:0] value, input logic [3:0] centre);
    weight_rows_t rows;
    rows[0] = value;
    rows[1] = centre[0] ? value <<< 1 : 27'sd0;
    rows[2] = centre[1] ? value <<< 2 : 27'sd0;
    rows[3] = centre[2] ? value <<< 3 : 27'sd0;
    rows[4] = centre[3] ? ~(value <<< 4) : 27'sd0;
    return rows;
  endfunction

  // carry-save adder, carry row shifted up with carry_in in bit 0
  typedef struct packed {
    logic [26:0] carry;
    logic [26:0] sum;
  } redundant_t;

  function automatic redundant_t compress(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c,
                                          input logic carry_in);
    redundant_t result;
    result.sum   = a ^ b ^ c;
    result.carry = {(a[25:0] & b[25:0]) | (a[25:0] & c[25:0]) | (b[25:0] & c[25:0]), carry_in};
    return result;
  endfunction

  // (S, C) + (2c + 1) v, in four carry-save levels
  function automatic redundant_t accumulate_weighted(input redundant_t total, input weight_rows_t rows,
                                                     input logic negate);
    redundant_t level1_terms;
    redundant_t level1_total;
    redundant_t level2;
    redundant_t level3;
    level1_terms = compress(rows[1], rows[2], rows[3], negate);
    level1_total = compress(total.sum, total.carry, rows[0], 1'b0);
    level2       = compress(level1_terms.sum, level1_terms.carry, rows[4], 1'b0);
    level3       = compress(level2.sum, level2.carry, level1_total.sum, 1'b0);
    return compress(level3.sum, level3.carry, level1_total.carry, 1'b0);
  endfunction

  function automatic logic [17:0] clip18(input logic signed [22:0] value);
    logic [17:0] result;
    if (value < -23'sd131072) begin
      result = 18'h20000;
    end else if (value > 23'sd131071) begin
      result = 18'h1ffff;
    end else begin
      result = value[17:0];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Claim lookahead
  // --------------------------------------------------------------------------

  // Entry flags of the previous CTU only fall during the load, so a flag
  // sampled one cycle late is safe. The same holds for the table entry,
  // which is written at least one cycle before the CU's first unit.
  logic       unit_handshake;
  logic [5:0] cu_expected;
  logic [5:0] cu_expected_next;
  logic       pending_next;
  logic [1:0] next_size;
  logic       next_present;

  assign unit_handshake = unit_valid & unit_ready;

  always_comb begin
    cu_expected_next = cu_expected;
    if (start) begin
      cu_expected_next = 6'd0;
    end else if (unit_handshake && unit_cu_last) begin
      cu_expected_next = cu_expected + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cu_expected  <= 6'd0;
      pending_next <= 1'b1;
    end else begin
      cu_expected  <= cu_expected_next;
      pending_next <= entry_pending[cu_expected_next];
    end
  end

  always_ff @(posedge clk) begin
    next_size    <= cu_table[cu_expected].size_code;
    next_present <= cu_table[cu_expected].present;
  end

  // --------------------------------------------------------------------------
  // Unit input register
  // --------------------------------------------------------------------------

  logic              in_valid;
  logic              in_advance;
  logic [3:0][15:0]  in_values;
  logic [1:0]        in_uses;
  logic [7:0]        in_index;
  logic [5:0]        in_cu_index;
  logic              in_first;
  logic              in_restart;
  logic              in_last;
  logic              in_clk;
  logic              acc_full;
  logic              snapshot_load;
  logic              fit_now;

  assign unit_ready = (!in_valid || in_advance) && !(unit_cu_first && pending_next);

  // The first unit of a fit CU restarts the accumulators, so it waits while
  // they still hold a finished CU that the fit engine has not taken.
  assign in_advance = !(in_first && fit_now && acc_full && !snapshot_load);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
    end else if (unit_handshake) begin
      in_valid <= 1'b1;
    end else if (in_advance) begin
      in_valid <= 1'b0;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_in_gate (
    .clk         (clk),
    .enable      (unit_handshake),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  // A copy of in_first on the free-running clock drives the wide accumulator
  // muxes, which keeps their buffer tree off unit_ready. Being built
  // differently, the copy is not merged with in_first by synthesis.
  always_ff @(posedge clk) begin
    if (unit_handshake) begin
      in_restart <= unit_cu_first;
    end
  end

  // list p counts when the unit uses it with the window reference
  always_ff @(posedge in_clk) begin
    in_values   <= unit_word[63:0];
    in_uses[0]  <= unit_word[72] && unit_word[67:64] == header.ref0;
    in_uses[1]  <= unit_word[73] && unit_word[71:68] == header.ref1 && header.slice_b;
    in_index    <= unit_index;
    in_cu_index <= unit_cu_index;
    in_first    <= unit_cu_first;
    in_last     <= unit_cu_last;
  end

  // --------------------------------------------------------------------------
  // Accumulation
  // --------------------------------------------------------------------------

  logic [1:0] cu_size;
  logic       cu_fit;
  logic [1:0] size_now;
  logic       accumulate;
  logic [3:0] column;
  logic [3:0] row;
  logic [3:0] centre_x;
  logic [3:0] centre_y;

  assign size_now   = in_restart ? next_size : cu_size;
  assign fit_now    = in_first ? next_present && next_size != 2'd0 : cu_fit;
  assign accumulate = in_valid && in_advance && fit_now;

  always_ff @(posedge clk) begin
    if (in_valid && in_advance && in_first) begin
      cu_size <= next_size;
      cu_fit  <= next_present && next_size != 2'd0;
    end
  end

  // unit column and row from the z-index
  assign column   = {in_index[6], in_index[4], in_index[2], in_index[0]};
  assign row      = {in_index[7], in_index[5], in_index[3], in_index[1]};
  assign centre_x = centred(column, size_now);
  assign centre_y = centred(row, size_now);

  // Sums are kept in quarter pel, the unit's own precision, and widened by
  // folding the factor 4 into the constants. Order l0.x, l0.y, l1.x, l1.y.
  // The weighted sums stay in carry-save form until the snapshot, which keeps
  // the carry-propagate add out of the accumulate cycle.
  logic signed [3:0][23:0] acc_sum;
  redundant_t [3:0]        acc_sum_x;
  redundant_t [3:0]        acc_sum_y;
  logic [1:0]              acc_uses;
  logic [5:0]              acc_cu_index;
  logic [1:0]              acc_size;
  logic [2:0]              acc_x8;
  logic [2:0]              acc_y8;
  logic                    acc_clk;
  logic                    acc_meta_clk;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_acc_gate (
    .clk         (clk),
    .enable      (accumulate),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  for (genvar combo = 0; combo < 4; combo++) begin : g_accumulate
    logic signed [26:0] value;

    assign value = 27'(signed'(in_values[combo]));

    always_ff @(posedge acc_clk) begin
      acc_sum[combo]   <= (in_restart ? 24'sd0 : acc_sum[combo]) + 24'(value);
      acc_sum_x[combo] <= accumulate_weighted(in_restart ? '0 : acc_sum_x[combo], weight_rows(value, centre_x),
                                              centre_x[3]);
      acc_sum_y[combo] <= accumulate_weighted(in_restart ? '0 : acc_sum_y[combo], weight_rows(value, centre_y),
                                              centre_y[3]);
    end
  end

  always_ff @(posedge acc_clk) begin
    acc_uses <= (in_restart ? 2'b11 : acc_uses) & in_uses;
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_acc_meta_gate (
    .clk         (clk),
    .enable      (accumulate & in_first),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (acc_meta_clk)
  );

  always_ff @(posedge acc_meta_clk) begin
    acc_cu_index <= in_cu_index;
    acc_size     <= size_now;
    acc_x8       <= column[3:1];
    acc_y8       <= row[3:1];
  end

  always_ff @(posedge clk) begin
    if (core_reset || start) begin
      acc_full <= 1'b0;
    end else if (accumulate && in_last) begin
      acc_full <= 1'b1;
    end else if (snapshot_load) begin
      acc_full <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot for the fit engine
  // --------------------------------------------------------------------------

  logic                    busy;
  logic signed [3:0][23:0] snap_sum;
  logic signed [3:0][26:0] snap_sum_x;
  logic signed [3:0][26:0] snap_sum_y;
  logic [1:0]              snap_uses;
  logic [5:0]              snap_cu_index;
  logic [1:0]              snap_size;
  logic [2:0]              snap_x8;
  logic [2:0]              snap_y8;
  logic                    snap_clk;

  // the fit word must be granted before the next fit overwrites it
  assign snapshot_load = acc_full && !busy && !fit_write_request;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_snap_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_sum      <= acc_sum;
    for (int combo = 0; combo < 4; combo++) begin
      snap_sum_x[combo] <= acc_sum_x[combo].sum + acc_sum_x[combo].carry;
      snap_sum_y[combo] <= acc_sum_y[combo].sum + acc_sum_y[combo].carry;
    end
    snap_uses     <= acc_uses;
    snap_cu_index <= acc_cu_index;
    snap_size     <= acc_size;
    snap_x8       <= acc_x8;
    snap_y8       <= acc_y8;
  end

  // --------------------------------------------------------------------------
  // Slope products
  // --------------------------------------------------------------------------

  // 24 R = b 2^s with b = 13107, 6243, 771 and s = 5, 3, 3 for n = 4, 8, 16.
  // Each sum is multiplied by b in two 7-bit halves, low half first, so
  // D = (sum b + 2^(19-s)) >> (20-s). Step bits: list, component, Sy, high.
  logic [3:0] step;
  logic       step_done;
  logic       issue;
  logic [6:0] factor;
  logic [1:0] issue_combo;

  assign issue       = busy && !step_done;
  assign issue_combo = step[3:2];

  always_comb begin
    case ({snap_size, step[0]})
      3'b010:  factor = 7'd51;
      3'b011:  factor = 7'd102;
      3'b100:  factor = 7'd99;
      3'b101:  factor = 7'd48;
      3'b110:  factor = 7'd3;
      default: factor = 7'd6;
    endcase
  end

  // lists without a fit are skipped
  always_ff @(posedge clk) begin
    if (core_reset) begin
      step      <= 4'd0;
      step_done <= 1'b1;
    end else if (snapshot_load) begin
      step      <= {!acc_uses[0], 3'd0};
      step_done <= acc_uses == 2'b00;
    end else if (issue) begin
      step      <= step + 4'd1;
      step_done <= step == 4'd15 || (step == 4'd7 && !snap_uses[1]);
    end
  end

  // operand stage
  logic signed [26:0] operand;
  logic [6:0]         operand_factor;
  logic               operand_valid;
  logic [3:0]         operand_step;
  logic               operand_clk;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand        <= step[1] ? snap_sum_y[issue_combo] : snap_sum_x[issue_combo];
    operand_factor <= factor;
    operand_step   <= step;
  end

  // Product stage, kept as two rows. The operand is sign-extended to the
  // width of the slope sum, so that the rows are exact modulo 2^38 and the
  // carry-propagate add moves into the next stage.
  logic [37:0]        product_sum_wire;
  logic [37:0]        product_carry_wire;
  logic [37:0]        product_sum;
  logic [37:0]        product_carry;
  logic               product_valid;
  logic [3:0]         product_step;
  logic               product_clk;

  dadda_multiplier #(
    .A_WIDTH  (31),
    .B_WIDTH  (7),
    .A_SIGNED (1'b1)
  ) u_multiplier (
    .a          ({{4{operand[26]}}, operand}),
    .b          (operand_factor),
    .product    (),
    .sum_row    (product_sum_wire),
    .carry_row  (product_carry_wire)
  );

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum   <= product_sum_wire;
    product_carry <= product_carry_wire;
    product_step  <= operand_step;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
    end
  end

  // low half kept, high half completes D1 (Sx) or D2 (Sy)
  logic signed [37:0] low_product;
  logic signed [37:0] full_product;
  logic signed [37:0] rounding;
  logic signed [20:0] slope;
  logic signed [20:0] slope_x;
  logic signed [20:0] slope_y;
  logic               low_clk;
  logic               slope_x_clk;
  logic               slope_y_clk;
  logic               slope_y_done;
  logic [1:0]         slope_y_combo;

  // the rounding constant is added to the low half as it is stored
  assign rounding     = snap_size == 2'd1 ? 38'sd16384 : 38'sd65536;
  assign full_product = low_product + (product_sum << 7) + (product_carry << 7);
  assign slope        = snap_size == 2'd1 ? 21'(full_product >>> 15) : 21'(full_product >>> 17);

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_low_gate (
    .clk         (clk),
    .enable      (product_valid & !product_step[0]),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_product <= product_sum + product_carry + rounding;
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_slope_x_gate (
    .clk         (clk),
    .enable      (product_valid & product_step[0] & !product_step[1]),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (slope_x_clk)
  );

  always_ff @(posedge slope_x_clk) begin
    slope_x <= slope;
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_slope_y_gate (
    .clk         (clk),
    .enable      (product_valid & product_step[0] & product_step[1]),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (slope_y_clk)
  );

  always_ff @(posedge slope_y_clk) begin
    slope_y       <= slope;
    slope_y_combo <= product_step[3:2];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slope_y_done <= 1'b0;
    end else begin
      slope_y_done <= product_valid & product_step[0] & product_step[1];
    end
  end

  // --------------------------------------------------------------------------
  // Control points
  // --------------------------------------------------------------------------

  // stage 1: mean and half slope sum
  logic signed [23:0] mean_sum;
  logic signed [24:0] mean_rounded;
  logic signed [18:0] mean;
  logic signed [21:0] slope_total;
  logic signed [20:0] half_slope;
  logic signed [18:0] stage1_mean;
  logic signed [20:0] stage1_half;
  logic signed [20:0] stage1_slope_x;
  logic signed [20:0] stage1_slope_y;
  logic [1:0]         stage1_combo;
  logic               stage1_valid;
  logic               stage1_clk;

  assign mean_sum = snap_sum[slope_y_combo];

  always_comb begin
    case (snap_size)
      2'd1: begin
        mean_rounded = 25'(mean_sum) + 25'sd2;
        mean         = 19'(mean_rounded >>> 2);
      end
      2'd2: begin
        mean_rounded = 25'(mean_sum) + 25'sd8;
        mean         = 19'(mean_rounded >>> 4);
      end
      default: begin
        mean_rounded = 25'(mean_sum) + 25'sd32;
        mean         = 19'(mean_rounded >>> 6);
      end
    endcase
  end

  assign slope_total = 22'(slope_x) + 22'(slope_y) + 22'sd1;
  assign half_slope  = 21'(slope_total >>> 1);

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_stage1_gate (
    .clk         (clk),
    .enable      (slope_y_done),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_mean    <= mean;
    stage1_half    <= half_slope;
    stage1_slope_x <= slope_x;
    stage1_slope_y <= slope_y;
    stage1_combo   <= slope_y_combo;
  end

  // stage 2: control point 0 before clipping
  logic signed [21:0] stage2_base;
  logic signed [20:0] stage2_slope_x;
  logic signed [20:0] stage2_slope_y;
  logic [1:0]         stage2_combo;
  logic               stage2_valid;
  logic               stage2_clk;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_base    <= 22'(stage1_mean) - 22'(stage1_half);
    stage2_slope_x <= stage1_slope_x;
    stage2_slope_y <= stage1_slope_y;
    stage2_combo   <= stage1_combo;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= slope_y_done;
      stage2_valid <= stage1_valid;
    end
  end

  // stage 3: clip into the fit word
  logic [17:0] point0;
  logic [17:0] point1;
  logic [17:0] point2;

  assign point0 = clip18(23'(stage2_base));
  assign point1 = clip18(23'(stage2_base) + 23'(stage2_slope_x));
  assign point2 = clip18(23'(stage2_base) + 23'(stage2_slope_y));

  // --------------------------------------------------------------------------
  // Fit word
  // --------------------------------------------------------------------------

  mv_t [1:0][2:0] word_points;

  // points of a list without a fit are cleared when the fit starts
  for (genvar combo = 0; combo < 4; combo++) begin : g_points
    logic             points_clk;
    logic             points_clear;
    logic [2:0][17:0] points;

    assign points_clear = snapshot_load && !acc_uses[combo / 2];

    clock_gate #(
      .OPEN_IN_RESET (1'b0)
    ) u_points_gate (
      .clk         (clk),
      .enable      (points_clear || (stage2_valid && stage2_combo == 2'(combo))),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (points_clk)
    );

    always_ff @(posedge points_clk) begin
      points[0] <= points_clear ? 18'd0 : point0;
      points[1] <= points_clear ? 18'd0 : point1;
      points[2] <= points_clear ? 18'd0 : point2;
    end

    for (genvar point = 0; point < 3; point++) begin : g_point
      if (combo % 2 == 0) begin : g_x
        assign word_points[combo / 2][point].x = points[point];
      end else begin : g_y
        assign word_points[combo / 2][point].y = points[point];
      end
    end
  end

  decision_t fit_word;

  assign fit_word.x8          = snap_x8;
  assign fit_word.y8          = snap_y8;
  assign fit_word.size_code   = snap_size;
  assign fit_word.mode        = MODE_FIT;
  assign fit_word.merge_index = 3'd0;
  assign fit_word.six_param   = 1'b1;
  assign fit_word.dir         = snap_uses;
  assign fit_word.cost        = 24'd0;
  assign fit_word.cp          = word_points;

  assign fit_write_data  = fit_word;
  assign fit_write_index = snap_cu_index;

  // --------------------------------------------------------------------------
  // Engine and CTU status
  // --------------------------------------------------------------------------

  logic last_points;
  logic units_taken;

  assign last_points = stage2_valid && stage2_combo == {snap_uses[1], 1'b1};

  // a CU without a fit in either list writes its word at once
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy              <= 1'b0;
      fit_write_request <= 1'b0;
    end else begin
      if (snapshot_load) begin
        busy <= acc_uses != 2'b00;
      end else if (last_points) begin
        busy <= 1'b0;
      end
      if (last_points || (snapshot_load && acc_uses == 2'b00)) begin
        fit_write_request <= 1'b1;
      end else if (fit_write_grant) begin
        fit_write_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || start) begin
      units_taken <= 1'b0;
      fit_done    <= 1'b0;
    end else begin
      if (unit_handshake && unit_index == 8'd255) begin
        units_taken <= 1'b1;
      end
      fit_done <= units_taken && !in_valid && !acc_full && !busy && !fit_write_request;
    end
  end

endmodule
