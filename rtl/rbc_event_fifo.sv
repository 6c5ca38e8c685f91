// Event FIFO of 64 beats, held in two register files side by side.
// A taken beat waits one cycle in the input register and is written to the macros at the next edge.
// On the read side the macros' own output registers hold the head beat, so the FIFO falls through
// to out_data straight from the macro pins and a new read is issued as soon as the head is taken.
// ev_ready is registered and counts the input register, so room promised for a beat is never used twice.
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
  logic [6:0]   fill_next;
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

  always_ff @(posedge input_clk) begin
    input_data <= ev_data;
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
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored <= '0;
    end else begin
      stored <= stored + 7'(input_valid) - 7'(read_issue);
    end
  end

  assign fill_next = fill + 7'(accept) - 7'(read_issue);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= '0;
    end else begin
      fill <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_ready <= 1'b0;
    end else begin
      ev_ready <= core_ready & (fill_next < 7'(DEPTH));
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
