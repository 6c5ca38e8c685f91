// Behavioural model of the fakeram7_64x256 macro (single port, no mask)
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [255:0] wd_in,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic         clk
);

  logic [255:0] mem [64];

  // rd_out holds through writes and idle cycles
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
