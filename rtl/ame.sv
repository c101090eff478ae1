// ============================================================================
// ame.sv  Affine merge reuse engine, top level
// ============================================================================

module ame
  import ame_pkg::*;
#(
  parameter int CAND_SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         motion_valid,
  output logic         motion_ready,
  input  logic [127:0] motion_data,
  input  logic         motion_first,
  input  logic         motion_last,

  input  logic         pixel_valid,
  output logic         pixel_ready,
  input  logic [255:0] pixel_data,
  input  logic         pixel_first,
  input  logic         pixel_last,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic         result_last,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic fabric_reset;

  reset_synchronizer u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_reset)
  );

  assign fabric_reset = !hresetn;

  // chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  config_t shadow_config;
  config_t active_config;
  status_t status_sync;
  logic    commit_write;
  logic    handshake_open;
  logic    core_in_reset_sync;
  logic    ctu_start;
  logic    ctu_done;
  header_t header;

  ahb_registers u_ahb_registers (
    .hclk           (hclk),
    .fabric_reset   (fabric_reset),
    .scan_en        (scan_en),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .shadow_config  (shadow_config),
    .commit_write   (commit_write),
    .handshake_open (handshake_open),
    .core_in_reset  (core_in_reset_sync),
    .status         (status_sync)
  );

  config_crossing u_config_crossing (
    .hclk               (hclk),
    .fabric_reset       (fabric_reset),
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .shadow_config      (shadow_config),
    .commit_write       (commit_write),
    .handshake_open     (handshake_open),
    .core_in_reset_sync (core_in_reset_sync),
    .status_sync        (status_sync),
    .ctu_boundary       (ctu_start),
    .ctu_done           (ctu_done),
    .ctu_done_x         (header.ctu_x),
    .ctu_done_y         (header.ctu_y),
    .active_config      (active_config)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  logic              motion_field_write_enable;
  logic [7:0]        motion_field_write_address;
  logic [127:0]      motion_field_write_data;
  logic              motion_field_read_enable;
  logic [7:0]        motion_field_read_address;
  logic [127:0]      motion_field_read_data;

  logic              above_line_write_enable;
  logic [6:0]        above_line_write_address;
  logic [63:0]       above_line_write_data;
  logic              above_line_read_enable;
  logic [6:0]        above_line_read_address;
  logic [63:0]       above_line_read_data;

  logic              control_points_write_enable;
  logic [5:0]        control_points_write_address;
  logic [255:0]      control_points_write_data;
  logic              control_points_read_enable;
  logic [5:0]        control_points_read_address;
  logic [255:0]      control_points_read_data;

  logic              source_write_enable;
  logic [7:0]        source_write_address;
  logic [127:0]      source_write_data;
  logic              source_read_enable;
  logic [7:0]        source_read_address;
  logic [127:0]      source_read_data;

  logic [3:0]        bank_write_enable;
  logic [3:0][7:0]   bank_write_address;
  logic [3:0][127:0] bank_write_data;
  logic [3:0]        bank_read_enable;
  logic [3:0][7:0]   bank_read_address;
  logic [3:0][127:0] bank_read_data;

  sram_256x128 u_ref_bank0 (
    .clk           (clk),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0])
  );

  sram_256x128 u_ref_bank1 (
    .clk           (clk),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1])
  );

  sram_256x128 u_ref_bank2 (
    .clk           (clk),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2]),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2])
  );

  sram_256x128 u_ref_bank3 (
    .clk           (clk),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3]),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3])
  );

  sram_256x128 u_source (
    .clk           (clk),
    .write_enable  (source_write_enable),
    .write_address (source_write_address),
    .write_data    (source_write_data),
    .read_enable   (source_read_enable),
    .read_address  (source_read_address),
    .read_data     (source_read_data)
  );

  sram_256x128 u_motion_field (
    .clk           (clk),
    .write_enable  (motion_field_write_enable),
    .write_address (motion_field_write_address),
    .write_data    (motion_field_write_data),
    .read_enable   (motion_field_read_enable),
    .read_address  (motion_field_read_address),
    .read_data     (motion_field_read_data)
  );

  sram_64x256 u_control_points (
    .clk           (clk),
    .write_enable  (control_points_write_enable),
    .write_address (control_points_write_address),
    .write_data    (control_points_write_data),
    .read_enable   (control_points_read_enable),
    .read_address  (control_points_read_address),
    .read_data     (control_points_read_data)
  );

  sram_128x64 u_above_line (
    .clk           (clk),
    .write_enable  (above_line_write_enable),
    .write_address (above_line_write_address),
    .write_data    (above_line_write_data),
    .read_enable   (above_line_read_enable),
    .read_address  (above_line_read_address),
    .read_data     (above_line_read_data)
  );

  // --------------------------------------------------------------------------
  // Stream ingest and fit
  // --------------------------------------------------------------------------

  logic             motion_start_header;
  logic             motion_accept_body;
  logic             motion_discard;
  logic             motion_header_valid;
  logic             motion_body_done;
  cu_t [63:0]       cu_table;
  logic [6:0]       cu_count;

  logic             unit_valid;
  logic             unit_ready;
  logic [127:0]     unit_word;
  logic [7:0]       unit_index;
  logic [5:0]       unit_cu_index;
  logic             unit_cu_first;
  logic             unit_cu_last;

  logic             fit_done;
  logic             fit_write_request;
  logic             fit_write_grant;
  logic [5:0]       fit_write_index;
  logic [255:0]     fit_write_data;
  logic [63:0]      entry_pending;

  logic             pixel_start_header;
  logic             pixel_accept_body;
  logic             pixel_accept_part1;
  logic             pixel_discard;
  logic             pixel_header_valid;
  logic [15:0]      pixel_seq;
  logic             pixel_body_done;
  logic             pixel_part1_done;

  motion_ingest u_motion_ingest (
    .clk                        (clk),
    .core_reset                 (core_reset),
    .scan_en                    (scan_en),
    .motion_valid               (motion_valid),
    .motion_ready               (motion_ready),
    .motion_data                (motion_data),
    .motion_first               (motion_first),
    .motion_last                (motion_last),
    .start_header               (motion_start_header),
    .accept_body                (motion_accept_body),
    .discard                    (motion_discard),
    .header_valid               (motion_header_valid),
    .header                     (header),
    .body_done                  (motion_body_done),
    .cu_table                   (cu_table),
    .cu_count                   (cu_count),
    .motion_field_write_enable  (motion_field_write_enable),
    .motion_field_write_address (motion_field_write_address),
    .motion_field_write_data    (motion_field_write_data),
    .above_line_write_enable    (above_line_write_enable),
    .above_line_write_address   (above_line_write_address),
    .above_line_write_data      (above_line_write_data),
    .unit_valid                 (unit_valid),
    .unit_ready                 (unit_ready),
    .unit_word                  (unit_word),
    .unit_index                 (unit_index),
    .unit_cu_index              (unit_cu_index),
    .unit_cu_first              (unit_cu_first),
    .unit_cu_last               (unit_cu_last)
  );

  affine_fit u_affine_fit (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .start             (motion_start_header),
    .header            (header),
    .cu_table          (cu_table),
    .unit_valid        (unit_valid),
    .unit_ready        (unit_ready),
    .unit_word         (unit_word),
    .unit_index        (unit_index),
    .unit_cu_index     (unit_cu_index),
    .unit_cu_first     (unit_cu_first),
    .unit_cu_last      (unit_cu_last),
    .entry_pending     (entry_pending),
    .fit_write_request (fit_write_request),
    .fit_write_grant   (fit_write_grant),
    .fit_write_index   (fit_write_index),
    .fit_write_data    (fit_write_data),
    .fit_done          (fit_done)
  );

  pixel_ingest u_pixel_ingest (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .pixel_valid          (pixel_valid),
    .pixel_ready          (pixel_ready),
    .pixel_data           (pixel_data),
    .pixel_first          (pixel_first),
    .pixel_last           (pixel_last),
    .start_header         (pixel_start_header),
    .accept_body          (pixel_accept_body),
    .accept_part1         (pixel_accept_part1),
    .discard              (pixel_discard),
    .header_valid         (pixel_header_valid),
    .seq                  (pixel_seq),
    .body_done            (pixel_body_done),
    .part1_done           (pixel_part1_done),
    .source_write_enable  (source_write_enable),
    .source_write_address (source_write_address),
    .source_write_data    (source_write_data),
    .bank_write_enable    (bank_write_enable),
    .bank_write_address   (bank_write_address),
    .bank_write_data      (bank_write_data)
  );

  // --------------------------------------------------------------------------
  // Schedule and candidate lists
  // --------------------------------------------------------------------------

  logic                        list_build;
  logic [5:0]                  list_build_cu;
  logic                        list_built;
  logic                        list_advance;
  cand_t [CAND_SLOTS-1:0]      candidates;
  logic [5:0]                  candidates_cu;
  logic                        candidates_valid;
  logic                        left_lost;
  logic                        merge_cp_read_enable;
  logic [5:0]                  merge_cp_read_index;
  logic                        slot0_read_enable;
  logic [7:0]                  slot0_read_address;
  logic                        descriptor_full;
  logic                        ctu_decided;
  token_t                      issue_token;

  logic                        edge_cu_write;
  logic [2:0]                  edge_cu_row;
  edge_cu_t                    edge_cu;
  logic                        edge_unit_write;
  logic [3:0]                  edge_unit_row;
  motion_t                     edge_unit;

  ctu_sequencer #(
    .CAND_SLOTS (CAND_SLOTS)
  ) u_ctu_sequencer (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .motion_start_header (motion_start_header),
    .motion_accept_body  (motion_accept_body),
    .motion_discard      (motion_discard),
    .motion_header_valid (motion_header_valid),
    .header              (header),
    .motion_body_done    (motion_body_done),
    .fit_done            (fit_done),
    .pixel_start_header  (pixel_start_header),
    .pixel_accept_body   (pixel_accept_body),
    .pixel_accept_part1  (pixel_accept_part1),
    .pixel_discard       (pixel_discard),
    .pixel_header_valid  (pixel_header_valid),
    .pixel_seq           (pixel_seq),
    .pixel_body_done     (pixel_body_done),
    .pixel_part1_done    (pixel_part1_done),
    .cu_table            (cu_table),
    .cu_count            (cu_count),
    .list_build          (list_build),
    .list_build_cu       (list_build_cu),
    .list_built          (list_built),
    .list_advance        (list_advance),
    .slot0_read_enable   (slot0_read_enable),
    .slot0_read_address  (slot0_read_address),
    .issue_token         (issue_token),
    .descriptor_full     (descriptor_full),
    .ctu_decided         (ctu_decided),
    .ctu_start           (ctu_start),
    .ctu_done            (ctu_done)
  );

  merge_list #(
    .CAND_SLOTS (CAND_SLOTS)
  ) u_merge_list (
    .clk                       (clk),
    .core_reset                (core_reset),
    .scan_en                   (scan_en),
    .list_size                 (active_config.list_size),
    .header                    (header),
    .cu_table                  (cu_table),
    .ctu_start                 (ctu_start),
    .ctu_done                  (ctu_done),
    .list_build                (list_build),
    .list_build_cu             (list_build_cu),
    .list_built                (list_built),
    .list_advance              (list_advance),
    .candidates                (candidates),
    .candidates_cu             (candidates_cu),
    .candidates_valid          (candidates_valid),
    .left_lost                 (left_lost),
    .slot0_read_enable         (slot0_read_enable),
    .slot0_read_address        (slot0_read_address),
    .motion_field_read_enable  (motion_field_read_enable),
    .motion_field_read_address (motion_field_read_address),
    .motion_field_read_data    (motion_field_read_data),
    .above_line_read_enable    (above_line_read_enable),
    .above_line_read_address   (above_line_read_address),
    .above_line_read_data      (above_line_read_data),
    .cp_read_enable            (merge_cp_read_enable),
    .cp_read_index             (merge_cp_read_index),
    .cp_read_data              (control_points_read_data),
    .edge_cu_write             (edge_cu_write),
    .edge_cu_row               (edge_cu_row),
    .edge_cu                   (edge_cu),
    .edge_unit_write           (edge_unit_write),
    .edge_unit_row             (edge_unit_row),
    .edge_unit                 (edge_unit)
  );

  // --------------------------------------------------------------------------
  // Scoring pipeline
  // --------------------------------------------------------------------------

  token_t        vector_token;
  mv_t           vector;
  logic          edge_tap_valid;
  logic [3:0]    edge_tap_row;
  motion_t       edge_tap_motion;
  token_t        fetch_token;
  logic [3:0]    fetch_offset;
  token_t        align_token;
  logic [127:0]  align_reference;
  logic [127:0]  align_source;
  token_t        sad_token;
  logic [11:0]   sad;
  score_t        score;

  subblock_vectors #(
    .CAND_SLOTS (CAND_SLOTS)
  ) u_subblock_vectors (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .issue_token            (issue_token),
    .candidates             (candidates),
    .header                 (header),
    .motion_field_read_data (motion_field_read_data),
    .vector_token           (vector_token),
    .vector                 (vector),
    .edge_tap_valid         (edge_tap_valid),
    .edge_tap_row           (edge_tap_row),
    .edge_tap_motion        (edge_tap_motion)
  );

  fetch_address u_fetch_address (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .vector_token        (vector_token),
    .vector              (vector),
    .bank_read_enable    (bank_read_enable),
    .bank_read_address   (bank_read_address),
    .source_read_enable  (source_read_enable),
    .source_read_address (source_read_address),
    .fetch_token         (fetch_token),
    .fetch_offset        (fetch_offset)
  );

  tile_align u_tile_align (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .fetch_token      (fetch_token),
    .fetch_offset     (fetch_offset),
    .bank_read_data   (bank_read_data),
    .source_read_data (source_read_data),
    .align_token      (align_token),
    .align_reference  (align_reference),
    .align_source     (align_source)
  );

  sad_tree u_sad_tree (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .align_token     (align_token),
    .align_reference (align_reference),
    .align_source    (align_source),
    .sad_token       (sad_token),
    .sad             (sad)
  );

  cost_store #(
    .CAND_SLOTS (CAND_SLOTS)
  ) u_cost_store (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .active_config (active_config),
    .sad_token     (sad_token),
    .sad           (sad),
    .score         (score)
  );

  // --------------------------------------------------------------------------
  // Decision and results
  // --------------------------------------------------------------------------

  logic         decision_write_request;
  logic         decision_write_grant;
  logic [5:0]   decision_write_index;
  decision_t    decision_write_data;

  mode_decision #(
    .CAND_SLOTS (CAND_SLOTS)
  ) u_mode_decision (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .header                 (header),
    .cu_table               (cu_table),
    .cu_count               (cu_count),
    .ctu_start              (ctu_start),
    .left_lost              (left_lost),
    .list_advance           (list_advance),
    .candidates             (candidates),
    .candidates_cu          (candidates_cu),
    .candidates_valid       (candidates_valid),
    .score                  (score),
    .edge_tap_valid         (edge_tap_valid),
    .edge_tap_row           (edge_tap_row),
    .edge_tap_motion        (edge_tap_motion),
    .decision_write_request (decision_write_request),
    .decision_write_grant   (decision_write_grant),
    .decision_write_index   (decision_write_index),
    .decision_write_data    (decision_write_data),
    .edge_cu_write          (edge_cu_write),
    .edge_cu_row            (edge_cu_row),
    .edge_cu                (edge_cu),
    .edge_unit_write        (edge_unit_write),
    .edge_unit_row          (edge_unit_row),
    .edge_unit              (edge_unit),
    .ctu_decided            (ctu_decided)
  );

  result_stream u_result_stream (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .result_valid           (result_valid),
    .result_ready           (result_ready),
    .result_data            (result_data),
    .result_last            (result_last),
    .cp_write_enable        (control_points_write_enable),
    .cp_write_address       (control_points_write_address),
    .cp_write_data          (control_points_write_data),
    .cp_read_enable         (control_points_read_enable),
    .cp_read_address        (control_points_read_address),
    .cp_read_data           (control_points_read_data),
    .merge_read_enable      (merge_cp_read_enable),
    .merge_read_index       (merge_cp_read_index),
    .decision_write_request (decision_write_request),
    .decision_write_grant   (decision_write_grant),
    .decision_write_index   (decision_write_index),
    .decision_write_data    (decision_write_data),
    .fit_write_request      (fit_write_request),
    .fit_write_grant        (fit_write_grant),
    .fit_write_index        (fit_write_index),
    .fit_write_data         (fit_write_data),
    .entry_pending          (entry_pending),
    .ctu_start              (ctu_start),
    .header                 (header),
    .cu_table               (cu_table),
    .cu_count               (cu_count),
    .left_lost              (left_lost),
    .descriptor_full        (descriptor_full)
  );

endmodule
