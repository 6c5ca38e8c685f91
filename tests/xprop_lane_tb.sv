// Four-state run of the lane's RTL from X: its control outputs are known in every cycle after reset
`timescale 1ns/1ps
module xprop_lane_tb;

  localparam int P = rbc_pkg::PIXELS_PER_CYCLE;
  localparam int RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 900;

  logic                          clk = 0;
  logic                          rst_n;
  logic                          ev_valid;
  logic [15:0]                   ev_data;
  logic                          ev_credit;
  logic                          px_valid;
  logic [P-1:0]                  px_data;
  logic                          swap_ready;
  logic                          swap;
  logic [15:0]                   rule;
  logic                          sat_event;
  logic [rbc_pkg::BUS_BITS-1:0]  pt_in;
  logic [rbc_pkg::BUS_BITS-1:0]  pt_out;

  always #0.5 clk = ~clk;

  rbc_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_credit  (ev_credit),
    .px_valid   (px_valid),
    .px_data    (px_data),
    .swap_ready (swap_ready),
    .swap       (swap),
    .rule       (rule),
    .sat_event  (sat_event),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  // Traffic figures
  int credits = 0;
  int credits_returned = 0;
  int events = 0;
  int tiles = 0;
  int swaps = 0;
  int pixel_cycles = 0;
  int unknown_cycles = 0;

  // A lane event: a crossing, and every twelfth one closes the tile
  function automatic logic [15:0] lane_event(int number);
    logic end_of_tile = number % 12 == 11;
    logic crossing = !end_of_tile || $urandom_range(1);
    return {end_of_tile, crossing, 1'($urandom_range(1)), 2'($urandom_range(3)), 4'($urandom_range(15)),
            7'($urandom_range(127))};
  endfunction

  // Inputs change on the falling edge. Data that the lane must not read is X.
  initial begin
    rst_n = 0;
    ev_valid = 0;
    ev_data = 'x;
    swap = 0;
    rule = 'x;
    pt_in = 'x;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;

    for (int cycle = 1; cycle <= CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({ev_credit, px_valid, swap_ready, sat_event})) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $error("cycle %0d after reset: ev_credit %b, px_valid %b, swap_ready %b, sat_event %b", cycle,
                 ev_credit, px_valid, swap_ready, sat_event);
        end
      end
      credits += ev_credit === 1'b1;
      credits_returned += ev_credit === 1'b1;
      pixel_cycles += px_valid === 1'b1;

      ev_valid = 0;
      ev_data = 'x;
      if (credits > 0 && $urandom_range(3) == 0) begin
        ev_valid = 1;
        ev_data = lane_event(events);
        tiles += ev_data[15];
        events++;
        credits--;
      end

      swap = 0;
      rule = 'x;
      if (swap_ready === 1'b1 && !swap && $urandom_range(1)) begin
        swap = 1;
        rule = 16'($urandom);
        swaps++;
      end
    end

    $display("lane traffic: %0d events in %0d tiles, %0d credits returned, %0d swaps, %0d cycles of pixels",
             events, tiles, credits_returned, swaps, pixel_cycles);
    if (unknown_cycles) begin
      $display("XPROP FAIL: a control output was unknown in %0d of %0d cycles", unknown_cycles, CHECKED_CYCLES);
    end else if (swaps < 2 || pixel_cycles == 0) begin
      $error("the traffic reached no second swap or no scan");
      $display("XPROP FAIL: too little traffic");
    end else begin
      $display("XPROP PASS: ev_credit, px_valid, swap_ready and sat_event known in all %0d cycles", CHECKED_CYCLES);
    end
    $finish;
  end

endmodule
