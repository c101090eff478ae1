// ============================================================================
// merge_list.sv  Affine merge list builder and left CTU state
// ============================================================================

module merge_list
  import ame_pkg::*;
#(
  parameter int CAND_SLOTS = 6
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic [2:0]             list_size,
  input  header_t                header,
  input  cu_t [63:0]             cu_table,
  input  logic                   ctu_start,
  input  logic                   ctu_done,
  input  logic                   list_build,
  input  logic [5:0]             list_build_cu,
  output logic                   list_built,
  input  logic                   list_advance,
  output cand_t [CAND_SLOTS-1:0] candidates,
  output logic [5:0]             candidates_cu,
  output logic                   candidates_valid,
  output logic                   left_lost,
  input  logic                   slot0_read_enable,
  input  logic [7:0]             slot0_read_address,
  output logic                   motion_field_read_enable,
  output logic [7:0]             motion_field_read_address,
  input  logic [127:0]           motion_field_read_data,
  output logic                   above_line_read_enable,
  output logic [6:0]             above_line_read_address,
  input  logic [63:0]            above_line_read_data,
  output logic                   cp_read_enable,
  output logic [5:0]             cp_read_index,
  input  logic [255:0]           cp_read_data,
  input  logic                   edge_cu_write,
  input  logic [2:0]             edge_cu_row,
  input  edge_cu_t               edge_cu,
  input  logic                   edge_unit_write,
  input  logic [3:0]             edge_unit_row,
  input  motion_t                edge_unit
);

  // ==========================================================================
  // Types and constants
  // ==========================================================================

  // one slot of the next or current list, valid kept apart
  typedef struct packed {
    logic [1:0]     kind;
    logic [2:0]     merge_index;
    logic           six_param;
    logic [1:0]     dir;
    mv_t [1:0][2:0] cp;
  } slot_t;

  // one merge list entry
  typedef struct packed {
    logic           six_param;
    logic [1:0]     dir;
    logic [3:0]     ref1;
    logic [3:0]     ref0;
    mv_t [1:0][2:0] cp;
  } entry_t;

  // second word of a line record, bits 92:64
  typedef struct packed {
    logic [2:0] log2_width;
    logic [5:0] cu_x4;
    logic       six_param;
    logic       affine;
    logic [1:0] dir;
    logic [3:0] ref1;
    logic [3:0] ref0;
    logic [7:0] mv1_y_high;
  } line_high_t;

  // duplicate compare against one held entry, split at the control points
  typedef struct packed {
    logic            same_dir_model;
    logic            compare_third;
    logic [1:0][2:0] same_point;
  } compare_t;

  // effective third control point of one list, unclipped
  typedef struct packed {
    logic [19:0] y;
    logic [19:0] x;
  } wide_mv_t;

  // neighbour positions of section 6
  localparam int POSITIONS = 7;
  localparam int POS_A0    = 0;
  localparam int POS_A1    = 1;
  localparam int POS_A2    = 2;
  localparam int POS_B0    = 3;
  localparam int POS_B1    = 4;
  localparam int POS_B2    = 5;
  localparam int POS_B3    = 6;

  localparam logic [1:0] CLASS_NONE  = 2'd0;
  localparam logic [1:0] CLASS_LINE  = 2'd1;
  localparam logic [1:0] CLASS_LEFT  = 2'd2;
  localparam logic [1:0] CLASS_FIELD = 2'd3;

  // motion field reads, most useful first, then the CU's own unit
  localparam int FIELD_SLOTS = 8;
  localparam int FIELD_OWN   = 7;
  localparam int FIELD_POSITION [FIELD_SLOTS-1] = '{POS_B2, POS_B1, POS_A1, POS_B3, POS_B0, POS_A0, POS_A2};

  // line record word reads, in priority order
  localparam int LINE_SLOTS   = 12;
  localparam int LINE_B0_HIGH = 0;
  localparam int LINE_B1_HIGH = 1;
  localparam int LINE_B2_HIGH = 2;
  localparam int LINE_BL_HIGH = 3;
  localparam int LINE_BL_LOW  = 4;
  localparam int LINE_BR_HIGH = 5;
  localparam int LINE_BR_LOW  = 6;
  localparam int LINE_B0_LOW  = 7;
  localparam int LINE_B1_LOW  = 8;
  localparam int LINE_B2_LOW  = 9;
  localparam int LINE_B3_HIGH = 10;
  localparam int LINE_B3_LOW  = 11;
  localparam int LINE_HIGH_SLOT [4] = '{LINE_B0_HIGH, LINE_B1_HIGH, LINE_B2_HIGH, LINE_B3_HIGH};
  localparam int LINE_LOW_SLOT  [4] = '{LINE_B0_LOW, LINE_B1_LOW, LINE_B2_LOW, LINE_B3_LOW};

  // left edge reads
  localparam int LEFT_SLOTS = 4;
  localparam int LEFT_POSITION [LEFT_SLOTS] = '{POS_A0, POS_A1, POS_A2, POS_B2};

  // list sources in VVC order
  localparam logic [2:0] SRC_LEFT        = 3'd0;
  localparam logic [2:0] SRC_ABOVE       = 3'd1;
  localparam logic [2:0] SRC_CORNERS_012 = 3'd2;
  localparam logic [2:0] SRC_CORNERS_01  = 3'd3;
  localparam logic [2:0] SRC_CORNERS_02  = 3'd4;
  localparam logic [2:0] SRC_ZERO        = 3'd5;
  localparam logic [2:0] SRC_END         = 3'd6;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [7:0] z_index(input logic [3:0] u, input logic [3:0] v);
    return {v[3], u[3], v[2], u[2], v[1], u[1], v[0], u[0]};
  endfunction

  function automatic logic [18:0] difference(input logic [17:0] minuend, input logic [17:0] subtrahend);
    return {minuend[17], minuend} - {subtrahend[17], subtrahend};
  endfunction

  function automatic logic [17:0] clip18(input logic [19:0] value);
    if (value[19:17] == 3'b000 || value[19:17] == 3'b111) begin
      return value[17:0];
    end
    return value[19] ? 18'h20000 : 18'h1ffff;
  endfunction

  function automatic logic [19:0] extend20(input logic [17:0] value);
    return {{2{value[17]}}, value};
  endfunction

  // v[31:7] and the carry of round7, which rounds ties toward zero
  function automatic logic [25:0] round_prepare(input logic [31:0] value);
    return {value[31:7], value[6] & (value[31] | (value[5:0] != 6'd0))};
  endfunction

  function automatic logic [17:0] round_clip(input logic [25:0] prepared);
    logic [25:0] rounded;
    rounded = {prepared[25], prepared[25:1]} + {25'd0, prepared[0]};
    if (rounded[25:17] == 9'h000 || rounded[25:17] == 9'h1ff) begin
      return rounded[17:0];
    end
    return rounded[25] ? 18'h20000 : 18'h1ffff;
  endfunction

  // ==========================================================================
  // Left CTU state
  // ==========================================================================

  edge_cu_t [7:0]  next_edge_cu;
  motion_t  [15:0] next_edge_unit;
  edge_cu_t [7:0]  left_cu;
  motion_t  [15:0] left_unit;
  logic [7:0]      left_ctu_x;
  logic [7:0]      left_ctu_y;
  logic            left_complete;
  logic            left_clk;

  for (genvar row = 0; row < 8; row++) begin : g_next_edge_cu
    logic     record_clk;
    edge_cu_t record;

    clock_gate #(
      .OPEN_IN_RESET (1'b0)
    ) u_record_gate (
      .clk         (clk),
      .enable      (edge_cu_write && edge_cu_row == 3'(row)),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= edge_cu;
    end

    assign next_edge_cu[row] = record;
  end

  for (genvar row = 0; row < 16; row++) begin : g_next_edge_unit
    logic    record_clk;
    motion_t record;

    clock_gate #(
      .OPEN_IN_RESET (1'b0)
    ) u_record_gate (
      .clk         (clk),
      .enable      (edge_unit_write && edge_unit_row == 4'(row)),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= edge_unit;
    end

    assign next_edge_unit[row] = record;
  end

  // swap at the end of the CTU
  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_left_gate (
    .clk         (clk),
    .enable      (ctu_done),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_cu    <= next_edge_cu;
    left_unit  <= next_edge_unit;
    left_ctu_x <= header.ctu_x;
    left_ctu_y <= header.ctu_y;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      left_complete <= 1'b0;
      left_lost     <= 1'b0;
    end else begin
      if (ctu_done) begin
        left_complete <= 1'b1;
      end
      if (ctu_start) begin
        left_lost <= header.left_available
                     && !(left_complete && left_ctu_x + 8'd1 == header.ctu_x && left_ctu_y == header.ctu_y);
      end
    end
  end

  // ==========================================================================
  // Picture extent
  // ==========================================================================

  logic [14:0] width_rest;
  logic [14:0] height_rest;
  logic [4:0]  width_units;
  logic [4:0]  height_units;
  logic        left_exists;
  logic        above_exists;
  logic        left_usable;

  assign width_rest  = {1'b0, header.pic_width[15:2]} - {3'd0, header.ctu_x, 4'd0};
  assign height_rest = {1'b0, header.pic_height[15:2]} - {3'd0, header.ctu_y, 4'd0};

  // units of the CTU inside the picture, saturated beyond the CTU
  always_ff @(posedge clk) begin
    if (width_rest[14]) begin
      width_units <= 5'd0;
    end else if (width_rest[13:5] != 9'd0) begin
      width_units <= 5'd31;
    end else begin
      width_units <= width_rest[4:0];
    end
    if (height_rest[14]) begin
      height_units <= 5'd0;
    end else if (height_rest[13:5] != 9'd0) begin
      height_units <= 5'd31;
    end else begin
      height_units <= height_rest[4:0];
    end
    left_exists  <= header.ctu_x != 8'd0;
    above_exists <= header.ctu_y != 8'd0;
  end

  assign left_usable = header.left_available && !left_lost;

  // ==========================================================================
  // Build start
  // ==========================================================================

  logic       building;
  logic       build_load;
  logic       cu_clk;
  cu_t        build_entry;
  logic [5:0] build_cu;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_cu_gate (
    .clk         (clk),
    .enable      (list_build),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (cu_clk)
  );

  always_ff @(posedge cu_clk) begin
    build_entry <= cu_table[list_build_cu];
    build_cu    <= list_build_cu;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      build_load <= 1'b0;
    end else begin
      build_load <= list_build;
    end
  end

  // ==========================================================================
  // Neighbour positions
  // ==========================================================================

  // unit coordinates, 6'h3f is -1
  logic [5:0] cu_u;
  logic [5:0] cu_v;
  logic [5:0] span;
  logic [5:0] new_u     [POSITIONS];
  logic [5:0] new_v     [POSITIONS];
  logic [7:0] new_z     [POSITIONS];
  logic [1:0] new_class [POSITIONS];
  logic [7:0] new_first_z;

  assign cu_u        = {2'b00, build_entry.x8, 1'b0};
  assign cu_v        = {2'b00, build_entry.y8, 1'b0};
  assign span        = 6'd2 << build_entry.size_code;
  assign new_first_z = z_index(cu_u[3:0], cu_v[3:0]);

  always_comb begin
    new_u[POS_A0] = cu_u - 6'd1;
    new_v[POS_A0] = cu_v + span;
    new_u[POS_A1] = cu_u - 6'd1;
    new_v[POS_A1] = cu_v + span - 6'd1;
    new_u[POS_A2] = cu_u - 6'd1;
    new_v[POS_A2] = cu_v;
    new_u[POS_B0] = cu_u + span;
    new_v[POS_B0] = cu_v - 6'd1;
    new_u[POS_B1] = cu_u + span - 6'd1;
    new_v[POS_B1] = cu_v - 6'd1;
    new_u[POS_B2] = cu_u - 6'd1;
    new_v[POS_B2] = cu_v - 6'd1;
    new_u[POS_B3] = cu_u;
    new_v[POS_B3] = cu_v - 6'd1;
  end

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      new_z[p]     = z_index(new_u[p][3:0], new_v[p][3:0]);
      new_class[p] = CLASS_NONE;
      if (new_v[p] == 6'h3f) begin
        if (above_exists && (new_u[p] == 6'h3f ? left_exists : new_u[p][4:0] < width_units)) begin
          new_class[p] = CLASS_LINE;
        end
      end else if (new_u[p] == 6'h3f) begin
        if (!new_v[p][4] && left_exists && left_usable && new_v[p][4:0] < height_units) begin
          new_class[p] = CLASS_LEFT;
        end
      end else if (!new_u[p][4] && !new_v[p][4] && new_z[p] < new_first_z
                   && new_u[p][4:0] < width_units && new_v[p][4:0] < height_units) begin
        new_class[p] = CLASS_FIELD;
      end
    end
  end

  // left CTU availability straight from the edge records
  logic [POSITIONS-1:0] new_left_avail;
  logic [POSITIONS-1:0] new_left_affine;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      new_left_avail[p]  = 1'b0;
      new_left_affine[p] = 1'b0;
      if (p == POS_A0 || p == POS_A1 || p == POS_A2 || p == POS_B2) begin
        new_left_avail[p]  = new_class[p] == CLASS_LEFT && left_unit[new_v[p][3:0]].dir != DIR_NONE;
        new_left_affine[p] = left_cu[new_v[p][3:1]].affine;
      end
    end
  end

  // Positions are registered in the cycle after list_build, and the build waits
  // for them. This keeps the class decode out of every fetch and inherit path.
  logic                 neighbour_clk;
  logic [5:0]           pos_u     [POSITIONS];
  logic [5:0]           pos_v     [POSITIONS];
  logic [7:0]           pos_z     [POSITIONS];
  logic [1:0]           pos_class [POSITIONS];
  logic [7:0]           first_z;
  logic [POSITIONS-1:0] left_avail;
  logic [POSITIONS-1:0] left_affine;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_neighbour_gate (
    .clk         (clk),
    .enable      (build_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (neighbour_clk)
  );

  always_ff @(posedge neighbour_clk) begin
    pos_u       <= new_u;
    pos_v       <= new_v;
    pos_z       <= new_z;
    pos_class   <= new_class;
    first_z     <= new_first_z;
    left_avail  <= new_left_avail;
    left_affine <= new_left_affine;
  end

  // ==========================================================================
  // Position registers
  // ==========================================================================

  motion_t [POSITIONS-1:0] pos_motion;
  logic [POSITIONS-1:0]    pos_avail;
  logic [POSITIONS-1:0]    known_avail;
  logic [POSITIONS-1:0]    superseded;
  logic [POSITIONS-1:0]    pos_write;
  motion_t                 pos_write_data [POSITIONS];

  assign known_avail = pos_avail | left_avail;

  // a position is not fetched once a better one of its corner is known
  always_comb begin
    superseded         = '0;
    superseded[POS_A0] = known_avail[POS_A1];
    superseded[POS_A2] = known_avail[POS_B2] | known_avail[POS_B3];
    superseded[POS_B0] = known_avail[POS_B1];
    superseded[POS_B3] = known_avail[POS_B2];
  end

  for (genvar p = 0; p < POSITIONS; p++) begin : g_position
    logic    position_clk;
    motion_t motion;

    clock_gate #(
      .OPEN_IN_RESET (1'b0)
    ) u_position_gate (
      .clk         (clk),
      .enable      (pos_write[p]),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      motion <= pos_write_data[p];
    end

    assign pos_motion[p] = motion;
  end

  // ==========================================================================
  // Motion field reads
  // ==========================================================================

  logic [FIELD_SLOTS-1:0] field_pending;
  logic [FIELD_SLOTS-1:0] field_required;
  logic [FIELD_SLOTS-1:0] field_request;
  logic [2:0]             field_pick;
  logic [2:0]             field_pick_position;
  logic [7:0]             field_address;
  logic                   field_issue;
  logic                   field_response;
  logic [2:0]             field_response_position;
  motion_t                field_motion;
  logic                   own_inter;

  always_comb begin
    for (int slot = 0; slot < FIELD_SLOTS - 1; slot++) begin
      field_required[slot] = pos_class[FIELD_POSITION[slot]] == CLASS_FIELD && !superseded[FIELD_POSITION[slot]];
    end
    field_required[FIELD_OWN] = 1'b1;
    field_required = build_entry.present ? field_required : '0;
    field_request  = field_pending & field_required;

    field_pick          = 3'(FIELD_OWN);
    field_pick_position = 3'(FIELD_OWN);
    field_address       = first_z;
    for (int slot = FIELD_SLOTS - 2; slot >= 0; slot--) begin
      if (field_request[slot]) begin
        field_pick          = 3'(slot);
        field_pick_position = 3'(FIELD_POSITION[slot]);
        field_address       = pos_z[FIELD_POSITION[slot]];
      end
    end
  end

  // slot 0 of the current CU owns the port in its cycles
  assign field_issue  = building && field_request != '0 && !slot0_read_enable;
  assign field_motion = hevc_motion(motion_field_read_data);

  assign motion_field_read_enable  = slot0_read_enable || field_issue;
  assign motion_field_read_address = slot0_read_enable ? slot0_read_address : field_address;

  // ==========================================================================
  // Line record reads
  // ==========================================================================

  line_high_t [3:0]      line_high;
  logic [3:0]            line_received;
  logic [LINE_SLOTS-1:0] line_pending;
  logic [LINE_SLOTS-1:0] line_required;
  logic [LINE_SLOTS-1:0] line_ready;
  logic [LINE_SLOTS-1:0] line_request;
  logic [6:0]            line_slot_address [LINE_SLOTS];
  logic [3:0]            line_pick;
  logic                  line_issue;
  logic                  line_response;
  logic [3:0]            line_response_slot;
  mv_t [1:0]             bl_vectors;
  mv_t [1:0]             br_vectors;
  logic [7:0]            bl_high;
  logic [7:0]            br_high;
  logic                  bl_received;
  logic                  br_received;

  // above neighbour, resolved as line words arrive
  logic       above_resolved;
  logic       above_found;
  logic       above_from_left;
  logic [1:0] above_line_index;
  logic [5:0] above_cu_x4;
  logic [2:0] above_log2_width;
  logic       above_six;
  logic [1:0] above_dir;
  logic [3:0] above_ref0;
  logic [3:0] above_ref1;
  logic [5:0] bl_record;
  logic [5:0] br_record;

  always_comb begin
    logic stop;
    stop             = 1'b0;
    above_resolved   = 1'b1;
    above_found      = 1'b0;
    above_from_left  = 1'b0;
    above_line_index = 2'd0;
    for (int i = 0; i < 3; i++) begin
      if (!stop) begin
        if (pos_class[POS_B0 + i] == CLASS_LINE) begin
          if (!line_received[i]) begin
            above_resolved = 1'b0;
            stop           = 1'b1;
          end else if (line_high[i].dir != DIR_NONE && line_high[i].affine) begin
            above_found      = 1'b1;
            above_line_index = 2'(i);
            stop             = 1'b1;
          end
        end else if (pos_class[POS_B0 + i] == CLASS_LEFT) begin
          if (left_avail[POS_B0 + i] && left_affine[POS_B0 + i]) begin
            above_found     = 1'b1;
            above_from_left = 1'b1;
            stop            = 1'b1;
          end
        end
      end
    end
  end

  assign above_cu_x4      = line_high[above_line_index].cu_x4;
  assign above_log2_width = line_high[above_line_index].log2_width;
  assign above_six        = line_high[above_line_index].six_param;
  assign above_dir        = line_high[above_line_index].dir;
  assign above_ref0       = line_high[above_line_index].ref0;
  assign above_ref1       = line_high[above_line_index].ref1;

  // bottom-left and bottom-right units of the above CU
  assign bl_record = above_cu_x4[5] ? 6'd0 : above_cu_x4 + 6'd2;
  assign br_record = above_cu_x4 + 6'd1 + 6'((7'd1 << above_log2_width) >> 2);

  // The corner reads of the above CU are issued a cycle after it resolves, from
  // registered addresses, to keep the resolve chain off the line port address.
  logic       above_settled;
  logic       corner_high_needed;
  logic       corner_low_needed;
  logic [5:0] bl_address;
  logic [5:0] br_address;

  always_ff @(posedge clk) begin
    if (core_reset || list_build) begin
      above_settled <= 1'b0;
    end else begin
      above_settled <= building && above_resolved;
    end
    corner_high_needed <= above_found && !above_from_left && above_dir[1];
    corner_low_needed  <= above_found && !above_from_left;
    bl_address         <= bl_record;
    br_address         <= br_record;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      line_slot_address[LINE_HIGH_SLOT[i]] = {pos_u[POS_B0 + i] + 6'd2, 1'b1};
      line_slot_address[LINE_LOW_SLOT[i]]  = {pos_u[POS_B0 + i] + 6'd2, 1'b0};
    end
    line_slot_address[LINE_BL_HIGH] = {bl_address, 1'b1};
    line_slot_address[LINE_BL_LOW]  = {bl_address, 1'b0};
    line_slot_address[LINE_BR_HIGH] = {br_address, 1'b1};
    line_slot_address[LINE_BR_LOW]  = {br_address, 1'b0};
  end

  always_comb begin
    line_ready = '1;
    for (int i = 0; i < 4; i++) begin
      line_required[LINE_HIGH_SLOT[i]] = pos_class[POS_B0 + i] == CLASS_LINE && !superseded[POS_B0 + i];
      line_required[LINE_LOW_SLOT[i]]  = pos_class[POS_B0 + i] == CLASS_LINE && !superseded[POS_B0 + i]
                                         && (!line_received[i] || pos_avail[POS_B0 + i]);
      line_ready[LINE_LOW_SLOT[i]]     = line_received[i];
    end
    line_ready[LINE_B3_HIGH]    = pos_class[POS_B2] != CLASS_LINE || line_received[2];
    line_required[LINE_BL_HIGH] = !above_settled || corner_high_needed;
    line_required[LINE_BL_LOW]  = !above_settled || corner_low_needed;
    line_required[LINE_BR_HIGH] = line_required[LINE_BL_HIGH];
    line_required[LINE_BR_LOW]  = line_required[LINE_BL_LOW];
    line_ready[LINE_BL_HIGH]    = above_settled;
    line_ready[LINE_BL_LOW]     = above_settled;
    line_ready[LINE_BR_HIGH]    = above_settled;
    line_ready[LINE_BR_LOW]     = above_settled;
    line_required               = build_entry.present ? line_required : '0;
    line_request                = line_pending & line_required & line_ready;

    line_pick = 4'd0;
    for (int slot = LINE_SLOTS - 1; slot >= 0; slot--) begin
      if (line_request[slot]) begin
        line_pick = 4'(slot);
      end
    end
  end

  assign line_issue              = building && line_request != '0;
  assign above_line_read_enable  = line_issue;
  assign above_line_read_address = line_slot_address[line_pick];

  for (genvar i = 0; i < 4; i++) begin : g_line_high
    logic       high_clk;
    line_high_t high;

    clock_gate #(
      .OPEN_IN_RESET (1'b0)
    ) u_high_gate (
      .clk         (clk),
      .enable      (line_response && line_response_slot == 4'(LINE_HIGH_SLOT[i])),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      high <= above_line_read_data[28:0];
    end

    assign line_high[i] = high;
  end

  logic bl_high_clk;
  logic br_high_clk;
  logic bl_low_clk;
  logic br_low_clk;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_bl_high_gate (
    .clk         (clk),
    .enable      (line_response && line_response_slot == 4'(LINE_BL_HIGH)),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (bl_high_clk)
  );

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_br_high_gate (
    .clk         (clk),
    .enable      (line_response && line_response_slot == 4'(LINE_BR_HIGH)),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (br_high_clk)
  );

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_bl_low_gate (
    .clk         (clk),
    .enable      (line_response && line_response_slot == 4'(LINE_BL_LOW)),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (bl_low_clk)
  );

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_br_low_gate (
    .clk         (clk),
    .enable      (line_response && line_response_slot == 4'(LINE_BR_LOW)),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (br_low_clk)
  );

  always_ff @(posedge bl_high_clk) begin
    bl_high <= above_line_read_data[7:0];
  end

  always_ff @(posedge br_high_clk) begin
    br_high <= above_line_read_data[7:0];
  end

  // the high word is read first when list 1 is used
  always_ff @(posedge bl_low_clk) begin
    bl_vectors <= {bl_high, above_line_read_data};
  end

  always_ff @(posedge br_low_clk) begin
    br_vectors <= {br_high, above_line_read_data};
  end

  // ==========================================================================
  // Left edge reads
  // ==========================================================================

  logic [LEFT_SLOTS-1:0] left_pending;
  logic [LEFT_SLOTS-1:0] left_required;
  logic [LEFT_SLOTS-1:0] left_request;
  logic [1:0]            left_pick;
  logic [2:0]            left_pick_position;
  logic [3:0]            left_pick_row;
  logic                  left_issue;
  motion_t               left_motion;

  always_comb begin
    for (int slot = 0; slot < LEFT_SLOTS; slot++) begin
      left_required[slot] = pos_class[LEFT_POSITION[slot]] == CLASS_LEFT;
    end
    left_required = build_entry.present ? left_required : '0;
    left_request  = left_pending & left_required;

    left_pick          = 2'd0;
    left_pick_position = 3'(LEFT_POSITION[0]);
    left_pick_row      = pos_v[LEFT_POSITION[0]][3:0];
    for (int slot = LEFT_SLOTS - 1; slot >= 0; slot--) begin
      if (left_request[slot]) begin
        left_pick          = 2'(slot);
        left_pick_position = 3'(LEFT_POSITION[slot]);
        left_pick_row      = pos_v[LEFT_POSITION[slot]][3:0];
      end
    end
  end

  assign left_issue  = building && left_request != '0;
  assign left_motion = left_unit[left_pick_row];

  // ==========================================================================
  // Fetch control
  // ==========================================================================

  logic fetch_done;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      pos_write[p]      = 1'b0;
      pos_write_data[p] = field_motion;
      if (pos_class[p] == CLASS_FIELD) begin
        pos_write[p] = field_response && field_response_position == 3'(p);
      end
      if (pos_class[p] == CLASS_LEFT) begin
        pos_write[p]      = left_issue && left_pick_position == 3'(p);
        pos_write_data[p] = left_motion;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (pos_class[POS_B0 + i] == CLASS_LINE) begin
        pos_write[POS_B0 + i]      = line_response && line_response_slot == 4'(LINE_LOW_SLOT[i]);
        pos_write_data[POS_B0 + i] = {line_high[i][17:0], above_line_read_data};
      end
    end
  end

  assign fetch_done = building
                      && (field_pending & field_required) == '0
                      && (line_pending & line_required) == '0
                      && (left_pending & left_required) == '0
                      && !field_response
                      && !line_response;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      field_pending  <= '0;
      line_pending   <= '0;
      left_pending   <= '0;
      field_response <= 1'b0;
      line_response  <= 1'b0;
      line_received  <= '0;
      pos_avail      <= '0;
      own_inter      <= 1'b0;
      bl_received    <= 1'b0;
      br_received    <= 1'b0;
    end else if (list_build) begin
      field_pending  <= '1;
      line_pending   <= '1;
      left_pending   <= '1;
      field_response <= 1'b0;
      line_response  <= 1'b0;
      line_received  <= '0;
      pos_avail      <= '0;
      own_inter      <= 1'b0;
      bl_received    <= 1'b0;
      br_received    <= 1'b0;
    end else begin
      field_response <= field_issue;
      line_response  <= line_issue;
      if (field_issue) begin
        field_pending[field_pick] <= 1'b0;
      end
      if (line_issue) begin
        line_pending[line_pick] <= 1'b0;
      end
      if (left_issue) begin
        left_pending[left_pick] <= 1'b0;
        pos_avail[left_pick_position] <= left_avail[left_pick_position];
      end
      if (field_response) begin
        if (field_response_position == 3'(FIELD_OWN)) begin
          own_inter <= field_motion.dir != DIR_NONE;
        end else begin
          pos_avail[field_response_position] <= field_motion.dir != DIR_NONE;
        end
      end
      if (line_response) begin
        for (int i = 0; i < 4; i++) begin
          if (line_response_slot == 4'(LINE_HIGH_SLOT[i])) begin
            line_received[i]      <= 1'b1;
            pos_avail[POS_B0 + i] <= above_line_read_data[17:16] != DIR_NONE;
          end
        end
        if (line_response_slot == 4'(LINE_BL_LOW)) begin
          bl_received <= 1'b1;
        end
        if (line_response_slot == 4'(LINE_BR_LOW)) begin
          br_received <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (field_issue) begin
      field_response_position <= field_pick == 3'(FIELD_OWN) ? 3'(FIELD_OWN) : field_pick_position;
    end
    if (line_issue) begin
      line_response_slot <= line_pick;
    end
  end

  // ==========================================================================
  // Inherited candidates
  // ==========================================================================

  // left neighbour from A0, then A1
  logic       left_found;
  logic [2:0] left_band;

  assign left_found = (left_avail[POS_A0] && left_affine[POS_A0]) || (left_avail[POS_A1] && left_affine[POS_A1]);
  assign left_band  = left_avail[POS_A0] && left_affine[POS_A0] ? pos_v[POS_A0][3:1] : pos_v[POS_A1][3:1];

  logic [4:0] stage_valid;
  logic       unit_idle;
  logic       left_started;
  logic       above_started;
  logic       left_result_ready;
  logic       above_result_ready;
  logic       start_left;
  logic       start_above;
  logic       start_any;
  logic       left_first;

  assign unit_idle   = stage_valid == 5'd0;
  assign start_left  = building && build_entry.present && left_found && !left_started && unit_idle;
  assign start_above = building && build_entry.present && unit_idle && (left_started || !left_found)
                       && above_resolved && above_found && !above_started
                       && (above_from_left || (bl_received && br_received));
  assign start_any   = start_left || start_above;

  // One candidate is in flight at a time, so every stage register holds its
  // value until the result is taken and later stages read earlier ones freely.

  // stage 1: neighbour points, position factor and shifts
  edge_cu_t       inherit_record;
  logic           inherit_from_left;
  logic           inherit_six;
  mv_t [1:0][2:0] inherit_point;
  logic [7:0]     inherit_factor;
  logic [2:0]     inherit_shift;
  logic [1:0]     inherit_dir;
  logic [3:0]     inherit_ref0;
  logic [3:0]     inherit_ref1;

  // The left neighbour always goes first, so its pending start alone selects
  // the record. Decoding start_above here would put the whole start logic in
  // front of the wide record mux.
  assign left_first        = left_found && !left_started;
  assign inherit_record    = left_cu[left_first ? left_band : pos_v[POS_B2][3:1]];
  assign inherit_from_left = left_first || above_from_left;
  assign inherit_six       = inherit_from_left ? inherit_record.six_param : above_six;
  assign inherit_dir       = inherit_from_left ? inherit_record.dir : above_dir;
  assign inherit_ref0      = inherit_from_left ? inherit_record.ref0 : above_ref0;
  assign inherit_ref1      = inherit_from_left ? inherit_record.ref1 : above_ref1;

  // left: y - yN over 4; above: x - xN over 4
  assign inherit_factor = inherit_from_left
                          ? 8'({5'd0, build_entry.y8} - {5'd0, inherit_record.y8}) << 1
                          : 8'({4'd0, build_entry.x8, 1'b0}) - {{2{above_cu_x4[5]}}, above_cu_x4};
  assign inherit_shift  = inherit_from_left ? 3'd4 - {1'b0, inherit_record.size_code} : 3'd7 - above_log2_width;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      inherit_point[l][0] = inherit_from_left ? inherit_record.cp[l][0] : bl_vectors[l];
      inherit_point[l][1] = inherit_from_left ? inherit_record.cp[l][1] : br_vectors[l];
      inherit_point[l][2] = inherit_record.cp[l][2];
    end
  end

  logic           stage1_clk;
  mv_t [1:0][2:0] s1_point;
  logic [7:0]     s1_factor;
  logic [3:0]     s1_shift_product;
  logic [3:0]     s1_shift_side;
  logic           s1_from_left;
  logic           s1_three_points;
  logic           s1_six;
  logic [1:0]     s1_dir;
  logic [3:0]     s1_ref0;
  logic [3:0]     s1_ref1;
  logic           s1_above;

  // Stage 1 loads in every idle cycle of a build, not only at a start, to
  // keep the start decode off the gate enable. No stage reads it while idle.
  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_stage1_gate (
    .clk         (clk),
    .enable      (building && unit_idle),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    s1_point         <= inherit_point;
    s1_factor        <= inherit_factor;
    s1_shift_product <= {1'b0, inherit_shift} + 4'd2;
    s1_shift_side    <= {1'b0, inherit_shift} + {2'b00, build_entry.size_code} + 4'd3;
    s1_from_left     <= inherit_from_left;
    s1_three_points  <= inherit_from_left && inherit_record.six_param;
    s1_six           <= inherit_six;
    s1_dir           <= inherit_dir;
    s1_ref0          <= inherit_ref0;
    s1_ref1          <= inherit_ref1;
    s1_above         <= start_above;
  end

  // stage 2: control point differences
  logic        stage2_clk;
  logic [18:0] diff_a [2];
  logic [18:0] diff_b [2];
  logic [18:0] diff_c [2];
  logic [18:0] diff_d [2];
  logic [18:0] slope [2][2];
  mv_t [1:0]   base;
  logic [31:0] side_term [2][2][2];
  logic [18:0] s2_slope [2][2];
  mv_t [1:0]   s2_base;
  logic [31:0] s2_side_term [2][2][2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      mv_t point0;
      mv_t point1;
      mv_t point2;
      point0 = s1_point[l][0];
      point1 = s1_point[l][1];
      point2 = s1_point[l][2];
      diff_a[l] = difference(point1.x, point0.x);
      diff_b[l] = difference(point1.y, point0.y);
      if (s1_three_points) begin
        diff_c[l] = difference(point2.x, point0.x);
        diff_d[l] = difference(point2.y, point0.y);
      end else begin
        diff_c[l] = difference(point0.y, point1.y);
        diff_d[l] = difference(point1.x, point0.x);
      end

      // left: dHorY and dVerY; above: dHorX and dVerX
      slope[l][0] = s1_from_left ? diff_c[l] : diff_a[l];
      slope[l][1] = s1_from_left ? diff_d[l] : diff_b[l];
      base[l]     = s1_from_left ? point1 : point0;

      // side terms of cp1 and cp2, shifted here so that the wide shift selects
      // are buffered while the differences settle
      side_term[l][0][0] = {{13{diff_a[l][18]}}, diff_a[l]} << s1_shift_side;
      side_term[l][1][0] = {{13{diff_b[l][18]}}, diff_b[l]} << s1_shift_side;
      side_term[l][0][1] = {{13{diff_c[l][18]}}, diff_c[l]} << s1_shift_side;
      side_term[l][1][1] = {{13{diff_d[l][18]}}, diff_d[l]} << s1_shift_side;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_stage2_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    s2_slope     <= slope;
    s2_base      <= base;
    s2_side_term <= side_term;
  end

  // stage 3: slope times position difference, kept as two shifted rows
  logic        stage3_clk;
  logic [31:0] product_row    [2][2][2];
  logic [31:0] s3_product_row [2][2][2];

  for (genvar l = 0; l < 2; l++) begin : g_list_multiply
    for (genvar c = 0; c < 2; c++) begin : g_component
      logic [39:0] sum_row;
      logic [39:0] carry_row;

      // The slope enters sign-extended to the sum width, so each row is exact
      // modulo 2^32 and the carry-propagate add moves into stage 4.
      dadda_multiplier #(
        .A_WIDTH  (8),
        .B_WIDTH  (32),
        .A_SIGNED (1'b1)
      ) u_multiplier (
        .a          (s1_factor),
        .b          ({{13{s2_slope[l][c][18]}}, s2_slope[l][c]}),
        .product    (),
        .sum_row    (sum_row),
        .carry_row  (carry_row)
      );

      assign product_row[l][c][0] = sum_row[31:0] << s1_shift_product;
      assign product_row[l][c][1] = carry_row[31:0] << s1_shift_product;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_stage3_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    s3_product_row <= product_row;
  end

  // stage 4: sums at the three control points
  logic        stage4_clk;
  logic [25:0] sum_prepared [2][3][2];
  logic [25:0] s4_prepared  [2][3][2];

  // Each sum is written with its own leading term. Shared partial sums would
  // be merged into a chain of carry-propagate adds instead of one carry-save tree.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 2; c++) begin
        logic [17:0] base_component;
        logic [31:0] base_term;
        logic [31:0] row_one;
        logic [31:0] row_two;
        base_component = c == 0 ? s2_base[l].x : s2_base[l].y;
        base_term      = {{7{base_component[17]}}, base_component, 7'd0};
        row_one        = s3_product_row[l][c][0];
        row_two        = s3_product_row[l][c][1];
        sum_prepared[l][0][c] = round_prepare(base_term + row_one + row_two);
        sum_prepared[l][1][c] = round_prepare(s2_side_term[l][c][0] + base_term + row_one + row_two);
        sum_prepared[l][2][c] = round_prepare(s2_side_term[l][c][1] + base_term + row_one + row_two);
      end
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_stage4_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    s4_prepared <= sum_prepared;
  end

  // stage 5: round, clip and drop unused lists and points
  logic   result_clk;
  entry_t inherit_entry;
  entry_t inherit_result;

  always_comb begin
    inherit_entry.six_param = s1_six;
    inherit_entry.dir       = s1_dir;
    inherit_entry.ref0      = s1_ref0;
    inherit_entry.ref1      = s1_ref1;
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 3; k++) begin
        if (s1_dir[l] && (k < 2 || s1_six)) begin
          inherit_entry.cp[l][k].x = round_clip(s4_prepared[l][k][0]);
          inherit_entry.cp[l][k].y = round_clip(s4_prepared[l][k][1]);
        end else begin
          inherit_entry.cp[l][k] = '0;
        end
      end
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_result_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    inherit_result <= inherit_entry;
  end

  // stage 6: a six-parameter result is consistent when its cp2 equals the
  // four-parameter model of cp0 and cp1
  logic consistency_clk;
  logic result_consistent;
  logic inherit_consistent;

  always_comb begin
    result_consistent = inherit_result.six_param;
    for (int l = 0; l < 2; l++) begin
      wide_mv_t third;
      third.x = extend20(inherit_result.cp[l][0].x) + extend20(inherit_result.cp[l][0].y)
                - extend20(inherit_result.cp[l][1].y);
      third.y = extend20(inherit_result.cp[l][0].y) + extend20(inherit_result.cp[l][1].x)
                - extend20(inherit_result.cp[l][0].x);
      if (extend20(inherit_result.cp[l][2].x) != third.x || extend20(inherit_result.cp[l][2].y) != third.y) begin
        result_consistent = 1'b0;
      end
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_consistency_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (consistency_clk)
  );

  always_ff @(posedge consistency_clk) begin
    inherit_consistent <= result_consistent;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid        <= 5'd0;
      left_started       <= 1'b0;
      above_started      <= 1'b0;
      left_result_ready  <= 1'b0;
      above_result_ready <= 1'b0;
    end else if (list_build) begin
      stage_valid        <= 5'd0;
      left_started       <= 1'b0;
      above_started      <= 1'b0;
      left_result_ready  <= 1'b0;
      above_result_ready <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], start_any};
      if (start_left) begin
        left_started <= 1'b1;
      end
      if (start_above) begin
        above_started <= 1'b1;
      end
      if (stage_valid[4]) begin
        left_result_ready  <= !s1_above;
        above_result_ready <= s1_above;
      end
    end
  end

  // ==========================================================================
  // Constructed candidates
  // ==========================================================================

  motion_t [2:0]        corner;
  logic [2:0]           corner_avail;
  mv_t [2:0][1:0]       corner_vector;
  logic [2:0][1:0][3:0] corner_reference;
  logic [1:0]    combination_dir [3];
  logic [1:0]    s_combination_dir [3];
  logic [19:0]   corner_sum [2];
  logic [19:0]   corner_difference [2];
  logic [19:0]   s_corner_sum [2];
  logic [19:0]   s_corner_difference [2];
  mv_t [1:0]     corners_02_point1;
  mv_t [1:0]     s_corners_02_point1;
  logic          corners_consistent;
  logic          s_corners_consistent;
  logic [POSITIONS-1:0] corner_pick;
  logic          capture;
  logic          captured;
  logic          capture_clk;
  logic          prepare_started;
  logic          prepare_finish;
  logic          prepared;
  logic          prepare;
  logic          prepare_clk;
  logic          finish_clk;

  // The corner muxes select on a copy of pos_avail taken once the fetch is
  // done, because pos_avail also drives the fetch logic and its buffer trees.
  // The copy follows pos_avail until the capture, which keeps fetch_done off
  // the gate enable.
  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_capture_gate (
    .clk         (clk),
    .enable      (building && !captured),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    corner_pick <= pos_avail;
  end

  always_comb begin
    corner[0] = corner_pick[POS_B2] ? pos_motion[POS_B2] : corner_pick[POS_B3] ? pos_motion[POS_B3] : pos_motion[POS_A2];
    corner[1] = corner_pick[POS_B1] ? pos_motion[POS_B1] : pos_motion[POS_B0];
    corner[2] = corner_pick[POS_A1] ? pos_motion[POS_A1] : pos_motion[POS_A0];
    corner_avail[0] = corner_pick[POS_B2] | corner_pick[POS_B3] | corner_pick[POS_A2];
    corner_avail[1] = corner_pick[POS_B1] | corner_pick[POS_B0];
    corner_avail[2] = corner_pick[POS_A1] | corner_pick[POS_A0];
    for (int k = 0; k < 3; k++) begin
      corner_vector[k]    = {corner[k].mv1, corner[k].mv0};
      corner_reference[k] = {corner[k].ref1, corner[k].ref0};
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic match1;
      logic match2;
      mv_t  vector0;
      match1 = corner_avail[0] && corner_avail[1] && corner[0].dir[l] && corner[1].dir[l]
               && corner_reference[0][l] == corner_reference[1][l];
      match2 = corner_avail[0] && corner_avail[2] && corner[0].dir[l] && corner[2].dir[l]
               && corner_reference[0][l] == corner_reference[2][l];
      combination_dir[0][l] = match1 && match2;
      combination_dir[1][l] = match1;
      combination_dir[2][l] = match2;
      vector0 = corner_vector[0][l];
      corner_sum[l]        = extend20(vector0.x) + extend20(vector0.y);
      corner_difference[l] = extend20(vector0.x) - extend20(vector0.y);
    end
  end

  // The three-operand sums are split over prepare and the cycle after it, so
  // that each cycle holds one carry-propagate add.
  assign capture = fetch_done && !captured;
  assign prepare = captured && !prepare_started;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_prepare_gate (
    .clk         (clk),
    .enable      (prepare),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    s_combination_dir   <= combination_dir;
    s_corner_sum        <= corner_sum;
    s_corner_difference <= corner_difference;
  end

  // cp1 of corners 0 and 2, and the four-parameter model of corners 0 and 1
  // against corner 2
  always_comb begin
    corners_02_point1  = '0;
    corners_consistent = 1'b1;
    for (int l = 0; l < 2; l++) begin
      wide_mv_t point1;
      wide_mv_t third;
      point1.x = s_corner_difference[l] + extend20(corner_vector[2][l].y);
      point1.y = s_corner_sum[l] - extend20(corner_vector[2][l].x);
      third.x  = s_corner_sum[l] - extend20(corner_vector[1][l].y);
      third.y  = extend20(corner_vector[1][l].x) - s_corner_difference[l];
      corners_02_point1[l].x = clip18(point1.x);
      corners_02_point1[l].y = clip18(point1.y);
      if (s_combination_dir[0][l] && (extend20(corner_vector[2][l].x) != third.x
                                      || extend20(corner_vector[2][l].y) != third.y)) begin
        corners_consistent = 1'b0;
      end
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_finish_gate (
    .clk         (clk),
    .enable      (prepare_finish),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    s_corners_02_point1  <= corners_02_point1;
    s_corners_consistent <= corners_consistent;
  end

  always_ff @(posedge clk) begin
    if (core_reset || list_build) begin
      captured        <= 1'b0;
      prepare_started <= 1'b0;
      prepare_finish  <= 1'b0;
      prepared        <= 1'b0;
    end else begin
      prepare_finish <= prepare;
      if (capture) begin
        captured <= 1'b1;
      end
      if (prepare) begin
        prepare_started <= 1'b1;
      end
      if (prepare_finish) begin
        prepared <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // List order, truncation and scoring eligibility
  // ==========================================================================

  logic [2:0] source;
  logic [2:0] entry_count;
  logic       source_ready;
  logic       source_exists;
  entry_t     source_entry;
  logic       source_eligible;
  logic       source_consistent;
  logic       step;
  logic       load;

  always_comb begin
    source_entry = '0;
    case (source)
      SRC_LEFT: begin
        source_ready  = !left_found || left_result_ready;
        source_exists = left_found;
        source_entry  = inherit_result;
      end
      SRC_ABOVE: begin
        source_ready  = above_resolved && (!above_found || above_result_ready);
        source_exists = above_found;
        source_entry  = inherit_result;
      end
      SRC_CORNERS_012, SRC_CORNERS_01, SRC_CORNERS_02: begin
        source_ready           = prepared;
        source_entry.ref0      = corner[0].ref0;
        source_entry.ref1      = corner[0].ref1;
        source_entry.six_param = source == SRC_CORNERS_012;
        source_entry.dir       = s_combination_dir[2'(source - SRC_CORNERS_012)];
        source_exists          = source_entry.dir != DIR_NONE;
        for (int l = 0; l < 2; l++) begin
          if (source_entry.dir[l]) begin
            source_entry.cp[l][0] = corner_vector[0][l];
            if (source == SRC_CORNERS_02) begin
              source_entry.cp[l][1] = s_corners_02_point1[l];
            end else begin
              source_entry.cp[l][1] = corner_vector[1][l];
            end
            if (source == SRC_CORNERS_012) begin
              source_entry.cp[l][2] = corner_vector[2][l];
            end
          end
        end
      end
      SRC_ZERO: begin
        source_ready     = 1'b1;
        source_exists    = 1'b1;
        source_entry.dir = header.slice_b ? DIR_BI : DIR_L0;
      end
      default: begin
        source_ready  = 1'b0;
        source_exists = 1'b0;
      end
    endcase

    source_eligible = source_entry.dir != DIR_NONE
                      && (!source_entry.dir[0] || source_entry.ref0 == header.ref0)
                      && (!source_entry.dir[1] || (source_entry.ref1 == header.ref1 && header.slice_b));

    case (source)
      SRC_LEFT, SRC_ABOVE: source_consistent = inherit_consistent;
      SRC_CORNERS_012:     source_consistent = s_corners_consistent;
      default:             source_consistent = 1'b0;
    endcase
  end

  assign step = building && source != SRC_END && source_ready;
  assign load = step && source_exists;

  // entry register
  logic           entry_clk;
  logic           entry_valid;
  logic           entry_six;
  logic [1:0]     entry_dir;
  mv_t [1:0][2:0] entry_cp;
  logic       entry_eligible;
  logic       entry_consistent;
  logic [2:0] entry_index;

  // The entry register takes the source in every cycle of a build and
  // entry_valid marks the loads, since the load decode is too deep for a
  // gate enable.
  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_entry_gate (
    .clk         (clk),
    .enable      (building && source != SRC_END),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_six        <= source_entry.six_param;
    entry_dir        <= source_entry.dir;
    entry_cp         <= source_entry.cp;
    entry_eligible   <= source_eligible;
    entry_index      <= entry_count;
    entry_consistent <= source_consistent;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      source      <= SRC_END;
      entry_count <= 3'd0;
      entry_valid <= 1'b0;
    end else if (list_build) begin
      source      <= SRC_LEFT;
      entry_count <= 3'd0;
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= load;
      if (building && !build_entry.present) begin
        source <= SRC_END;
      end else if (step) begin
        if ((source_exists && entry_count + 3'd1 >= list_size) || source == SRC_ZERO) begin
          source <= SRC_END;
        end else begin
          source <= source + 3'd1;
        end
        if (source_exists) begin
          entry_count <= entry_count + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Duplicates and slot assignment
  // ==========================================================================

  slot_t [CAND_SLOTS-1:1] next_slot;
  logic [CAND_SLOTS-1:1]  next_valid;
  logic [CAND_SLOTS-1:1]  merge_written;
  logic [CAND_SLOTS-1:1]  slot_consistent;
  logic [CAND_SLOTS-1:1]  duplicate;
  logic                   pending_duplicate;
  logic [3:0]             write_slot;
  logic                   write_merge;
  logic [CAND_SLOTS-1:1]  write_select;
  logic                   pending_valid;
  logic                   pending_consistent;
  logic                   pending_clk;
  logic [2:0]             pending_index;
  logic                   pending_six;
  logic [1:0]             pending_dir;
  mv_t [1:0][2:0]         pending_cp;
  slot_t                  pending_data;
  slot_t                  fit_data;
  logic                   fit_issue;
  logic                   fit_issued;
  logic                   fit_response;
  slot_t                  entry_data;

  compare_t [CAND_SLOTS-1:1] source_slot_compare;
  compare_t                  source_pending_compare;
  compare_t [CAND_SLOTS-1:1] slot_compare;
  compare_t                  pending_compare;

  // scored slots share the window references, so dir and points decide
  function automatic compare_t compare_entry(input entry_t incoming, input logic incoming_consistent,
                                             input slot_t held, input logic held_consistent);
    compare_t result;
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 3; k++) begin
        result.same_point[l][k] = held.cp[l][k] == incoming.cp[l][k];
      end
    end
    if (held.six_param == incoming.six_param) begin
      result.same_dir_model = held.dir == incoming.dir;
      result.compare_third  = incoming.six_param;
    end else begin
      result.same_dir_model = held.dir == incoming.dir
                              && (incoming.six_param ? incoming_consistent : held_consistent);
      result.compare_third  = 1'b0;
    end
    return result;
  endfunction

  function automatic logic same_entry(input compare_t compare);
    return compare.same_dir_model
           && compare.same_point[0][1:0] == 2'b11 && compare.same_point[1][1:0] == 2'b11
           && (!compare.compare_third || (compare.same_point[0][2] && compare.same_point[1][2]));
  endfunction

  // A merge entry reaches its slot one cycle after the compare, from the
  // pending register. The slot it is bound for still holds old data then, so
  // the pending register stands in for that slot.
  always_comb begin
    for (int s = 1; s < CAND_SLOTS; s++) begin
      duplicate[s] = merge_written[s] && !write_select[s] && same_entry(slot_compare[s]);
    end
    pending_duplicate = pending_valid && same_entry(pending_compare);
  end

  assign write_merge = entry_valid && entry_eligible && duplicate == '0 && !pending_duplicate
                       && write_slot < 4'(CAND_SLOTS);

  always_comb begin
    fit_data.kind          = KIND_FIT;
    fit_data.merge_index   = 3'd0;
    fit_data.six_param     = cp_read_data[13];
    fit_data.dir           = cp_read_data[15:14];
    fit_data.cp            = cp_read_data[255:40];
  end

  // pending merge write
  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_pending_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_index      <= entry_index;
    pending_six        <= entry_six;
    pending_dir        <= entry_dir;
    pending_cp         <= entry_cp;
    pending_consistent <= entry_consistent;
  end

  // the kind stays out of the register, where it would be a constant flop
  always_comb begin
    pending_data.kind        = KIND_MERGE;
    pending_data.merge_index = pending_index;
    pending_data.six_param   = pending_six;
    pending_data.dir         = pending_dir;
    pending_data.cp          = pending_cp;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
      write_select  <= '0;
    end else begin
      pending_valid <= write_merge;
      for (int s = 1; s < CAND_SLOTS; s++) begin
        write_select[s] <= write_merge && write_slot == 4'(s);
      end
    end
  end

  // Slot gates take registered selects. The duplicate compare in front of
  // them was deeper than a gate enable can be, since the gate is clocked at
  // the top of its branch and the entry registers at the leaves of theirs.
  for (genvar s = 1; s < CAND_SLOTS; s++) begin : g_next_slot
    logic  slot_clk;
    logic  slot_write;
    slot_t slot;

    assign slot_write = write_select[s] || (s == 1 && fit_response);

    clock_gate #(
      .OPEN_IN_RESET (1'b0)
    ) u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= fit_response ? fit_data : pending_data;
    end

    assign next_slot[s] = slot;
  end

  // fit word of the CU, read once
  assign fit_issue      = building && !fit_issued && build_entry.present && build_entry.size_code != 2'd0;
  assign cp_read_enable = fit_issue;
  assign cp_read_index  = build_cu;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fit_issued      <= 1'b0;
      fit_response    <= 1'b0;
      next_valid      <= '0;
      merge_written   <= '0;
      slot_consistent <= '0;
      write_slot      <= 4'd1;
    end else if (list_build) begin
      fit_issued      <= 1'b0;
      fit_response    <= 1'b0;
      next_valid      <= '0;
      merge_written   <= '0;
      slot_consistent <= '0;
      write_slot      <= cu_table[list_build_cu].size_code == 2'd0 ? 4'd1 : 4'd2;
    end else begin
      fit_response <= fit_issue;
      if (fit_issue) begin
        fit_issued <= 1'b1;
      end
      if (fit_response) begin
        next_valid[1] <= cp_read_data[15:14] != DIR_NONE;
      end
      if (write_merge) begin
        next_valid[write_slot[2:0]]      <= 1'b1;
        merge_written[write_slot[2:0]]   <= 1'b1;
        slot_consistent[write_slot[2:0]] <= entry_consistent;
        write_slot                       <= write_slot + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Duplicate compare, one cycle ahead
  // ==========================================================================

  always_comb begin
    entry_data.kind        = KIND_MERGE;
    entry_data.merge_index = entry_index;
    entry_data.six_param   = entry_six;
    entry_data.dir         = entry_dir;
    entry_data.cp          = entry_cp;
  end

  // The source is compared in its load cycle with what each register will
  // hold when it is the entry. A slot takes the pending entry under
  // write_select, and the pending register takes the entry under entry_valid.
  always_comb begin
    for (int s = 1; s < CAND_SLOTS; s++) begin
      source_slot_compare[s] = write_select[s]
                               ? compare_entry(source_entry, source_consistent, pending_data, pending_consistent)
                               : compare_entry(source_entry, source_consistent, next_slot[s], slot_consistent[s]);
    end
    source_pending_compare = entry_valid
                             ? compare_entry(source_entry, source_consistent, entry_data, entry_consistent)
                             : compare_entry(source_entry, source_consistent, pending_data, pending_consistent);
  end

  // The point equalities are kept apart and joined in the next cycle, since
  // the whole tree behind the source mux did not fit the cycle at placement.
  // The flops are on the entry clock, whose gate is open in every load cycle.
  always_ff @(posedge entry_clk) begin
    slot_compare    <= source_slot_compare;
    pending_compare <= source_pending_compare;
  end

  // ==========================================================================
  // Build completion
  // ==========================================================================

  logic build_finish;

  assign build_finish = building && source == SRC_END && !entry_valid && fetch_done
                        && !fit_response && (fit_issued || !fit_issue);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      building   <= 1'b0;
      list_built <= 1'b0;
    end else begin
      if (list_build) begin
        building <= 1'b0;
      end else if (build_load) begin
        building <= 1'b1;
      end else if (build_finish) begin
        building <= 1'b0;
      end
      if (list_advance || list_build) begin
        list_built <= 1'b0;
      end else if (build_finish) begin
        list_built <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Current candidates
  // ==========================================================================

  logic                   advance_take;
  logic                   current_clk;
  slot_t [CAND_SLOTS-1:1] current_slot;
  logic [CAND_SLOTS-1:0]  current_valid;
  logic                   list_usable;

  assign advance_take = list_advance && list_built;
  assign list_usable  = build_entry.present && own_inter;

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_current_gate (
    .clk         (clk),
    .enable      (advance_take),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_slot  <= next_slot;
    candidates_cu <= build_cu;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidates_valid <= 1'b0;
      current_valid    <= '0;
    end else if (list_advance) begin
      candidates_valid <= list_built;
      if (list_built) begin
        current_valid    <= list_usable ? {next_valid[CAND_SLOTS-1:1], 1'b1} : '0;
      end else begin
        current_valid    <= '0;
      end
    end
  end

  always_comb begin
    candidates          = '0;
    candidates[0].valid = current_valid[0];
    candidates[0].kind  = KIND_HEVC;
    for (int s = 1; s < CAND_SLOTS; s++) begin
      candidates[s].valid       = current_valid[s];
      candidates[s].kind        = current_slot[s].kind;
      candidates[s].merge_index = current_slot[s].merge_index;
      candidates[s].six_param   = current_slot[s].six_param;
      candidates[s].dir         = current_slot[s].dir;
      candidates[s].cp          = current_slot[s].cp;
    end
  end

endmodule
