// Output reader: sends the buffered tiles as 64-bit bitmap beats in raster order.
// A tile is read once all of its 32 words are written. One word is fetched ahead into the macro's own read
// register while the current word is sent from a holding register, so a fetch has four beats of time and
// loses nothing when a write takes the macro for up to two cycles. A slot is released when the tile's last
// beat is taken.
module rbc_out_read (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              tile_written,
  output logic              read_request,
  output logic [1:0]        read_slot,
  output logic [4:0]        read_word,
  input  logic              read_grant,
  input  logic [1:0][255:0] read_data,
  output logic              bm_valid,
  input  logic              bm_ready,
  output logic [63:0]       bm_data,
  output logic              bm_last,
  output logic              tile_sent
);

  logic [2:0]   tiles_ready;
  logic         fetch_last;
  logic         ahead_valid;
  logic         ahead_macro;
  logic         ahead_last;
  logic         current_load;
  logic         current_clk;
  logic         current_valid;
  logic [255:0] current_word;
  logic         current_last;
  logic [1:0]   beat;
  logic         beat_load;
  logic         beat_clk;

  // fetch ahead
  assign read_request = (tiles_ready != 3'd0) & !ahead_valid;
  assign fetch_last = read_grant & (read_word == 5'd31);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tiles_ready <= '0;
    end else begin
      tiles_ready <= tiles_ready + 3'(tile_written) - 3'(fetch_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_word <= '0;
    end else if (read_grant) begin
      read_word <= read_word + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_slot <= '0;
    end else if (fetch_last) begin
      read_slot <= read_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahead_valid <= 1'b0;
    end else if (read_grant) begin
      ahead_valid <= 1'b1;
    end else if (current_load) begin
      ahead_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      ahead_macro <= read_slot[1];
      ahead_last <= read_word == 5'd31;
    end
  end

  // current word
  assign beat_load = current_valid & (!bm_valid | bm_ready);
  assign current_load = ahead_valid & (!current_valid | (beat_load & (beat == 2'd3)));

  rbc_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (current_load),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_word <= read_data[ahead_macro];
    current_last <= ahead_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
    end else if (current_load) begin
      current_valid <= 1'b1;
    end else if (beat_load & (beat == 2'd3)) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat <= '0;
    end else if (beat_load) begin
      beat <= beat + 2'd1;
    end
  end

  // bitmap beat register
  rbc_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    bm_data <= current_word[64*beat +: 64];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bm_valid <= 1'b0;
      bm_last <= 1'b0;
    end else if (beat_load) begin
      bm_valid <= 1'b1;
      bm_last <= current_last & (beat == 2'd3);
    end else if (bm_ready) begin
      bm_valid <= 1'b0;
      bm_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_sent <= 1'b0;
    end else begin
      tile_sent <= bm_valid & bm_ready & bm_last;
    end
  end

  // invariants
  read_tiles_range: assert property (@(posedge clk) disable iff (!reset_n) tiles_ready <= 3'd4);
  read_beat_held: assert property (@(posedge clk) disable iff (!reset_n) bm_valid && !bm_ready |=> bm_valid && $stable(bm_data) && $stable(bm_last));

endmodule
