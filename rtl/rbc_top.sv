// Cardston-RBC top: event FIFO, crossbar, four lanes, output buffer and APB registers.
// Events are stored in the FIFO, steered by the crossbar to the lane that owns each row, and accumulated in
// the lanes. When all four lanes have closed a tile and an output slot is free, tile control swaps them in
// one cycle, and the scanned pixels are assembled into the output buffer and sent as bitmap beats. Every
// lane port is registered on the top side.
module rbc_top
  import rbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [127:0] ev_data,
  output logic         bm_valid,
  input  logic         bm_ready,
  output logic [63:0]  bm_data,
  output logic         bm_last,
  input  logic [255:0] pt_in,
  output logic [255:0] pt_out,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  localparam int P = PIXELS_PER_CYCLE;

  // reset synchronizers
  logic core_reset_n;
  logic apb_reset_n;

  rbc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  rbc_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .reset_in_n  (apb_presetn),
    .reset_out_n (apb_reset_n)
  );

  // Both ready outputs fall with the asynchronous assertion of their reset, not at the next edge.
  logic fifo_ready;

  assign ev_ready = fifo_ready & core_reset_n;
  assign apb_pready = apb_reset_n;

  // lane boundary registers
  logic [3:0]         lane_reset_n;
  logic [3:0]         lane_ev_valid;
  logic [3:0][15:0]   lane_ev_data;
  logic [3:0]         lane_credit;
  logic [3:0]         lane_px_valid;
  logic [3:0][P-1:0]  lane_px_data;
  logic [3:0]         lane_swap_ready;
  logic [3:0]         lane_swap;
  logic [3:0][15:0]   lane_rule;
  logic [3:0]         lane_sat_event;
  logic [3:0]         credit;
  logic [3:0]         px_valid;
  logic [3:0][P-1:0]  px_data;
  logic [3:0]         swap_ready;
  logic [3:0]         sat_event;

  // The lane takes its reset as soon as the core synchronizer asserts, so that it is never
  // out of reset while the top is in it, and releases it one register later.
  logic [3:0] lane_reset_delayed_n;

  always_ff @(posedge clk) begin
    lane_reset_delayed_n <= {4{core_reset_n}};
  end

  assign lane_reset_n = lane_reset_delayed_n & {4{core_reset_n}};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      credit <= '0;
      px_valid <= '0;
      swap_ready <= '0;
      sat_event <= '0;
    end else begin
      credit <= lane_credit;
      px_valid <= lane_px_valid;
      swap_ready <= lane_swap_ready;
      sat_event <= lane_sat_event;
    end
  end

  always_ff @(posedge clk) begin
    px_data <= lane_px_data;
  end

  // event path
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_take;
  logic         lanes_ready;
  logic         config_valid;
  logic         core_ready;
  logic [2:0]   event_count;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= lanes_ready & config_valid;
    end
  end

  rbc_event_fifo u_fifo (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .ev_valid   (ev_valid),
    .ev_ready   (fifo_ready),
    .ev_data    (ev_data),
    .out_valid  (beat_valid),
    .out_data   (beat_data),
    .out_take   (beat_take)
  );

  rbc_xbar u_xbar (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_take     (beat_take),
    .lane_credit   (credit),
    .lane_ev_valid (lane_ev_valid),
    .lane_ev_data  (lane_ev_data),
    .lanes_ready   (lanes_ready),
    .event_count   (event_count)
  );

  // tile control
  logic [15:0] core_rule;
  logic        tile_sent;

  rbc_tile_ctrl u_tile_ctrl (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .swap_ready   (swap_ready),
    .core_rule    (core_rule),
    .slot_release (tile_sent),
    .lane_swap    (lane_swap),
    .lane_rule    (lane_rule)
  );

  // lanes, with the pass-through bus chained west to east
  logic [2:0][255:0] pt_chain;

  rbc_lane u_lane0 (
    .clk        (clk),
    .rst_n      (lane_reset_n[0]),
    .ev_valid   (lane_ev_valid[0]),
    .ev_data    (lane_ev_data[0]),
    .ev_credit  (lane_credit[0]),
    .px_valid   (lane_px_valid[0]),
    .px_data    (lane_px_data[0]),
    .swap_ready (lane_swap_ready[0]),
    .swap       (lane_swap[0]),
    .rule       (lane_rule[0]),
    .sat_event  (lane_sat_event[0]),
    .pt_in      (pt_in),
    .pt_out     (pt_chain[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  rbc_lane u_lane1 (
    .clk        (clk),
    .rst_n      (lane_reset_n[1]),
    .ev_valid   (lane_ev_valid[1]),
    .ev_data    (lane_ev_data[1]),
    .ev_credit  (lane_credit[1]),
    .px_valid   (lane_px_valid[1]),
    .px_data    (lane_px_data[1]),
    .swap_ready (lane_swap_ready[1]),
    .swap       (lane_swap[1]),
    .rule       (lane_rule[1]),
    .sat_event  (lane_sat_event[1]),
    .pt_in      (pt_chain[0]),
    .pt_out     (pt_chain[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  rbc_lane u_lane2 (
    .clk        (clk),
    .rst_n      (lane_reset_n[2]),
    .ev_valid   (lane_ev_valid[2]),
    .ev_data    (lane_ev_data[2]),
    .ev_credit  (lane_credit[2]),
    .px_valid   (lane_px_valid[2]),
    .px_data    (lane_px_data[2]),
    .swap_ready (lane_swap_ready[2]),
    .swap       (lane_swap[2]),
    .rule       (lane_rule[2]),
    .sat_event  (lane_sat_event[2]),
    .pt_in      (pt_chain[1]),
    .pt_out     (pt_chain[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  rbc_lane u_lane3 (
    .clk        (clk),
    .rst_n      (lane_reset_n[3]),
    .ev_valid   (lane_ev_valid[3]),
    .ev_data    (lane_ev_data[3]),
    .ev_credit  (lane_credit[3]),
    .px_valid   (lane_px_valid[3]),
    .px_data    (lane_px_data[3]),
    .swap_ready (lane_swap_ready[3]),
    .swap       (lane_swap[3]),
    .rule       (lane_rule[3]),
    .sat_event  (lane_sat_event[3]),
    .pt_in      (pt_chain[2]),
    .pt_out     (pt_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );
  assign scan_out[18:16] = 3'b000;

  // output buffer
  logic              read_request;
  logic [1:0]        read_slot;
  logic [4:0]        read_word;
  logic              read_grant;
  logic [1:0][255:0] read_data;
  logic              tile_written;

  rbc_out_asm u_out_asm (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .px_valid     (px_valid),
    .px_data      (px_data),
    .read_request (read_request),
    .read_slot    (read_slot),
    .read_word    (read_word),
    .read_grant   (read_grant),
    .read_data    (read_data),
    .tile_written (tile_written)
  );

  rbc_out_read u_out_read (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .tile_written (tile_written),
    .read_request (read_request),
    .read_slot    (read_slot),
    .read_word    (read_word),
    .read_grant   (read_grant),
    .read_data    (read_data),
    .bm_valid     (bm_valid),
    .bm_ready     (bm_ready),
    .bm_data      (bm_data),
    .bm_last      (bm_last),
    .tile_sent    (tile_sent)
  );

  // registers and counters
  rbc_apb_regs u_apb_regs (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .tile_sent    (tile_sent),
    .event_count  (event_count),
    .sat_event    (sat_event),
    .core_rule    (core_rule),
    .config_valid (config_valid),
    .apb_pclk     (apb_pclk),
    .apb_reset_n  (apb_reset_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr)
  );

endmodule
