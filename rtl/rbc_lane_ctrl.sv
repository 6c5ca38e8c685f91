// Reset clear, initial credits, tile close and the swap handshake
module rbc_lane_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       swap,
  input  logic       pop_end,
  input  logic       scan_reads_pending,
  output logic       init_clear,
  output logic [6:0] init_address,
  output logic       init_credit,
  output logic       pop_enable,
  output logic       swap_accept,
  output logic       accum_set,
  output logic       swap_ready
);

  logic       running;
  logic [7:0] init_count;
  logic       closed;

  // reset clear of every word for 128 cycles, then one credit a cycle for 8 cycles
  assign init_clear = ~running & ~init_count[7];
  assign init_address = init_count[6:0];
  assign init_credit = ~running & init_count[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      init_count <= 8'd0;
    end else if (!running) begin
      init_count <= init_count + 8'd1;
      running <= init_count == 8'd135;
    end
  end

  // tile close and swap
  assign swap_accept = swap & swap_ready;
  assign pop_enable = running & (~closed | swap_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
      swap_ready <= 1'b0;
      accum_set <= 1'b0;
    end else begin
      if (pop_end) begin
        closed <= 1'b1;
      end else if (swap_accept) begin
        closed <= 1'b0;
      end
      swap_ready <= ~swap_accept & closed & ~scan_reads_pending;
      if (swap_accept) begin
        accum_set <= ~accum_set;
      end
    end
  end

  // the sets change over only on an accepted swap
  set_flips_on_swap: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $changed(accum_set) |-> $past(swap_accept)
  );

endmodule
