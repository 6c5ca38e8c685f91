// Scan shift bench of the top's netlist with its four lanes' netlists
`timescale 1ns/1ps
module scan_top_tb;

  logic        clk = 0;
  logic [18:0] scan_in;
  logic [18:0] scan_out;
  logic        done;
  int          failures;

  always #5 clk = ~clk;

  // Both clocks take the one shift clock. No chain crosses between them, so their phase does not matter.
  rbc_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .ev_valid    (1'b0),
    .ev_ready    (),
    .ev_data     ('0),
    .bm_valid    (),
    .bm_ready    (1'b0),
    .bm_data     (),
    .bm_last     (),
    .pt_in       ('0),
    .pt_out      (),
    .apb_pclk    (clk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shifter #(.CHAINS(19)) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failures (failures)
  );

  initial begin
    wait (done);
    if (failures) begin
      $display("SCAN FAIL, %0d chains", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
