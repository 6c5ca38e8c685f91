// Wrapper of the 64-word by 256-bit single-port SRAM
module rbc_ram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .wd_in   (write_data),
    .addr_in (address),
    .we_in   (write_enable),
    .ce_in   (enable),
    .clk     (clk)
  );

endmodule
