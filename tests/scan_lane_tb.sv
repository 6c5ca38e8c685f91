// Scan shift bench of the lane's netlist
`timescale 1ns/1ps
module scan_lane_tb;

  logic       clk = 0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic       done;
  int         failures;

  always #5 clk = ~clk;

  // Functional inputs rest at 0; with scan_en high no flop reads them.
  rbc_lane dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ev_valid   (1'b0),
    .ev_data    (16'd0),
    .ev_credit  (),
    .px_valid   (),
    .px_data    (),
    .swap_ready (),
    .swap       (1'b0),
    .rule       (16'd0),
    .sat_event  (),
    .pt_in      ('0),
    .pt_out     (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shifter #(.CHAINS(4)) shifter (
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
