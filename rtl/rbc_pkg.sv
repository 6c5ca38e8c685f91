// Cardston-RBC shared sizes
package rbc_pkg;

  // pixels resolved per lane and cycle: 8 or 16
  localparam int PIXELS_PER_CYCLE = 16;

  localparam int LANES = 4;
  localparam int LANE_EVENT_BITS = 16;
  localparam int BUS_BITS = 256;

endpackage
