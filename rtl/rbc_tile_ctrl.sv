// Tile control: swaps all four lanes at once and keeps the output slots.
// A swap is issued when every lane shows swap_ready and an output slot is free, and it takes that slot.
// Because swap_ready is registered on both sides of the lane boundary it stays high for a few cycles after
// the swap, so no further swap is issued until each lane has been seen with swap_ready low.
module rbc_tile_ctrl (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       swap_ready,
  input  logic [15:0]      core_rule,
  input  logic             slot_release,
  output logic [3:0]       lane_swap,
  output logic [3:0][15:0] lane_rule
);

  localparam int SLOTS = 4;

  logic       swap_issue;
  logic [3:0] seen_low;
  logic [2:0] slots_used;

  assign swap_issue = (&swap_ready) & (&seen_low) & (slots_used < 3'(SLOTS));

  // swap arming
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seen_low <= 4'b1111;
    end else if (swap_issue) begin
      seen_low <= 4'b0000;
    end else begin
      seen_low <= seen_low | ~swap_ready;
    end
  end

  // output slots
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slots_used <= '0;
    end else begin
      slots_used <= slots_used + 3'(swap_issue) - 3'(slot_release);
    end
  end

  // lane registers
  // One swap and one rule register per lane, each placed at its lane's pins.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        swap;
    logic [15:0] rule;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        swap <= 1'b0;
      end else begin
        swap <= swap_issue;
      end
    end

    always_ff @(posedge clk) begin
      rule <= core_rule;
    end

    assign lane_swap[l] = swap;
    assign lane_rule[l] = rule;
  end

  // one swap and one slot per tile
  // swap_ready stays high in the top for three cycles after a swap, so a second swap in that window would
  // swap the lanes back.
  tile_one_swap: assert property (@(posedge clk) disable iff (!reset_n)
    swap_issue |-> !$past(swap_issue, 1) && !$past(swap_issue, 2) && !$past(swap_issue, 3) && !$past(swap_issue, 4));
  tile_slot_range: assert property (@(posedge clk) disable iff (!reset_n) slots_used <= 3'(SLOTS));
  tile_slot_release: assert property (@(posedge clk) disable iff (!reset_n) slot_release |-> slots_used != 3'd0);
  tile_swap_all_ready: assert property (@(posedge clk) disable iff (!reset_n) swap_issue |-> &swap_ready);

endmodule
