// ============================================================================
// subblock_vectors.sv  Subblock vectors, weights and slot-0 motion
// ============================================================================

module subblock_vectors
  import ame_pkg::*;
#(
  parameter int CAND_SLOTS = 6
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  token_t                 issue_token,
  input  cand_t [CAND_SLOTS-1:0] candidates,
  input  header_t                header,
  input  logic [127:0]           motion_field_read_data,
  output token_t                 vector_token,
  output mv_t                    vector,
  output logic                   edge_tap_valid,
  output logic [3:0]             edge_tap_row,
  output motion_t                edge_tap_motion
);

  // --------------------------------------------------------------------------
  // Slot record at issue
  // --------------------------------------------------------------------------

  // The candidate array of a CU is stable only while its tokens are issued,
  // so the slot's fields are taken here and not in stage V.
  logic       slot_valid;
  logic [1:0] slot_kind;
  logic [2:0] slot_merge_index;
  logic [1:0] slot_dir;
  token_t     token;

  always_comb begin
    slot_valid       = 1'b0;
    slot_kind        = KIND_HEVC;
    slot_merge_index = 3'd0;
    slot_dir         = DIR_NONE;
    for (int slot = 0; slot < CAND_SLOTS; slot++) begin
      if (issue_token.slot == 3'(slot)) begin
        slot_valid       = candidates[slot].valid;
        slot_kind        = candidates[slot].kind;
        slot_merge_index = candidates[slot].merge_index;
        slot_dir         = candidates[slot].dir;
      end
    end
  end

  always_ff @(posedge clk) begin
    token             <= issue_token;
    token.cand_valid  <= slot_valid;
    token.kind        <= slot_kind;
    token.merge_index <= slot_merge_index;
    if (core_reset) begin
      token.valid <= 1'b0;
    end
  end

  logic [1:0] candidate_dir;

  always_ff @(posedge clk) begin
    candidate_dir <= slot_dir;
  end

  // --------------------------------------------------------------------------
  // Setup of the next slot
  // --------------------------------------------------------------------------

  // Four stages started at the first token of a slot prepare the gradients
  // and start value of the following slot from the same candidate array. A
  // slot has at least four tokens, so the start value is ready at the first
  // token of the next slot.
  localparam int SETUP_PICKS = 2 * (CAND_SLOTS - 1);

  logic [SETUP_PICKS-1:0] setup_pick;
  mv_t [2:0]              next_cp;
  logic                   next_six_param;
  logic                   setup_start;
  logic                   select_load;
  logic                   select_valid;
  logic                   gradient_valid;

  assign setup_start = issue_token.valid & issue_token.first & (issue_token.slot < 3'(CAND_SLOTS - 1));

  // The select of the next slot and pass is decoded into flops a cycle ahead
  // of the control point mux. Decoded from the token in the same cycle, the
  // token register drove every mux bit through a buffer tree.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot + 1 < CAND_SLOTS; slot++) begin
      setup_pick[2 * slot]     <= issue_token.slot == 3'(slot) && !issue_token.pass;
      setup_pick[2 * slot + 1] <= issue_token.slot == 3'(slot) && issue_token.pass;
    end
  end

  always_comb begin
    next_cp        = '0;
    next_six_param = 1'b0;
    for (int pick = 0; pick < SETUP_PICKS; pick++) begin
      if (setup_pick[pick]) begin
        next_cp        = next_cp | candidates[pick / 2 + 1].cp[pick % 2];
        next_six_param = next_six_param | candidates[pick / 2 + 1].six_param;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      select_load    <= 1'b0;
      select_valid   <= 1'b0;
      gradient_valid <= 1'b0;
    end else begin
      select_load    <= setup_start;
      select_valid   <= select_load;
      gradient_valid <= select_valid;
    end
  end

  // control points of the pass's list
  mv_t        select_cp0;
  mv_t        select_cp1;
  mv_t        select_cp2;
  logic       select_six_param;
  logic [2:0] select_shift;
  logic       select_clk;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_cp0       <= next_cp[0];
    select_cp1       <= next_cp[1];
    select_cp2       <= next_cp[2];
    select_six_param <= next_six_param;
    select_shift     <= 3'd4 - {1'b0, token.size_code};
  end

  // gradients, shifted by 7 - log2 of the CU size
  logic signed [18:0] hor_x_difference;
  logic signed [18:0] ver_x_difference;
  logic signed [18:0] hor_y_difference;
  logic signed [18:0] ver_y_difference;
  logic signed [22:0] gradient_hor_x;
  logic signed [22:0] gradient_ver_x;
  logic signed [22:0] gradient_hor_y;
  logic signed [22:0] gradient_ver_y;
  logic signed [17:0] gradient_base_x;
  logic signed [17:0] gradient_base_y;
  logic               gradient_clk;

  // A four-parameter model takes dHorY = -dVerX and dVerY = dHorX, formed as
  // their own differences to keep the negation off the path.
  assign hor_x_difference = 19'(select_cp1.x) - 19'(select_cp0.x);
  assign ver_x_difference = 19'(select_cp1.y) - 19'(select_cp0.y);
  assign hor_y_difference = select_six_param ? 19'(select_cp2.x) - 19'(select_cp0.x)
                                             : 19'(select_cp0.y) - 19'(select_cp1.y);
  assign ver_y_difference = select_six_param ? 19'(select_cp2.y) - 19'(select_cp0.y)
                                             : 19'(select_cp1.x) - 19'(select_cp0.x);

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_gradient_gate (
    .clk         (clk),
    .enable      (select_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient_hor_x  <= 23'(hor_x_difference) <<< select_shift;
    gradient_ver_x  <= 23'(ver_x_difference) <<< select_shift;
    gradient_hor_y  <= 23'(hor_y_difference) <<< select_shift;
    gradient_ver_y  <= 23'(ver_y_difference) <<< select_shift;
    gradient_base_x <= select_cp0.x;
    gradient_base_y <= select_cp0.y;
  end

  // start value mvScale + 2 dHorX + 2 dHorY and the steps
  logic signed [26:0] next_start_x;
  logic signed [26:0] next_start_y;
  logic signed [26:0] next_column_step_x;
  logic signed [26:0] next_column_step_y;
  logic signed [26:0] next_row_step_x;
  logic signed [26:0] next_row_step_y;
  logic               next_clk;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_next_gate (
    .clk         (clk),
    .enable      (gradient_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_start_x       <= (27'(gradient_base_x) <<< 7) + (27'(gradient_hor_x) <<< 1) + (27'(gradient_hor_y) <<< 1);
    next_start_y       <= (27'(gradient_base_y) <<< 7) + (27'(gradient_ver_x) <<< 1) + (27'(gradient_ver_y) <<< 1);
    next_column_step_x <= 27'(gradient_hor_x) <<< 2;
    next_column_step_y <= 27'(gradient_ver_x) <<< 2;
    next_row_step_x    <= 27'(gradient_hor_y) <<< 2;
    next_row_step_y    <= 27'(gradient_ver_y) <<< 2;
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  logic signed [26:0] column_step_x;
  logic signed [26:0] column_step_y;
  logic signed [26:0] row_step_x;
  logic signed [26:0] row_step_y;
  logic signed [26:0] sum_x;
  logic signed [26:0] sum_y;
  logic signed [26:0] row_start_x;
  logic signed [26:0] row_start_y;
  logic               slot_start;
  logic               step_clk;
  logic               sum_clk;

  assign slot_start = issue_token.valid & issue_token.first;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_step_gate (
    .clk         (clk),
    .enable      (slot_start),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    column_step_x <= next_column_step_x;
    column_step_y <= next_column_step_y;
    row_step_x    <= next_row_step_x;
    row_step_y    <= next_row_step_y;
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_sum_gate (
    .clk         (clk),
    .enable      (issue_token.valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // one add and a restart mux per component, the loop of this unit
  always_ff @(posedge sum_clk) begin
    if (issue_token.first) begin
      sum_x       <= next_start_x;
      sum_y       <= next_start_y;
      row_start_x <= next_start_x;
      row_start_y <= next_start_y;
    end else if (issue_token.sub_x == 4'd0) begin
      sum_x       <= row_start_x + row_step_x;
      sum_y       <= row_start_y + row_step_y;
      row_start_x <= row_start_x + row_step_x;
      row_start_y <= row_start_y + row_step_y;
    end else begin
      sum_x       <= sum_x + column_step_x;
      sum_y       <= sum_y + column_step_y;
    end
  end

  // --------------------------------------------------------------------------
  // Stage V: rounding, slot-0 motion and weights
  // --------------------------------------------------------------------------

  // round7 of a signed value is (v + 63 + (v < 0)) >> 7
  function automatic logic signed [17:0] round_clip(input logic signed [26:0] value);
    logic signed [26:0] rounded;
    logic signed [19:0] shifted;
    rounded = value + 27'sd63 + 27'(value[26]);
    shifted = 20'(rounded >>> 7);
    if (shifted > 20'sd131071) begin
      return 18'sd131071;
    end else if (shifted < -20'sd131072) begin
      return -18'sd131072;
    end
    return shifted[17:0];
  endfunction

  function automatic logic [1:0] pass_weight(input logic [1:0] direction, input logic pass);
    if (direction == DIR_BI) begin
      return 2'd1;
    end else if (direction == (pass ? DIR_L1 : DIR_L0)) begin
      return 2'd2;
    end
    return 2'd0;
  endfunction

  motion_t    unit_motion;
  mv_t        unit_vector;
  mv_t        affine_vector;
  logic       slot_zero;
  logic [1:0] weight;
  logic       mismatch;
  logic [3:0] unit_column;
  logic [3:0] unit_row;
  logic       tap;

  assign unit_motion      = hevc_motion(motion_field_read_data);
  assign unit_vector      = token.pass ? unit_motion.mv1 : unit_motion.mv0;
  assign affine_vector.x  = round_clip(sum_x);
  assign affine_vector.y  = round_clip(sum_y);
  assign slot_zero        = token.slot == 3'd0;
  assign weight           = pass_weight(slot_zero ? unit_motion.dir : candidate_dir, token.pass);
  assign unit_column      = {token.x8, 1'b0} + token.sub_x;
  assign unit_row         = {token.y8, 1'b0} + token.sub_y;
  assign tap              = token.valid & token.pass & slot_zero & (unit_column == 4'd15);

  always_comb begin
    if (token.pass) begin
      mismatch = unit_motion.dir[1] & (unit_motion.ref1 != header.ref1);
    end else begin
      mismatch = unit_motion.dir[0] & (unit_motion.ref0 != header.ref0);
    end
  end

  always_ff @(posedge clk) begin
    vector_token              <= token;
    vector_token.active       <= (weight != 2'd0) & token.cand_valid & token.in_picture;
    vector_token.weight       <= weight;
    vector_token.ref_mismatch <= slot_zero & token.in_picture & mismatch;
    vector                    <= slot_zero ? unit_vector : affine_vector;
    edge_tap_valid            <= tap;
    if (core_reset) begin
      vector_token.valid <= 1'b0;
      edge_tap_valid     <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Edge taps
  // --------------------------------------------------------------------------

  logic tap_clk;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_tap_gate (
    .clk         (clk),
    .enable      (tap),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    edge_tap_row    <= unit_row;
    edge_tap_motion <= unit_motion;
  end

endmodule
