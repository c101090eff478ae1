// ============================================================================
// fetch_address.sv  Fetch position, clamp and bank read addresses
// ============================================================================

module fetch_address
  import ame_pkg::*;
(
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  token_t          vector_token,
  input  mv_t             vector,
  output logic [3:0]      bank_read_enable,
  output logic [3:0][7:0] bank_read_address,
  output logic            source_read_enable,
  output logic [7:0]      source_read_address,
  output token_t          fetch_token,
  output logic [3:0]      fetch_offset
);

  // --------------------------------------------------------------------------
  // Fetch position
  // --------------------------------------------------------------------------

  // x + 4i + 32 + ((mv + 8) >> 4) is formed as one add of mv and
  // 16 (x + 4i + 32) + 8, then shifted, so the rounding costs no extra adder.
  function automatic logic [6:0] fetch_position(input logic [5:0] position, input logic signed [17:0] motion);
    logic signed [19:0] sum;
    logic signed [15:0] sample;
    sum    = 20'(motion) + $signed({9'b000000000, 7'(position) + 7'd32, 4'b1000});
    sample = 16'(sum >>> 4);
    if (sample < 0) begin
      return 7'd0;
    end else if (sample > 16'sd124) begin
      return 7'd124;
    end
    return sample[6:0];
  endfunction

  logic [3:0] unit_x;
  logic [3:0] unit_y;
  logic [6:0] fetch_x;
  logic [6:0] fetch_y;
  logic [4:0] tile_x;
  logic [4:0] tile_y;
  logic [3:0] even_column;
  logic [3:0] odd_column;
  logic [3:0] even_row;
  logic [3:0] odd_row;

  assign unit_x  = {vector_token.x8, 1'b0} + vector_token.sub_x;
  assign unit_y  = {vector_token.y8, 1'b0} + vector_token.sub_y;
  assign fetch_x = fetch_position({unit_x, 2'b00}, vector.x);
  assign fetch_y = fetch_position({unit_y, 2'b00}, vector.y);
  assign tile_x  = fetch_x[6:2];
  assign tile_y  = fetch_y[6:2];

  // --------------------------------------------------------------------------
  // Bank addresses
  // --------------------------------------------------------------------------

  // Of the tiles tx and tx + 1 the even one sits at (tx + 1) >> 1 and the odd
  // one at tx >> 1. Column 32 wraps to 0, where the offset is 0 and the data
  // is not used.
  assign even_column = tile_x[4:1] + {3'b000, tile_x[0]};
  assign odd_column  = tile_x[4:1];
  assign even_row    = tile_y[4:1] + {3'b000, tile_y[0]};
  assign odd_row     = tile_y[4:1];

  always_ff @(posedge clk) begin
    bank_read_address[0] <= {even_row, even_column};
    bank_read_address[1] <= {even_row, odd_column};
    bank_read_address[2] <= {odd_row, even_column};
    bank_read_address[3] <= {odd_row, odd_column};
    source_read_address  <= {unit_y, unit_x};
    fetch_offset         <= {fetch_y[1:0], fetch_x[1:0]};
    fetch_token          <= vector_token;
    // From here on sub_x and sub_y carry the low bits of the fetched tile
    // column and row, which tile_align needs to order the banks.
    fetch_token.sub_x    <= tile_x[3:0];
    fetch_token.sub_y    <= tile_y[3:0];
    bank_read_enable     <= {4{vector_token.valid & vector_token.active}};
    source_read_enable   <= vector_token.valid & vector_token.active;
    if (core_reset) begin
      fetch_token.valid  <= 1'b0;
      bank_read_enable   <= 4'b0000;
      source_read_enable <= 1'b0;
    end
  end

endmodule
