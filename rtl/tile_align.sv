// ============================================================================
// tile_align.sv  Bank capture, tile select and block alignment
// ============================================================================

module tile_align
  import ame_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  token_t            fetch_token,
  input  logic [3:0]        fetch_offset,
  input  logic [3:0][127:0] bank_read_data,
  input  logic [127:0]      source_read_data,
  output token_t            align_token,
  output logic [127:0]      align_reference,
  output logic [127:0]      align_source
);

  // --------------------------------------------------------------------------
  // SRAM access cycle
  // --------------------------------------------------------------------------

  token_t     read_token;
  logic [3:0] read_offset;

  always_ff @(posedge clk) begin
    read_token  <= fetch_token;
    read_offset <= fetch_offset;
    if (core_reset) begin
      read_token.valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage R: capture beside the bank pins
  // --------------------------------------------------------------------------

  token_t            capture_token;
  logic [3:0]        capture_offset;
  logic [3:0][127:0] capture_bank;
  logic [127:0]      capture_source;
  logic              capture_clk;

  always_ff @(posedge clk) begin
    capture_token  <= read_token;
    capture_offset <= read_offset;
    if (core_reset) begin
      capture_token.valid <= 1'b0;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_capture_gate (
    .clk         (clk),
    .enable      (read_token.valid & read_token.active),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_bank   <= bank_read_data;
    capture_source <= source_read_data;
  end

  // --------------------------------------------------------------------------
  // Stage C: transfer to the convergence and tile select
  // --------------------------------------------------------------------------

  // The tile select by parity is done here rather than in stage T, because
  // the transfer has the slack and its wide select fanout is off stage T.
  // sub_x and sub_y hold the low bits of the top-left tile column and row.
  logic              column_parity;
  logic              row_parity;
  logic [3:0][127:0] capture_tile;
  token_t            transfer_token;
  logic [3:0]        transfer_offset;
  logic [3:0][127:0] tile;
  logic [127:0]      transfer_source;
  logic              transfer_clk;

  assign column_parity = capture_token.sub_x[0];
  assign row_parity    = capture_token.sub_y[0];

  // tile 0 top-left, 1 top-right, 2 bottom-left, 3 bottom-right
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      capture_tile[position] = capture_bank[{row_parity ^ position[1], column_parity ^ position[0]}];
    end
  end

  always_ff @(posedge clk) begin
    transfer_token  <= capture_token;
    transfer_offset <= capture_offset;
    if (core_reset) begin
      transfer_token.valid <= 1'b0;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_transfer_gate (
    .clk         (clk),
    .enable      (capture_token.valid & capture_token.active),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    tile            <= capture_tile;
    transfer_source <= capture_source;
  end

  // --------------------------------------------------------------------------
  // Stage T: horizontal and vertical align
  // --------------------------------------------------------------------------

  logic [1:0]        offset_x;
  logic [1:0]        offset_y;
  logic [7:0][63:0]  area;
  logic [7:0][31:0]  area_shifted;
  logic [127:0]      block;

  assign offset_x = transfer_offset[1:0];
  assign offset_y = transfer_offset[3:2];

  // 8x8 sample area, row r at bits 64 r, sample c of a row at bits 8 c
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      area[row] = {tile[{row[2], 1'b1}][32 * row[1:0] +: 32], tile[{row[2], 1'b0}][32 * row[1:0] +: 32]};
    end
  end

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      area_shifted[row] = area[row][8 * offset_x +: 32];
    end
  end

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      block[32 * row +: 32] = area_shifted[3'(row) + {1'b0, offset_y}];
    end
  end

  logic align_clk;

  always_ff @(posedge clk) begin
    align_token <= transfer_token;
    if (core_reset) begin
      align_token.valid <= 1'b0;
    end
  end

  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_align_gate (
    .clk         (clk),
    .enable      (transfer_token.valid & transfer_token.active),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_reference <= block;
    align_source    <= transfer_source;
  end

endmodule
