// ============================================================================
// sram_256x128.sv  Wrapper of the fakeram_256x128 macro
// ============================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic [7:0] macro_address;

  // a write wins the shared port
  assign macro_address = write_enable ? write_address : read_address;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (write_enable | read_enable),
    .we_in   (write_enable),
    .addr_in (macro_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
