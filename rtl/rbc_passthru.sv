// Pass-through bus stage, one register per bit and no reset
module rbc_passthru (
  input  logic         clk,
  input  logic [rbc_pkg::BUS_BITS-1:0] pt_in,
  output logic [rbc_pkg::BUS_BITS-1:0] pt_out
);

  always_ff @(posedge clk) begin
    pt_out <= pt_in;
  end

endmodule
