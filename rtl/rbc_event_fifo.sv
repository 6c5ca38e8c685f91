// Event FIFO of 64 beats, held in two register files side by side.
// A taken beat waits one cycle in the input register and is written to the macros at the next edge.
// On the read side the macros' own output registers hold the head beat, so the FIFO falls through
// to out_data straight from the macro pins and a new read is issued as soon as the head is taken.
// ev_ready is registered and counts the beat in the input register.
module rbc_event_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [127:0] ev_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_take
);

  localparam int DEPTH = 64;

  logic         accept;
  logic         input_clk;
  logic         input_valid;
  logic [127:0] input_data;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   stored;
  logic [6:0]   fill;
  logic         read_issue;
  logic         head_valid;

  assign accept = ev_valid & ev_ready;

  // input register
  rbc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  // The reserved bits 12:0 of each slot are not stored.
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic [18:0] fields;

    always_ff @(posedge input_clk) begin
      fields <= ev_data[32*i+13 +: 19];
    end

    assign input_data[32*i +: 32] = {fields, 13'd0};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // write side
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (input_valid) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // read side
  // A beat written at an edge can be read from the next edge on, so stored counts written beats only.
  assign read_issue = (stored != 7'd0) & (!head_valid | out_take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
    end else if (read_issue) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (read_issue) begin
      head_valid <= 1'b1;
    end else if (out_take) begin
      head_valid <= 1'b0;
    end
  end

  assign out_valid = head_valid;

  // occupancy and ready
  // read_issue comes late from the crossbar's room check, so each counter forms its next values beforehand
  // and read_issue only selects one. ev_ready leaves out the read of the same cycle, which costs one beat of
  // depth at most.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored <= '0;
    end else if (input_valid & !read_issue) begin
      stored <= stored + 7'd1;
    end else if (!input_valid & read_issue) begin
      stored <= stored - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= '0;
    end else if (accept & !read_issue) begin
      fill <= fill + 7'd1;
    end else if (!accept & read_issue) begin
      fill <= fill - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_ready <= 1'b0;
    end else if (accept) begin
      ev_ready <= core_ready & (fill < 7'(DEPTH - 1));
    end else begin
      ev_ready <= core_ready & (fill < 7'(DEPTH));
    end
  end

  // storage, low and high halves of each beat
  rbc_ram_64x64 u_ram_low (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (out_data[63:0]),
    .write_enable  (input_valid),
    .write_address (write_pointer),
    .write_data    (input_data[63:0])
  );

  rbc_ram_64x64 u_ram_high (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (out_data[127:64]),
    .write_enable  (input_valid),
    .write_address (write_pointer),
    .write_data    (input_data[127:64])
  );

  // invariants
  fifo_no_overflow: assert property (@(posedge clk) disable iff (!reset_n) fill <= 7'(DEPTH));
  fifo_write_has_room: assert property (@(posedge clk) disable iff (!reset_n) !(input_valid && stored == 7'(DEPTH)));
  fifo_take_has_head: assert property (@(posedge clk) disable iff (!reset_n) out_take |-> head_valid);

endmodule
