// ============================================================================
// mode_decision.sv  CU decision, merge rule and left edge state
// ============================================================================

module mode_decision
  import ame_pkg::*;
#(
  parameter int CAND_SLOTS = 6
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  header_t                header,
  input  cu_t [63:0]             cu_table,
  input  logic [6:0]             cu_count,
  input  logic                   ctu_start,
  input  logic                   left_lost,

  input  logic                   list_advance,
  input  cand_t [CAND_SLOTS-1:0] candidates,
  input  logic [5:0]             candidates_cu,
  input  logic                   candidates_valid,

  input  score_t                 score,

  input  logic                   edge_tap_valid,
  input  logic [3:0]             edge_tap_row,
  input  motion_t                edge_tap_motion,

  output logic                   decision_write_request,
  input  logic                   decision_write_grant,
  output logic [5:0]             decision_write_index,
  output decision_t              decision_write_data,

  output logic                   edge_cu_write,
  output logic [2:0]             edge_cu_row,
  output edge_cu_t               edge_cu,
  output logic                   edge_unit_write,
  output logic [3:0]             edge_unit_row,
  output motion_t                edge_unit,

  output logic                   ctu_decided
);

  // --------------------------------------------------------------------------
  // Candidate copy
  // --------------------------------------------------------------------------

  // The last scores of a CU usually arrive after the next list has become
  // current, so the outgoing list is copied on list_advance. When the next
  // list is late, the current list is copied in the resolve cycle instead.
  // A copy left from the previous CTU is never taken. Slot 0 has no control
  // points.
  logic                            copy_enable;
  logic                            copy_clk;
  logic [5:0]                      copy_cu;
  logic                            copy_current;
  logic [CAND_SLOTS-1:1]           copy_six_param;
  logic [CAND_SLOTS-1:1][1:0]      copy_dir;
  mv_t  [CAND_SLOTS-1:1][1:0][2:0] copy_cp;
  logic                            resolve_valid;
  logic [5:0]                      cu_index;

  assign copy_enable = (list_advance & candidates_valid)
                     | (resolve_valid & !(copy_current & (copy_cu == cu_index)));

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset | ctu_start) begin
      copy_current <= 1'b0;
    end else if (copy_enable) begin
      copy_current <= 1'b1;
    end
  end

  always_ff @(posedge copy_clk) begin
    copy_cu <= candidates_cu;
    for (int s = 1; s < CAND_SLOTS; s++) begin
      copy_six_param[s] <= candidates[s].six_param;
      copy_dir[s]       <= candidates[s].dir;
      copy_cp[s]        <= candidates[s].cp;
    end
  end

  // --------------------------------------------------------------------------
  // Score collection
  // --------------------------------------------------------------------------

  // Scores are at least four cycles apart (four subblocks per slot), so the
  // values below hold for three cycles after the last slot of a CU.
  logic        first_slot;
  logic        eligible;
  logic        fit_better;
  logic        merge_better;
  logic        base_enable;
  logic        merge_enable;
  logic        cu_clk;
  logic        base_clk;
  logic        merge_clk;

  cu_t         cu;
  logic        slot0_valid;
  logic        slot0_mismatch;
  logic        merge_found;
  logic [23:0] base_cost;
  logic [2:0]  base_slot;
  logic        base_fit;
  logic [23:0] merge_cost;
  logic [2:0]  merge_slot;
  logic [2:0]  merge_index;

  assign first_slot   = score.valid & (score.slot == 3'd0);
  assign eligible     = score.valid & score.cand_valid & !first_slot & !slot0_mismatch;
  assign fit_better   = eligible & (score.kind == KIND_FIT) & (score.cost < base_cost);
  assign merge_better = eligible & (score.kind == KIND_MERGE) & (!merge_found | (score.cost < merge_cost));
  assign base_enable  = first_slot | fit_better;
  assign merge_enable = merge_better;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_cu_gate (
    .clk         (clk),
    .enable      (first_slot),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (cu_clk)
  );

  always_ff @(posedge cu_clk) begin
    cu_index <= score.cu_index;
    cu       <= cu_table[score.cu_index];
  end

  // The best-so-far registers are clocked on every score and the cost compares
  // select on the data side. As gate enables the compares were too deep.
  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_base_gate (
    .clk         (clk),
    .enable      (score.valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (base_enable) begin
      base_cost <= score.cost;
      base_slot <= score.slot;
      base_fit  <= !first_slot;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_merge_gate (
    .clk         (clk),
    .enable      (score.valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (merge_enable) begin
      merge_cost  <= score.cost;
      merge_slot  <= score.slot;
      merge_index <= score.merge_index;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot0_valid    <= 1'b0;
      slot0_mismatch <= 1'b0;
      merge_found    <= 1'b0;
    end else if (first_slot) begin
      slot0_valid    <= score.cand_valid;
      slot0_mismatch <= score.ref_mismatch;
      merge_found    <= 1'b0;
    end else if (merge_better) begin
      merge_found    <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Merge rule
  // --------------------------------------------------------------------------

  // map bit 8 by + bx marks an 8x8 block decided as mode 2 or 3 in this CTU
  logic [63:0] affine_map;
  logic [3:0]  cu_size8;
  logic [3:0]  right_column;
  logic [3:0]  bottom_row;
  logic [2:0]  left_column;
  logic [2:0]  above_row;
  logic [2:0]  last_row;
  logic [2:0]  last_column;
  logic [7:0]  left_bits;
  logic [7:0]  above_bits;
  logic        left_blocked;
  logic        above_blocked;
  logic        merge_allowed;

  assign cu_size8     = 4'd1 << cu.size_code;
  assign right_column = {1'b0, cu.x8} + cu_size8;
  assign bottom_row   = {1'b0, cu.y8} + cu_size8;
  assign left_column  = cu.x8 - 3'd1;
  assign above_row    = cu.y8 - 3'd1;
  assign last_row     = bottom_row[2:0] - 3'd1;
  assign last_column  = right_column[2:0] - 3'd1;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      left_bits[i]  = affine_map[8 * i + int'(left_column)];
      above_bits[i] = affine_map[8 * int'(above_row) + i];
    end
  end

  // A0, A1, A2 and B2 in the left column, B0, B1 and B3 in the row above
  assign left_blocked = (cu.x8 != 3'd0)
                      & (left_bits[cu.y8]
                       | left_bits[last_row]
                       | (!bottom_row[3] & left_bits[bottom_row[2:0]])
                       | ((cu.y8 != 3'd0) & left_bits[above_row]));

  assign above_blocked = (cu.y8 != 3'd0)
                       & (above_bits[cu.x8]
                        | above_bits[last_column]
                        | (!right_column[3] & above_bits[right_column[2:0]]));

  assign merge_allowed = !(left_lost & (cu.x8 == 3'd0)) & !left_blocked & !above_blocked;

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic            decide_valid;
  logic            take_merge;
  logic            decide_write;
  logic            right_edge;
  logic            rows_needed;
  logic [1:0]      mode;
  logic [2:0]      winner_slot;
  logic            winner_six_param;
  logic [1:0]      winner_dir;
  mv_t [1:0][2:0]  winner_cp;
  decision_t       word;
  logic            decision_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      resolve_valid <= 1'b0;
      decide_valid  <= 1'b0;
    end else begin
      resolve_valid <= score.valid & score.last_slot;
      decide_valid  <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_valid) begin
      take_merge <= merge_allowed & merge_found & (merge_cost < base_cost);
    end
  end

  always_comb begin
    if (!slot0_valid) begin
      mode = MODE_INTRA;
    end else if (take_merge) begin
      mode = MODE_MERGE;
    end else if (base_fit) begin
      mode = MODE_FIT;
    end else begin
      mode = MODE_HEVC;
    end
  end

  assign winner_slot = take_merge ? merge_slot : base_slot;

  always_comb begin
    winner_six_param = 1'b0;
    winner_dir       = DIR_NONE;
    winner_cp        = '0;
    for (int s = 1; s < CAND_SLOTS; s++) begin
      if (winner_slot == 3'(s)) begin
        winner_six_param = copy_six_param[s];
        winner_dir       = copy_dir[s];
        winner_cp        = copy_cp[s];
      end
    end
  end

  always_comb begin
    word             = '0;
    word.x8          = cu.x8;
    word.y8          = cu.y8;
    word.size_code   = cu.size_code;
    word.mode        = mode;
    if (mode == MODE_MERGE) begin
      word.merge_index = merge_index;
    end
    if (mode != MODE_INTRA) begin
      word.cost = take_merge ? merge_cost : base_cost;
    end
    if (mode[1]) begin
      word.six_param = winner_six_param;
      word.dir       = winner_dir;
      word.cp        = winner_cp;
    end
  end

  assign decide_write = decide_valid & cu.present;
  assign right_edge   = right_column[3];
  assign rows_needed  = decide_write & right_edge & (mode != MODE_HEVC);

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_decision_gate (
    .clk         (clk),
    .enable      (decide_write),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_write_data  <= word;
    decision_write_index <= cu_index;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      decision_write_request <= 1'b0;
    end else if (decide_write) begin
      decision_write_request <= 1'b1;
    end else if (decision_write_grant) begin
      decision_write_request <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Affine map
  // --------------------------------------------------------------------------

  logic        map_enable;
  logic        map_clk;
  logic [7:0]  cover_columns;
  logic [7:0]  cover_rows;
  logic [63:0] cover_map;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      cover_columns[i] = (4'(i) >= {1'b0, cu.x8}) & (4'(i) < right_column);
      cover_rows[i]    = (4'(i) >= {1'b0, cu.y8}) & (4'(i) < bottom_row);
    end
    for (int i = 0; i < 64; i++) begin
      cover_map[i] = cover_rows[i / 8] & cover_columns[i % 8];
    end
  end

  assign map_enable = ctu_start | (decide_write & mode[1]);

  clock_gate #(
    .OPEN_IN_RESET (1'b1)
  ) u_map_gate (
    .clk         (clk),
    .enable      (map_enable),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (core_reset | ctu_start) begin
      affine_map <= '0;
    end else begin
      affine_map <= affine_map | cover_map;
    end
  end

  // --------------------------------------------------------------------------
  // Edge CU records
  // --------------------------------------------------------------------------

  logic [2:0] band_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      edge_cu_write <= 1'b0;
    end else if (decide_write & right_edge) begin
      edge_cu_write <= 1'b1;
    end else if (edge_cu_row == band_last) begin
      edge_cu_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_write & right_edge) begin
      edge_cu_row <= cu.y8;
      band_last   <= last_row;
    end else if (edge_cu_write) begin
      edge_cu_row <= edge_cu_row + 3'd1;
    end
  end

  // fields come straight from the held decision word
  assign edge_cu.affine    = decision_write_data.mode[1];
  assign edge_cu.six_param = decision_write_data.six_param;
  assign edge_cu.size_code = decision_write_data.size_code;
  assign edge_cu.y8        = decision_write_data.y8;
  assign edge_cu.dir       = decision_write_data.dir;
  assign edge_cu.ref1      = decision_write_data.dir[1] ? header.ref1 : 4'd0;
  assign edge_cu.ref0      = decision_write_data.dir[0] ? header.ref0 : 4'd0;
  assign edge_cu.cp        = decision_write_data.cp;

  // --------------------------------------------------------------------------
  // Edge unit rows
  // --------------------------------------------------------------------------

  // Subblock vectors of column n - 1 start at cp1 << 7 + (d2 - d1) << (8 - L)
  // and step by d2 << (9 - L) per row, with d1 = cp1 - cp0 and d2 = cp2 - cp0
  // (or the rotated d1 of a four-parameter model). A list whose subblock
  // vectors spread over the bandwidth limit stores the CU's centre vector,
  // cp0 << 7 + (d1 + d2) << 6, in every row instead, as a VVC decoder does.
  // Mode 0 runs the same path on zero control points. Mode 1 rows are written
  // from the edge taps as they pass, so a tap write stalls the rows for one
  // cycle.
  localparam logic [2:0] PHASE_START    = 3'd0;
  localparam logic [2:0] PHASE_SUBTRACT = 3'd1;
  localparam logic [2:0] PHASE_ADD      = 3'd2;
  localparam logic [2:0] PHASE_CENTRE   = 3'd3;
  localparam logic [2:0] PHASE_ROWS     = 3'd4;

  logic                   unit_busy;
  logic [2:0]             unit_phase;
  logic [3:0]             unit_row;
  logic [3:0]             unit_last_row;
  logic [1:0]             unit_size;
  logic [1:0]             unit_dir;
  logic                   row_step;
  logic                   engine_step;
  logic                   engine_clk;
  logic [3:0][26:0]       accumulator;
  logic [3:0][18:0]       difference;
  logic [3:0][26:0]       addend;
  logic [3:0][26:0]       next_addend;
  logic [3:0][26:0]       next_accumulator;
  logic [3:0][17:0]       row_vector;
  logic [2:0]             slope_shift;
  logic                   subtract;
  motion_t                row_motion;
  logic                   edge_unit_enable;
  logic                   edge_unit_clk;
  logic [3:0][19:0]       centre_sum;
  logic [1:0][1:0][4:0]   across_high;
  logic [1:0][1:0][8:0]   across_low;
  logic [1:0][1:0][4:0]   next_across_high;
  logic [1:0][1:0][8:0]   next_across_low;
  logic [1:0]             fallback;
  logic [1:0]             next_fallback;

  function automatic logic signed [17:0] point(input mv_t [1:0][2:0] cp, input int list,
                                               input int index, input logic y_component);
    return y_component ? cp[list][index].y : cp[list][index].x;
  endfunction

  // round7 carries out of bit 6, except for an exact positive half
  function automatic logic [17:0] round_clip(input logic [26:0] value);
    logic        round_up;
    logic [19:0] rounded;
    round_up = value[6] & (value[26] | (value[5:0] != 6'd0));
    rounded  = value[26:7] + 20'(round_up);
    if (!rounded[19] & (rounded[18:17] != 2'b00)) begin
      return 18'h1ffff;
    end else if (rounded[19] & (rounded[18:17] != 2'b11)) begin
      return 18'h20000;
    end
    return rounded[17:0];
  endfunction

  // |v| >> 9, saturated where every product of the test is over its limit
  function automatic logic [4:0] box_term(input logic [24:0] magnitude);
    return magnitude[24:9] > 16'd31 ? 5'd31 : magnitude[13:9];
  endfunction

  // A second term below the count keeps (first + 9) (second + 9) within
  // 165 for one list and 225 for both
  function automatic logic [4:0] one_list_allowed(input logic [4:0] first);
    case (first)
      5'd0:       return 5'd10;
      5'd1:       return 5'd8;
      5'd2:       return 5'd7;
      5'd3:       return 5'd5;
      5'd4:       return 5'd4;
      5'd5, 5'd6: return 5'd3;
      5'd7:       return 5'd2;
      5'd8, 5'd9: return 5'd1;
      default:    return 5'd0;
    endcase
  endfunction

  function automatic logic [4:0] bi_allowed(input logic [4:0] first);
    case (first)
      5'd0:                 return 5'd17;
      5'd1:                 return 5'd14;
      5'd2:                 return 5'd12;
      5'd3:                 return 5'd10;
      5'd4:                 return 5'd9;
      5'd5:                 return 5'd8;
      5'd6:                 return 5'd7;
      5'd7:                 return 5'd6;
      5'd8:                 return 5'd5;
      5'd9:                 return 5'd4;
      5'd10, 5'd11:         return 5'd3;
      5'd12, 5'd13:         return 5'd2;
      5'd14, 5'd15, 5'd16:  return 5'd1;
      default:              return 5'd0;
    endcase
  endfunction

  function automatic logic [24:0] magnitude(input logic [23:0] value);
    logic [23:0] negated;
    negated = -value;
    return {1'b0, value[23] ? negated : value};
  endfunction

  assign row_step    = unit_busy & (unit_phase == PHASE_ROWS) & !edge_tap_valid;
  assign engine_step = unit_busy & ((unit_phase != PHASE_ROWS) | !edge_tap_valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      unit_busy <= 1'b0;
    end else if (rows_needed) begin
      unit_busy <= 1'b1;
    end else if (row_step & (unit_row == unit_last_row)) begin
      unit_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rows_needed) begin
      unit_phase    <= PHASE_START;
      unit_row      <= {cu.y8, 1'b0};
      unit_last_row <= {last_row, 1'b1};
      unit_size     <= cu.size_code;
      unit_dir      <= word.dir;
    end else if (engine_step) begin
      if (unit_phase != PHASE_ROWS) begin
        unit_phase <= unit_phase + 3'd1;
      end else begin
        unit_row <= unit_row + 4'd1;
      end
    end
  end

  // The addend is registered already shifted, d << (5 - L) for the first two
  // phases and doubled for the rows, so no shifter sits in front of the
  // accumulator. One adder serves both directions, a subtraction being an
  // inverted addend plus one.
  assign slope_shift = 3'd5 - 3'(unit_size);
  assign subtract    = unit_phase == PHASE_SUBTRACT;

  // slopes and accumulators, component c is list c / 2, y when c is odd
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (unit_phase == PHASE_START) begin
        difference[c] = 19'(point(decision_write_data.cp, c / 2, 1, c[0]))
                      - 19'(point(decision_write_data.cp, c / 2, 0, c[0]));
      end else if (decision_write_data.six_param) begin
        difference[c] = 19'(point(decision_write_data.cp, c / 2, 2, c[0]))
                      - 19'(point(decision_write_data.cp, c / 2, 0, c[0]));
      end else if (c[0]) begin
        difference[c] = 19'(point(decision_write_data.cp, c / 2, 1, 1'b0))
                      - 19'(point(decision_write_data.cp, c / 2, 0, 1'b0));
      end else begin
        difference[c] = 19'(point(decision_write_data.cp, c / 2, 0, 1'b1))
                      - 19'(point(decision_write_data.cp, c / 2, 1, 1'b1));
      end

      if (unit_phase == PHASE_ADD) begin
        next_addend[c] = addend[c] << 1;
      end else if (unit_phase == PHASE_CENTRE) begin
        next_addend[c] = fallback[c / 2] ? '0 : addend[c];
      end else begin
        next_addend[c] = 27'($signed(difference[c])) << slope_shift;
      end

      if (unit_phase == PHASE_START) begin
        next_accumulator[c] = 27'(point(decision_write_data.cp, c / 2, 1, c[0])) << 7;
      end else if (unit_phase == PHASE_CENTRE) begin
        next_accumulator[c] = fallback[c / 2] ? 27'($signed(centre_sum[c])) << 6 : accumulator[c];
      end else begin
        next_accumulator[c] = accumulator[c] + (addend[c] ^ {27{subtract}}) + 27'(subtract);
      end

      row_vector[c] = round_clip(accumulator[c]);
    end
  end

  // 2 cp0 + d1 + d2 straight from the points, one sum each, so that it
  // becomes one carry-save tree rather than a subtraction and an add in line
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (decision_write_data.six_param) begin
        centre_sum[2 * l]     = 20'(point(decision_write_data.cp, l, 1, 1'b0))
                              + 20'(point(decision_write_data.cp, l, 2, 1'b0));
        centre_sum[2 * l + 1] = 20'(point(decision_write_data.cp, l, 1, 1'b1))
                              + 20'(point(decision_write_data.cp, l, 2, 1'b1));
      end else begin
        centre_sum[2 * l]     = 20'(point(decision_write_data.cp, l, 0, 1'b0))
                              + 20'(point(decision_write_data.cp, l, 1, 1'b0))
                              + 20'(point(decision_write_data.cp, l, 0, 1'b1))
                              - 20'(point(decision_write_data.cp, l, 1, 1'b1));
        centre_sum[2 * l + 1] = 20'(point(decision_write_data.cp, l, 0, 1'b1))
                              + 20'(point(decision_write_data.cp, l, 1, 1'b1))
                              + 20'(point(decision_write_data.cp, l, 1, 1'b0))
                              - 20'(point(decision_write_data.cp, l, 0, 1'b0));
      end
    end
  end

  // Spread test of the VVC subblock vectors on the registered slopes, which
  // the addend holds as d << (8 - L), twice the test's d << (7 - L). The
  // subtract phase keeps the sides of the across box, (2048 + dHorX, dVerX),
  // as |v| >> 9 and the nine bits below it, and the add phase completes the
  // test with the down box, (dHorY, 2048 + dVerY), or with the sums of the
  // bi-predicted box.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [24:0] across_width;
      logic [24:0] across_height;
      logic [24:0] down_width;
      logic [24:0] down_height;
      logic [5:0]  box_width;
      logic [5:0]  box_height;

      across_width           = magnitude(24'(addend[2 * l][24:1]) + 24'd2048);
      across_height          = magnitude(24'(addend[2 * l + 1][24:1]));
      next_across_high[l][0] = box_term(across_width);
      next_across_high[l][1] = box_term(across_height);
      next_across_low[l][0]  = across_width[8:0];
      next_across_low[l][1]  = across_height[8:0];

      down_width  = magnitude(24'(addend[2 * l][24:1]));
      down_height = magnitude(24'(addend[2 * l + 1][24:1]) + 24'd2048);
      box_width   = 6'(across_high[l][0]) + 6'(box_term(down_width))
                  + 6'((10'(across_low[l][0]) + 10'(down_width[8:0])) >> 9);
      box_height  = 6'(across_high[l][1]) + 6'(box_term(down_height))
                  + 6'((10'(across_low[l][1]) + 10'(down_height[8:0])) >> 9);

      if (decision_write_data.dir == DIR_BI) begin
        next_fallback[l] = 5'(box_height[5] ? 6'd31 : box_height)
                         >= bi_allowed(box_width[5] ? 5'd31 : box_width[4:0]);
      end else begin
        next_fallback[l] = (across_high[l][1] >= one_list_allowed(across_high[l][0]))
                         | (box_term(down_height) >= one_list_allowed(box_term(down_width)));
      end
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_engine_gate (
    .clk         (clk),
    .enable      (engine_step),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    accumulator <= next_accumulator;
    if (unit_phase != PHASE_ROWS) begin
      addend <= next_addend;
    end
    if (unit_phase == PHASE_SUBTRACT) begin
      across_high <= next_across_high;
      across_low  <= next_across_low;
    end
    if (unit_phase == PHASE_ADD) begin
      fallback <= next_fallback;
    end
  end

  always_comb begin
    row_motion       = '0;
    row_motion.mv0.x = row_vector[0];
    row_motion.mv0.y = row_vector[1];
    row_motion.mv1.x = row_vector[2];
    row_motion.mv1.y = row_vector[3];
    row_motion.dir   = unit_dir;
    row_motion.ref0  = unit_dir[0] ? header.ref0 : 4'd0;
    row_motion.ref1  = unit_dir[1] ? header.ref1 : 4'd0;
  end

  assign edge_unit_enable = edge_tap_valid | row_step;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_edge_unit_gate (
    .clk         (clk),
    .enable      (edge_unit_enable),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (edge_unit_clk)
  );

  always_ff @(posedge edge_unit_clk) begin
    if (edge_tap_valid) begin
      edge_unit     <= edge_tap_motion;
      edge_unit_row <= edge_tap_row;
    end else begin
      edge_unit     <= row_motion;
      edge_unit_row <= unit_row;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      edge_unit_write <= 1'b0;
    end else begin
      edge_unit_write <= edge_unit_enable;
    end
  end

  // --------------------------------------------------------------------------
  // CTU completion
  // --------------------------------------------------------------------------

  logic final_pending;
  logic final_done;

  assign final_done = final_pending & !decision_write_request & !unit_busy & !edge_cu_write;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      final_pending <= 1'b0;
      ctu_decided   <= 1'b0;
    end else begin
      final_pending <= (final_pending & !final_done)
                     | (decide_valid & ({1'b0, cu_index} == cu_count - 7'd1));
      ctu_decided   <= final_done;
    end
  end

endmodule
