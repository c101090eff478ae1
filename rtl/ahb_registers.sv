// ============================================================================
// ahb_registers.sv  AHB-Lite register slave of the fabric port
// ============================================================================

module ahb_registers (
  input  logic             hclk,
  input  logic             fabric_reset,
  input  logic             scan_en,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,
  output ame_pkg::config_t shadow_config,
  output logic             commit_write,
  input  logic             handshake_open,
  input  logic             core_in_reset,
  input  ame_pkg::status_t status
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  // word addresses, haddr[11:2]
  localparam logic [9:0]  ID_WORD           = 10'h000;
  localparam logic [9:0]  CONTROL_WORD      = 10'h001;
  localparam logic [9:0]  STATUS_WORD       = 10'h002;
  localparam logic [9:0]  LAST_CTU_WORD     = 10'h003;
  localparam logic [9:0]  LAMBDA_WORD       = 10'h004;
  localparam logic [9:0]  LIST_SIZE_WORD    = 10'h005;
  localparam logic [4:0]  BITS_BLOCK        = 5'b00010;

  localparam logic [31:0] ID_VALUE          = 32'h414D_0001;
  localparam logic [15:0] LAMBDA_DEFAULT    = 16'h0400;
  localparam logic [2:0]  LIST_SIZE_DEFAULT = 3'd5;
  localparam logic [2:0]  LIST_SIZE_MAX     = 3'd5;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       transfer;
  logic [1:0] lane_select;
  logic       address_clk;
  logic       data_valid;
  logic       data_write;
  logic [9:0] data_word;
  logic [1:0] data_lanes;

  assign transfer = hsel & hready & htrans[1];

  // Only the two low byte lanes hold register bits. Sizes above a word write
  // the whole word.
  always_comb begin
    case (hsize)
      3'd0:    lane_select = {haddr[1:0] == 2'd1, haddr[1:0] == 2'd0};
      3'd1:    lane_select = {!haddr[1], !haddr[1]};
      default: lane_select = 2'b11;
    endcase
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_address_gate (
    .clk         (hclk),
    .enable      (transfer),
    .reset       (fabric_reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    data_write <= hwrite;
    data_word  <= haddr[11:2];
    data_lanes <= lane_select;
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      data_valid <= 1'b0;
    end else if (hready) begin
      data_valid <= hsel & htrans[1];
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic write_phase;
  logic bits_selected;
  logic lambda_write;
  logic list_size_write;

  assign write_phase     = data_valid & data_write;
  assign bits_selected   = (data_word[9:5] == BITS_BLOCK) && (data_word[2:0] != 3'd7);
  assign lambda_write    = write_phase & (data_word == LAMBDA_WORD);
  assign list_size_write = write_phase & (data_word == LIST_SIZE_WORD) & data_lanes[0];

  // --------------------------------------------------------------------------
  // Commit and response
  // --------------------------------------------------------------------------

  logic control_write;
  logic commit_blocked;
  logic error_first;
  logic error_second;

  // Any write to byte 0 of CONTROL waits on an open handshake, whatever its
  // data. Deciding on hwdata[0] would put a combinational path from hwdata to
  // hreadyout, which the port budgets cannot hold.
  assign control_write  = write_phase & (data_word == CONTROL_WORD) & data_lanes[0] & !error_second;
  assign commit_blocked = control_write & handshake_open;
  assign error_first    = commit_blocked & core_in_reset;
  assign commit_write   = control_write & !handshake_open & hwdata[0];

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign hreadyout = !commit_blocked;
  assign hresp     = error_first | error_second;

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------

  logic [15:0]           lambda;
  logic [2:0]            list_size;
  logic [2:0]            list_size_written;
  logic [3:0][6:0][15:0] bits;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lambda
    logic       lane_clk;
    logic [7:0] lane_value;

    clock_gate #(
      .OPEN_IN_RESET (1'b1)
    ) u_gate (
      .clk         (hclk),
      .enable      (lambda_write & data_lanes[lane]),
      .reset       (fabric_reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (fabric_reset) begin
        lane_value <= LAMBDA_DEFAULT[8 * lane +: 8];
      end else begin
        lane_value <= hwdata[8 * lane +: 8];
      end
    end

    assign lambda[8 * lane +: 8] = lane_value;
  end

  // list size clamped to 1..5
  always_comb begin
    if (hwdata[2:0] == 3'd0) begin
      list_size_written = 3'd1;
    end else if (hwdata[2:0] > LIST_SIZE_MAX) begin
      list_size_written = LIST_SIZE_MAX;
    end else begin
      list_size_written = hwdata[2:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      list_size <= LIST_SIZE_DEFAULT;
    end else if (list_size_write) begin
      list_size <= list_size_written;
    end
  end

  // estimated bits, kind 0 HEVC, 1 fit, 2 to 6 merge index 0 to 4
  for (genvar size = 0; size < 4; size++) begin : g_size
    for (genvar kind = 0; kind < 7; kind++) begin : g_kind
      localparam logic [15:0] DEFAULT = (kind == 0) ? 16'd8 : (kind == 1) ? 16'd40 : 16'(kind);

      logic entry_write;

      assign entry_write = write_phase & bits_selected & (data_word[4:3] == 2'(size)) & (data_word[2:0] == 3'(kind));

      for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic       lane_clk;
        logic [7:0] lane_value;

        clock_gate #(
          .OPEN_IN_RESET (1'b1)
        ) u_gate (
          .clk         (hclk),
          .enable      (entry_write & data_lanes[lane]),
          .reset       (fabric_reset),
          .test_enable (scan_en),
          .gated_clk   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
          if (fabric_reset) begin
            lane_value <= DEFAULT[8 * lane +: 8];
          end else begin
            lane_value <= hwdata[8 * lane +: 8];
          end
        end

        assign bits[size][kind][8 * lane +: 8] = lane_value;
      end
    end
  end

  assign shadow_config.lambda    = lambda;
  assign shadow_config.list_size = list_size;
  assign shadow_config.bits      = bits;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (bits_selected) begin
      read_word[15:0] = bits[data_word[4:3]][data_word[2:0]];
    end else begin
      case (data_word)
        ID_WORD:        read_word = ID_VALUE;
        STATUS_WORD:    read_word = {status.ctu_count, 14'd0, core_in_reset, handshake_open};
        LAST_CTU_WORD:  read_word = {16'd0, status.last_ctu_y, status.last_ctu_x};
        LAMBDA_WORD:    read_word = {16'd0, lambda};
        LIST_SIZE_WORD: read_word = {29'd0, list_size};
        default:        read_word = '0;
      endcase
    end
  end

  assign hrdata = (data_valid & !data_write) ? read_word : '0;

endmodule
