// Crossbar from the event FIFO to the four lane event links.
// Each beat is decoded on its way into the head register: which lanes each slot goes to, and the slot's
// position among that lane's entries. The beat is popped when every lane queue has room for all of its
// entries, and a queue takes up to four entries a cycle, at most one into each of its four banks. Each
// queue sends one event a cycle to its lane while it holds a credit.
module rbc_xbar (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             beat_valid,
  input  logic [127:0]     beat_data,
  output logic             beat_take,
  input  logic [3:0]       lane_credit,
  output logic [3:0]       lane_ev_valid,
  output logic [3:0][15:0] lane_ev_data,
  output logic             lanes_ready,
  output logic [2:0]       event_count
);

  localparam int LANES = 4;
  localparam int SLOTS = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_ROWS = QUEUE_DEPTH / 4;
  localparam int CREDITS = 8;

  // slot fields
  logic [SLOTS-1:0]             slot_valid;
  logic [SLOTS-1:0]             slot_end;
  logic [SLOTS-1:0]             slot_crossing;
  logic [SLOTS-1:0][1:0]        slot_owner;
  logic [SLOTS-1:0][14:0]       slot_payload;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign slot_valid[i] = beat_data[32*i+31];
    assign slot_end[i] = beat_data[32*i+30];
    assign slot_crossing[i] = beat_data[32*i+29];
    assign slot_owner[i] = beat_data[32*i+21 -: 2];
    // end of tile, sign, layer, local row (row[5:2]) and column
    assign slot_payload[i] = {beat_data[32*i+30], beat_data[32*i+28 -: 7], beat_data[32*i+19 -: 7]};
  end

  // lane targets and positions
  // An end-of-tile slot goes to every lane, as a bare marker except in the lane that owns its row.
  logic [LANES-1:0][SLOTS-1:0]      slot_own;
  logic [LANES-1:0][SLOTS-1:0]      slot_target;
  logic [LANES-1:0][SLOTS-1:0][1:0] slot_position;
  logic [LANES-1:0][2:0]            slot_count;
  logic [2:0]                       slot_events;

  for (genvar l = 0; l < LANES; l++) begin : g_decode
    for (genvar i = 0; i < SLOTS; i++) begin : g_target
      assign slot_own[l][i] = slot_valid[i] & slot_crossing[i] & (slot_owner[i] == 2'(l));
      assign slot_target[l][i] = (slot_valid[i] & slot_end[i]) | slot_own[l][i];
    end
    assign slot_position[l][0] = 2'd0;
    assign slot_position[l][1] = 2'(slot_target[l][0]);
    assign slot_position[l][2] = 2'(slot_target[l][0]) + 2'(slot_target[l][1]);
    assign slot_position[l][3] = 2'(slot_target[l][0]) + 2'(slot_target[l][1]) + 2'(slot_target[l][2]);
    assign slot_count[l] = 3'(slot_target[l][0]) + 3'(slot_target[l][1]) + 3'(slot_target[l][2]) + 3'(slot_target[l][3]);
  end

  assign slot_events = 3'(slot_valid[0] & slot_crossing[0]) + 3'(slot_valid[1] & slot_crossing[1])
                     + 3'(slot_valid[2] & slot_crossing[2]) + 3'(slot_valid[3] & slot_crossing[3]);

  // head register
  logic                             head_valid;
  logic                             head_clk;
  logic [SLOTS-1:0][14:0]           head_payload;
  logic [LANES-1:0][SLOTS-1:0]      head_own;
  logic [LANES-1:0][SLOTS-1:0]      head_target;
  logic [LANES-1:0][SLOTS-1:0][1:0] head_position;
  logic [LANES-1:0][2:0]            head_count;
  logic [2:0]                       head_events;
  logic [LANES-1:0]                 room;
  logic                             pop;

  assign pop = head_valid & (&room);
  assign beat_take = beat_valid & (!head_valid | pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (beat_take) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  rbc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (beat_take),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_payload <= slot_payload;
    head_own <= slot_own;
    head_target <= slot_target;
    head_position <= slot_position;
    head_count <= slot_count;
    head_events <= slot_events;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_count <= '0;
    end else if (pop) begin
      event_count <= head_events;
    end else begin
      event_count <= '0;
    end
  end

  // lane queues
  logic [LANES-1:0] lane_ready;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0]                    write_pointer;
    logic [3:0]                    read_pointer;
    logic [4:0]                    free;
    logic [3:0]                    credit;
    logic                          send;
    logic [3:0][SLOTS-1:0]         bank_match;
    logic [3:0]                    bank_write;
    logic [3:0][15:0]              bank_data;
    logic [3:0][1:0]               bank_row;
    logic [15:0]                   entry [QUEUE_DEPTH];
    logic                          ev_valid;
    logic [15:0]                   ev_data;
    logic                          ready;

    assign room[l] = {2'b00, head_count[l]} <= free;

    // bank steering
    // Entry k of this beat goes to queue position write_pointer + k, which is in bank (write_pointer + k) mod 4,
    // so the four entries of a beat always land in different banks.
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic [SLOTS-1:0][15:0] candidate;

      for (genvar i = 0; i < SLOTS; i++) begin : g_match
        assign bank_match[b][i] = head_target[l][i] & (head_position[l][i] + write_pointer[1:0] == 2'(b));
        assign candidate[i] = bank_match[b][i] ? {head_payload[i][14], head_own[l][i], head_payload[i][13:0]} : 16'd0;
      end

      assign bank_write[b] = pop & (|bank_match[b]);
      assign bank_data[b] = candidate[0] | candidate[1] | candidate[2] | candidate[3];
      assign bank_row[b] = write_pointer[3:2] + 2'(2'(b) < write_pointer[1:0]);

      for (genvar r = 0; r < QUEUE_ROWS; r++) begin : g_entry
        logic entry_clk;

        rbc_clock_gate u_entry_gate (
          .clk       (clk),
          .enable    (bank_write[b] & (bank_row[b] == 2'(r))),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        logic [15:0] stored;

        always_ff @(posedge entry_clk) begin
          stored <= bank_data[b];
        end

        assign entry[4*r+b] = stored;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer <= '0;
      end else if (pop) begin
        write_pointer <= write_pointer + 4'(head_count[l]);
      end
    end

    // send side
    assign send = (free != 5'(QUEUE_DEPTH)) & (credit != 4'd0);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_pointer <= '0;
      end else if (send) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end

    // pop arrives late, so it only selects between the two sums
    logic [4:0] free_sent;
    logic [4:0] free_popped;

    assign free_sent = free + 5'(send);
    assign free_popped = free_sent - {2'b00, head_count[l]};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        free <= 5'(QUEUE_DEPTH);
      end else if (pop) begin
        free <= free_popped;
      end else begin
        free <= free_sent;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ev_valid <= 1'b0;
      end else begin
        ev_valid <= send;
      end
    end

    always_ff @(posedge clk) begin
      if (send) begin
        ev_data <= entry[read_pointer];
      end
    end

    assign lane_ev_valid[l] = ev_valid;
    assign lane_ev_data[l] = ev_data;

    // credits
    // The counter starts at 0 and the lane returns its eight credits after its memory clear.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit <= '0;
      end else begin
        credit <= credit - 4'(send) + 4'(lane_credit[l]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ready <= 1'b0;
      end else if (credit == 4'(CREDITS)) begin
        ready <= 1'b1;
      end
    end

    assign lane_ready[l] = ready;

    xbar_credit_range: assert property (@(posedge clk) disable iff (!reset_n) credit <= 4'(CREDITS));
    xbar_queue_range: assert property (@(posedge clk) disable iff (!reset_n) free <= 5'(QUEUE_DEPTH));
  end

  assign lanes_ready = &lane_ready;

endmodule
