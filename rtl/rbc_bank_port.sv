// One bank of both sets, steered between the accumulate, scan and reset clear pipelines.
// The set select only steers the read ports. Read data returns through selects that
// were registered with each read, and every write carries its set, so a read or write
// that is in flight across a swap still uses the set that it was issued to.
module rbc_bank_port (
  input  logic        clk,
  input  logic        accum_set,
  input  logic        accum_read,
  input  logic [6:0]  accum_read_address,
  input  logic        accum_select_a,
  input  logic        accum_select_b,
  output logic [63:0] accum_read_data,
  input  logic        accum_write,
  input  logic        accum_write_set,
  input  logic [6:0]  accum_write_address,
  input  logic [3:0]  accum_write_value,
  input  logic [15:0] accum_write_nibbles,
  input  logic        scan_read,
  input  logic [6:0]  scan_read_address,
  input  logic        scan_select_a,
  input  logic        scan_select_b,
  output logic [63:0] scan_read_data,
  input  logic        scan_clear,
  input  logic        scan_clear_set,
  input  logic [6:0]  scan_clear_address,
  input  logic        init_clear,
  input  logic [6:0]  init_address
);

  logic        ram_a_read_enable;
  logic [6:0]  ram_a_read_address;
  logic [63:0] ram_a_read_data;
  logic        ram_a_write_enable;
  logic [6:0]  ram_a_write_address;
  logic [63:0] ram_a_write_data;
  logic [63:0] ram_a_write_mask;
  logic        ram_b_read_enable;
  logic [6:0]  ram_b_read_address;
  logic [63:0] ram_b_read_data;
  logic        ram_b_write_enable;
  logic [6:0]  ram_b_write_address;
  logic [63:0] ram_b_write_data;
  logic [63:0] ram_b_write_mask;

  logic       write_a;
  logic       write_b;
  logic       clear_a;
  logic       clear_b;
  logic [6:0] clear_address;
  logic [3:0] value_a;
  logic [3:0] value_b;

  // read ports, set A accumulates while accum_set is 0
  assign ram_a_read_enable = accum_set ? scan_read : accum_read;
  assign ram_a_read_address = accum_set ? scan_read_address : accum_read_address;
  assign ram_b_read_enable = accum_set ? accum_read : scan_read;
  assign ram_b_read_address = accum_set ? accum_read_address : scan_read_address;

  // read data by the selects of each pipeline, registered with the read. A word is
  // zero unless this bank was read, so each pipeline can OR the banks.
  assign accum_read_data = (ram_a_read_data & {64{accum_select_a}}) | (ram_b_read_data & {64{accum_select_b}});
  assign scan_read_data = (ram_a_read_data & {64{scan_select_a}}) | (ram_b_read_data & {64{scan_select_b}});

  // write ports
  assign write_a = accum_write & ~accum_write_set;
  assign write_b = accum_write & accum_write_set;
  assign clear_a = init_clear | (scan_clear & ~scan_clear_set);
  assign clear_b = init_clear | (scan_clear & scan_clear_set);
  assign clear_address = init_clear ? init_address : scan_clear_address;

  assign ram_a_write_enable = write_a | clear_a;
  assign ram_a_write_address = write_a ? accum_write_address : clear_address;
  assign ram_b_write_enable = write_b | clear_b;
  assign ram_b_write_address = write_b ? accum_write_address : clear_address;

  // an accumulate write changes one nibble, a clear writes zero to the word
  assign value_a = accum_write_value & {4{write_a}};
  assign value_b = accum_write_value & {4{write_b}};
  assign ram_a_write_data = {16{value_a}};
  assign ram_b_write_data = {16{value_b}};

  for (genvar n = 0; n < 16; n++) begin : g_mask
    assign ram_a_write_mask[4*n +: 4] = {4{accum_write_nibbles[n] | ~write_a}};
    assign ram_b_write_mask[4*n +: 4] = {4{accum_write_nibbles[n] | ~write_b}};
  end

  // macros
  rbc_ram_128x64 u_ram_a (
    .clk           (clk),
    .read_enable   (ram_a_read_enable),
    .read_address  (ram_a_read_address),
    .read_data     (ram_a_read_data),
    .write_enable  (ram_a_write_enable),
    .write_address (ram_a_write_address),
    .write_data    (ram_a_write_data),
    .write_mask    (ram_a_write_mask)
  );

  rbc_ram_128x64 u_ram_b (
    .clk           (clk),
    .read_enable   (ram_b_read_enable),
    .read_address  (ram_b_read_address),
    .read_data     (ram_b_read_data),
    .write_enable  (ram_b_write_enable),
    .write_address (ram_b_write_address),
    .write_data    (ram_b_write_data),
    .write_mask    (ram_b_write_mask)
  );

endmodule
