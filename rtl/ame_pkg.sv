// ============================================================================
// ame_pkg.sv  Shared types and field layouts of ame
// ============================================================================

package ame_pkg;

  // --------------------------------------------------------------------------
  // Motion
  // --------------------------------------------------------------------------

  // 18-bit VVC vector at 1/16 pel, x in the low half
  typedef struct packed {
    logic signed [17:0] y;
    logic signed [17:0] x;
  } mv_t;

  // stored motion of one 4x4 unit
  typedef struct packed {
    logic [1:0] dir;
    logic [3:0] ref1;
    logic [3:0] ref0;
    mv_t        mv1;
    mv_t        mv0;
  } motion_t;

  localparam int MOTION_BITS = 82;

  // direction codes
  localparam logic [1:0] DIR_NONE = 2'd0;
  localparam logic [1:0] DIR_L0   = 2'd1;
  localparam logic [1:0] DIR_L1   = 2'd2;
  localparam logic [1:0] DIR_BI   = 2'd3;

  // above line record, two words of u_above_line
  typedef struct packed {
    logic [2:0]        log2_width;
    logic signed [5:0] cu_x4;
    logic              six_param;
    logic              affine;
    motion_t           motion;
  } line_record_t;

  localparam int LINE_RECORD_BITS = 93;

  // --------------------------------------------------------------------------
  // CTU header and CU table
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  ref1;
    logic [3:0]  ref0;
    logic        left_available;
    logic        slice_b;
    logic [15:0] pic_height;
    logic [15:0] pic_width;
    logic [15:0] seq;
    logic [7:0]  ctu_y;
    logic [7:0]  ctu_x;
  } header_t;

  typedef struct packed {
    logic       present;
    logic [1:0] size_code;
    logic [2:0] y8;
    logic [2:0] x8;
  } cu_t;

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_HEVC  = 2'd0;
  localparam logic [1:0] KIND_FIT   = 2'd1;
  localparam logic [1:0] KIND_MERGE = 2'd2;

  // cp[list][point]
  typedef struct packed {
    logic              valid;
    logic [1:0]        kind;
    logic [2:0]        merge_index;
    logic              six_param;
    logic [1:0]        dir;
    mv_t [1:0][2:0]    cp;
  } cand_t;

  // left CTU record for one 8-row band of its right edge
  typedef struct packed {
    logic              affine;
    logic              six_param;
    logic [1:0]        size_code;
    logic [2:0]        y8;
    logic [1:0]        dir;
    logic [3:0]        ref1;
    logic [3:0]        ref0;
    mv_t [1:0][2:0]    cp;
  } edge_cu_t;

  // --------------------------------------------------------------------------
  // Decision and fit word of u_control_points
  // --------------------------------------------------------------------------

  localparam logic [1:0] MODE_INTRA  = 2'd0;
  localparam logic [1:0] MODE_HEVC   = 2'd1;
  localparam logic [1:0] MODE_FIT    = 2'd2;
  localparam logic [1:0] MODE_MERGE  = 2'd3;

  typedef struct packed {
    mv_t [1:0][2:0] cp;
    logic [23:0]    cost;
    logic [1:0]     dir;
    logic           six_param;
    logic [2:0]     merge_index;
    logic [1:0]     mode;
    logic [1:0]     size_code;
    logic [2:0]     y8;
    logic [2:0]     x8;
  } decision_t;

  // --------------------------------------------------------------------------
  // Configuration and status
  // --------------------------------------------------------------------------

  // bits[size_code][kind], kind 0 HEVC, 1 fit, 2 to 6 merge index 0 to 4
  typedef struct packed {
    logic [3:0][6:0][15:0] bits;
    logic [2:0]            list_size;
    logic [15:0]           lambda;
  } config_t;

  typedef struct packed {
    logic [7:0]  last_ctu_y;
    logic [7:0]  last_ctu_x;
    logic [15:0] ctu_count;
  } status_t;

  // --------------------------------------------------------------------------
  // Scoring pipeline
  // --------------------------------------------------------------------------

  // one subblock slot of the schedule, passed from stage to stage
  typedef struct packed {
    logic       valid;
    logic       pass;
    logic [5:0] cu_index;
    logic [2:0] x8;
    logic [2:0] y8;
    logic [1:0] size_code;
    logic [2:0] slot;
    logic [3:0] sub_x;
    logic [3:0] sub_y;
    logic       first;
    logic       last;
    logic       in_picture;
    logic       active;
    logic [1:0] weight;
    logic       cand_valid;
    logic [1:0] kind;
    logic [2:0] merge_index;
    logic       ref_mismatch;
  } token_t;

  // final cost of one slot, from cost_store in pass 1
  typedef struct packed {
    logic        valid;
    logic [5:0]  cu_index;
    logic [2:0]  slot;
    logic        last_slot;
    logic        cand_valid;
    logic [1:0]  kind;
    logic [2:0]  merge_index;
    logic        ref_mismatch;
    logic [23:0] cost;
  } score_t;

  // --------------------------------------------------------------------------
  // Stream words
  // --------------------------------------------------------------------------

  // HEVC unit word, quarter pel, widened to 1/16 pel
  function automatic motion_t hevc_motion(input logic [127:0] word);
    motion_t result;
    result.mv0.x = {word[15:0], 2'b00};
    result.mv0.y = {word[31:16], 2'b00};
    result.mv1.x = {word[47:32], 2'b00};
    result.mv1.y = {word[63:48], 2'b00};
    result.ref0  = word[67:64];
    result.ref1  = word[71:68];
    result.dir   = word[73:72];
    return result;
  endfunction

endpackage
