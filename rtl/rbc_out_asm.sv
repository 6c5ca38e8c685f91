// Output assembly: collects the four lanes' pixel streams into 256-bit words of the output buffer.
// Lane l sends row 4k+l at P pixels a cycle, so all four rows of a group complete together and give two
// words, rows 4k and 4k+1 in word 2k and rows 4k+2 and 4k+3 in word 2k+1. Word 2k is written in the cycle of
// the last chunk, which it takes straight from the pixel registers, and word 2k+1 in the next cycle, before
// the next row's first chunk replaces the collection register. Writes win over the reader on both macros.
module rbc_out_asm #(
  parameter int PIXELS = rbc_pkg::PIXELS_PER_CYCLE
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [3:0]             px_valid,
  input  logic [3:0][PIXELS-1:0] px_data,
  input  logic                   read_request,
  input  logic [1:0]             read_slot,
  input  logic [4:0]             read_word,
  output logic                   read_grant,
  output logic [1:0][255:0]      read_data,
  output logic                   tile_written
);

  localparam int CHUNKS = 128 / PIXELS;
  localparam int CHUNK_BITS = (PIXELS == 16) ? 3 : 4;

  logic [CHUNK_BITS-1:0] chunk;
  logic [3:0]            row;
  logic [1:0]            slot;
  logic                  write_low;
  logic                  write_high;
  logic                  tile_end;
  logic [4:0]            write_word;

  // position in the tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chunk <= '0;
    end else if (px_valid[0]) begin
      chunk <= chunk + 1'b1;
    end
  end

  assign write_low = px_valid[0] & (chunk == CHUNK_BITS'(CHUNKS - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row <= '0;
    end else if (write_low) begin
      row <= row + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_high <= 1'b0;
    end else begin
      write_high <= write_low;
    end
  end

  // row was advanced by the write of word 2k, so the second word of row group 15 sees it at 0
  assign tile_end = write_high & (row == 4'd0);
  assign write_word = write_low ? {row, 1'b0} : {row - 4'd1, 1'b1};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= '0;
    end else if (tile_end) begin
      slot <= slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_written <= 1'b0;
    end else begin
      tile_written <= tile_end;
    end
  end

  // collection register, one clock gate per chunk
  logic [3:0][PIXELS-1:0] collect [CHUNKS];

  for (genvar j = 0; j < CHUNKS; j++) begin : g_chunk
    logic chunk_clk;

    rbc_clock_gate u_chunk_gate (
      .clk       (clk),
      .enable    (px_valid[0] & (chunk == CHUNK_BITS'(j))),
      .scan_en   (scan_en),
      .gated_clk (chunk_clk)
    );

    logic [3:0][PIXELS-1:0] stored;

    always_ff @(posedge chunk_clk) begin
      stored <= px_data;
    end

    assign collect[j] = stored;
  end

  // word assembly
  logic [3:0][127:0] row_bits;
  logic [255:0]      write_data;

  for (genvar l = 0; l < 4; l++) begin : g_row
    for (genvar j = 0; j < CHUNKS - 1; j++) begin : g_chunk_bits
      assign row_bits[l][PIXELS*j +: PIXELS] = collect[j][l];
    end
  end

  // rows 4k and 4k+1 take their last chunk from the pixel registers
  assign row_bits[0][127 -: PIXELS] = px_data[0];
  assign row_bits[1][127 -: PIXELS] = px_data[1];
  assign row_bits[2][127 -: PIXELS] = collect[CHUNKS-1][2];
  assign row_bits[3][127 -: PIXELS] = collect[CHUNKS-1][3];

  assign write_data = write_high ? {row_bits[3], row_bits[2]} : {row_bits[1], row_bits[0]};

  // buffer macros
  // Slot s lives in macro s div 2 at addresses 32 (s mod 2) + word.
  logic [1:0]      macro_write;
  logic [1:0]      macro_read;
  logic [1:0][5:0] macro_address;

  for (genvar m = 0; m < 2; m++) begin : g_port
    assign macro_write[m] = (write_low | write_high) & (slot[1] == 1'(m));
    assign macro_read[m] = read_request & (read_slot[1] == 1'(m)) & !macro_write[m];
    assign macro_address[m] = macro_write[m] ? {slot[0], write_word} : {read_slot[0], read_word};
  end

  assign read_grant = read_request & !macro_write[read_slot[1]];

  rbc_ram_64x256 u_ram0 (
    .clk          (clk),
    .enable       (macro_write[0] | macro_read[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (write_data),
    .read_data    (read_data[0])
  );

  rbc_ram_64x256 u_ram1 (
    .clk          (clk),
    .enable       (macro_write[1] | macro_read[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (write_data),
    .read_data    (read_data[1])
  );

  // invariants
  asm_no_lost_word: assert property (@(posedge clk) disable iff (!reset_n) !(write_low && write_high));
  asm_lanes_lockstep: assert property (@(posedge clk) disable iff (!reset_n) px_valid == 4'b0000 || px_valid == 4'b1111);

endmodule
