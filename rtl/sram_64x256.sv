// ============================================================================
// sram_64x256.sv  Wrapper of the fakeram7_64x256 macro
// ============================================================================

module sram_64x256 (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data
);

  logic [5:0] macro_address;

  // a write wins the shared port
  assign macro_address = write_enable ? write_address : read_address;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (write_enable | read_enable),
    .we_in   (write_enable),
    .addr_in (macro_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
