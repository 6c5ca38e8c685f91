// Unit testbench of revision H's output buffer: output assembly, its eight register files and the reader
`timescale 1ns/1ps
module revh_buffer_tb;

  localparam int P = rbc_pkg::PIXELS_PER_CYCLE;
  localparam int CHUNKS = 64 / P;
  localparam int ROW_CYCLES = 128 / P;
  localparam int SCAN_CYCLES = 2048 / P;
  localparam int LANES = 4;
  localparam int FILES = 2;
  localparam int SLOTS = 4;
  localparam int WORDS = 32;
  localparam int BEATS = 128;
  localparam real PERIOD_NS = 10.0;
  localparam real DRIVE_NS = 1.0;
  localparam int MAX_ERRORS = 30;

  logic                         clk = 1'b0;
  logic                         reset_n = 1'b0;
  logic [3:0]                   px_valid = '0;
  logic [3:0][P-1:0]            px_data = '0;
  logic [3:0][1:0]              read_enable;
  logic [5:0]                   read_address;
  logic [3:0][1:0][63:0]        read_data;
  logic                         tile_written;
  logic                         bm_valid;
  logic                         bm_ready = 1'b0;
  logic [63:0]                  bm_data;
  logic                         bm_last;
  logic                         tile_sent;

  always #(PERIOD_NS / 2) clk = ~clk;

  rbc_out_asm u_out_asm (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .px_valid     (px_valid),
    .px_data      (px_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .tile_written (tile_written)
  );

  rbc_out_read u_out_read (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .tile_written (tile_written),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .bm_valid     (bm_valid),
    .bm_ready     (bm_ready),
    .bm_data      (bm_data),
    .bm_last      (bm_last),
    .tile_sent    (tile_sent)
  );

  // Errors
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("NOTE stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Random source, seeded by +seed
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // File ports
  logic [3:0][1:0]  file_read_enable;
  logic [3:0][1:0]  file_write_enable;
  logic [5:0]       file_read_address [LANES][FILES];
  logic [5:0]       file_write_address [LANES][FILES];
  logic [63:0]      file_write_data [LANES][FILES];

  // Gated clocks: edges counted, and the enables that the gates latch at each edge
  int               read_edges [LANES][FILES];
  int               write_edges [LANES][FILES];
  int               read_edges_seen [LANES][FILES];
  int               write_edges_seen [LANES][FILES];
  logic [3:0][1:0]  read_enable_at_edge;
  logic [3:0][1:0]  write_enable_at_edge;
  bit               checking = 0;
  bit               gate_checking = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar f = 0; f < FILES; f++) begin : g_file
      assign file_read_enable[l][f]    = u_out_asm.g_lane[l].g_file[f].u_file.read_enable;
      assign file_write_enable[l][f]   = u_out_asm.g_lane[l].g_file[f].u_file.write_enable;
      assign file_read_address[l][f]   = u_out_asm.g_lane[l].g_file[f].u_file.read_address;
      assign file_write_address[l][f]  = u_out_asm.g_lane[l].g_file[f].u_file.write_address;
      assign file_write_data[l][f]     = u_out_asm.g_lane[l].g_file[f].u_file.write_data;

      initial begin
        read_edges[l][f] = 0;
        write_edges[l][f] = 0;
        read_edges_seen[l][f] = 0;
        write_edges_seen[l][f] = 0;
      end

      always @(posedge u_out_asm.g_lane[l].g_file[f].u_file.u_macro.rclk) begin
        read_edges[l][f]++;
        if (gate_checking && read_enable_at_edge[l][f] !== 1'b1)
          fail($sformatf("read clock of file (%0d, %0d) pulsed without its read enable", l, f));
      end

      always @(posedge u_out_asm.g_lane[l].g_file[f].u_file.u_macro.wclk) begin
        write_edges[l][f]++;
        if (gate_checking && write_enable_at_edge[l][f] !== 1'b1)
          fail($sformatf("write clock of file (%0d, %0d) pulsed without its write enable", l, f));
      end
    end
  end

  // Every input changes a nanosecond after the rising edge, so each window from one falling edge to the
  // next holds exactly one rising edge and the enables that the gates latched for it.
  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int f = 0; f < FILES; f++) begin
        int reads;
        int writes;
        reads = read_edges[l][f] - read_edges_seen[l][f];
        writes = write_edges[l][f] - write_edges_seen[l][f];
        read_edges_seen[l][f] = read_edges[l][f];
        write_edges_seen[l][f] = write_edges[l][f];
        if (gate_checking) begin
          if (read_enable_at_edge[l][f] === 1'b1 && reads != 1)
            fail($sformatf("read clock of file (%0d, %0d) gave %0d edges in a cycle of its read enable", l, f, reads));
          if (write_enable_at_edge[l][f] === 1'b1 && writes != 1)
            fail($sformatf("write clock of file (%0d, %0d) gave %0d edges in a cycle of its write enable", l, f,
                           writes));
        end
      end
    end
    if (checking && $isunknown({file_read_enable, file_write_enable}))
      fail("a file's read or write enable is unknown");
    read_enable_at_edge = file_read_enable;
    write_enable_at_edge = file_write_enable;
    gate_checking = checking;
  end

  // Reference: each tile's pixel streams as the lanes sent them
  typedef logic [P-1:0] stream_t [LANES][SCAN_CYCLES];
  stream_t streams [int];
  int tile_slot [int];
  int tile_words [int];

  function automatic logic pixel(int tile, int lane, int local_row, int column);
    return streams[tile][lane][local_row * ROW_CYCLES + column / P][column % P];
  endfunction

  // Word 2r + c of a lane holds its local row r at columns 64c to 64c + 63
  function automatic logic [63:0] expected_word(int tile, int lane, int word);
    logic [63:0] value;
    for (int i = 0; i < 64; i++) value[i] = pixel(tile, lane, word / 2, 64 * (word % 2) + i);
    return value;
  endfunction

  // Beat b holds row b div 2 at columns 64(b mod 2) to 64(b mod 2) + 63
  function automatic logic [63:0] expected_beat(int tile, int beat);
    logic [63:0] value;
    int row;
    row = beat / 2;
    for (int i = 0; i < 64; i++) value[i] = pixel(tile, row % LANES, row / LANES, 64 * (beat % 2) + i);
    return value;
  endfunction

  // Slot scoreboard
  int  slot_tile [SLOTS];
  bit  slot_complete [SLOTS];
  int  slot_reads [SLOTS];
  bit  slot_sent [SLOTS];

  // Tiles not yet fully sent, oldest first, and the beat of the oldest
  int  unsent [$];
  int  beat_index = 0;
  int  tiles_finished = 0;
  int  tiles_released = 0;
  bit  beat_waiting = 0;
  bit  beat_due = 0;
  logic [63:0] held_data;
  logic held_last;
  bit  reset_before = 0;

  // Stimulus state, written a nanosecond after each rising edge
  int  px_tile = -1;
  int  px_index = 0;
  int  slots_used = 0;
  int  next_tile = 0;

  // Figures of the run
  int  tiles_sent = 0;
  int  beats_taken = 0;
  int  full_waits = 0;
  int  single_stalls = 0;
  int  long_stalls = 0;
  int  back_to_back = 0;
  int  resets_mid_tile = 0;
  int  partial_tiles_dropped = 0;
  int  starts_after_reset = 0;
  int  stall_length = 0;

  function automatic void clear_slots();
    for (int s = 0; s < SLOTS; s++) begin
      slot_tile[s] = -1;
      slot_complete[s] = 0;
      slot_reads[s] = 0;
      slot_sent[s] = 0;
    end
  endfunction

  function automatic bit slot_free(int slot);
    return slot_tile[slot] == -1 || slot_sent[slot];
  endfunction

  // Reads: a slot only once its tile is written, one word a beat in beat order, tiles in order
  function automatic void check_reads();
    int count;
    int read_tile;
    count = 0;
    read_tile = -1;
    foreach (unsent[i]) begin
      if (tile_slot[unsent[i]] == -1 || slot_reads[tile_slot[unsent[i]]] < BEATS) begin
        read_tile = unsent[i];
        break;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int f = 0; f < FILES; f++) begin
        int slot;
        int word;
        int k;
        if (file_read_enable[l][f] !== 1'b1) continue;
        count++;
        slot = 2 * f + file_read_address[l][f][5];
        word = file_read_address[l][f][4:0];
        if (slot_tile[slot] == -1 || !slot_complete[slot]) begin
          fail($sformatf("file (%0d, %0d) read slot %0d before its tile was written", l, f, slot));
          continue;
        end
        if (slot_reads[slot] >= BEATS) begin
          fail($sformatf("file (%0d, %0d) read slot %0d after its last read", l, f, slot));
          continue;
        end
        if (slot_tile[slot] != read_tile)
          fail($sformatf("file (%0d, %0d) read slot %0d (tile %0d) ahead of tile %0d", l, f, slot, slot_tile[slot],
                         read_tile));
        k = slot_reads[slot];
        if (l != (k / 2) % LANES || word != 2 * (k / 8) + k % 2)
          fail($sformatf("read %0d of slot %0d went to lane %0d word %0d, not lane %0d word %0d", k, slot, l, word,
                         (k / 2) % LANES, 2 * (k / 8) + k % 2));
        slot_reads[slot]++;
      end
    end
    if (count > 1) fail($sformatf("%0d file reads in one cycle", count));
  endfunction

  // Writes: word m of a lane in the cycle of its last chunk, into its tile's slot, never over an unsent tile
  function automatic void write_word(int lane, int file, int tile, int word);
    int slot;
    slot = 2 * file + file_write_address[lane][file][5];
    if (slot_tile[slot] != tile && !slot_free(slot)) begin
      fail($sformatf("lane %0d wrote slot %0d before the last beat of tile %0d in it was taken", lane, slot,
                     slot_tile[slot]));
      return;
    end
    if (tile_slot[tile] == -1) begin
      tile_slot[tile] = slot;
      slot_tile[slot] = tile;
      slot_complete[slot] = 0;
      slot_reads[slot] = 0;
      slot_sent[slot] = 0;
    end else if (slot != tile_slot[tile]) begin
      fail($sformatf("lane %0d wrote word %0d of tile %0d into slot %0d, the tile is in slot %0d", lane, word, tile,
                     slot, tile_slot[tile]));
      return;
    end
    if (file_write_address[lane][file][4:0] != word)
      fail($sformatf("lane %0d wrote word %0d of tile %0d at address %0d", lane, word, tile,
                     file_write_address[lane][file]));
    if (file_write_data[lane][file] !== expected_word(tile, lane, word))
      fail($sformatf("lane %0d wrote word %0d of tile %0d as %h, expected %h", lane, word, tile,
                     file_write_data[lane][file], expected_word(tile, lane, word)));
    tile_words[tile]++;
    if (tile_words[tile] == LANES * WORDS) slot_complete[slot] = 1;
  endfunction

  function automatic void check_writes();
    for (int l = 0; l < LANES; l++) begin
      int count;
      bit last_chunk;
      count = 0;
      last_chunk = px_valid[l] && px_tile >= 0 && px_index % CHUNKS == CHUNKS - 1;
      for (int f = 0; f < FILES; f++) count += file_write_enable[l][f] === 1'b1;
      if (!last_chunk) begin
        if (count > 0) fail($sformatf("lane %0d wrote a file outside a word's last chunk", l));
        continue;
      end
      if (count == 0)
        fail($sformatf("lane %0d did not write word %0d of tile %0d at its last chunk", l, px_index / CHUNKS, px_tile));
      if (count > 1) fail($sformatf("lane %0d wrote both its files in one cycle", l));
      for (int f = 0; f < FILES; f++)
        if (file_write_enable[l][f] === 1'b1) write_word(l, f, px_tile, px_index / CHUNKS);
    end
  endfunction

  // Beats against the reference, held while they wait, one a cycle within a tile while bm_ready is high
  function automatic void check_beat();
    if ($isunknown({bm_valid, tile_sent})) fail("bm_valid or tile_sent is unknown");
    if (beat_waiting && (bm_valid !== 1'b1 || bm_data !== held_data || bm_last !== held_last))
      fail("a waiting beat changed or was withdrawn before it was taken");
    if (beat_due && bm_valid !== 1'b1)
      fail($sformatf("no beat in the cycle after beat %0d of tile %0d was taken", beat_index - 1, unsent[0]));
    beat_due = 0;
    if (bm_valid === 1'b1 && bm_ready) begin
      beats_taken++;
      if (beat_waiting) begin
        if (stall_length == 1) single_stalls++;
        else long_stalls++;
      end
      if (unsent.size() == 0) begin
        fail("a beat was offered with no tile in the buffer");
      end else begin
        int tile;
        logic [63:0] expected;
        tile = unsent[0];
        expected = expected_beat(tile, beat_index);
        if (bm_data !== expected)
          fail($sformatf("beat %0d of tile %0d is %h, expected %h", beat_index, tile, bm_data, expected));
        if (bm_last !== (beat_index == BEATS - 1))
          fail($sformatf("bm_last is %b on beat %0d of tile %0d", bm_last, beat_index, tile));
        beat_index++;
        beat_due = beat_index < BEATS;
        if (beat_index == BEATS) begin
          if (tile_slot[tile] != -1) slot_sent[tile_slot[tile]] = 1;
          void'(unsent.pop_front());
          beat_index = 0;
          tiles_finished++;
          tiles_sent++;
        end
      end
    end
    stall_length = bm_valid === 1'b1 && !bm_ready ? stall_length + 1 : 0;
    beat_waiting = bm_valid === 1'b1 && !bm_ready;
    held_data = bm_data;
    held_last = bm_last;
  endfunction

  // The slot release feeds the bench's tile control
  function automatic void check_release();
    if (tile_sent !== 1'b1) return;
    tiles_released++;
    slots_used--;
    if (tiles_released > tiles_finished) fail("tile_sent came before the last beat of a tile was taken");
  endfunction

  // A core reset drops every tile not yet fully sent
  function automatic void core_reset_edge();
    if (beat_index > 0) partial_tiles_dropped++;
    unsent.delete();
    clear_slots();
    beat_index = 0;
    tiles_finished = 0;
    tiles_released = 0;
    slots_used = 0;
    beat_waiting = 0;
    beat_due = 0;
    stall_length = 0;
  endfunction

  // Monitor: each edge's reads first, so that a read in the cycle of its tile's last write counts as early
  always @(posedge clk) begin
    cycle++;
    if (checking && reset_before && bm_valid !== 1'b0) fail("bm_valid is not low in the cycle after a core reset");
    if (!reset_n) begin
      core_reset_edge();
      checking = 1;
    end else if (checking) begin
      if (px_valid[0] && px_index == 0 && reset_before) starts_after_reset++;
      check_reads();
      check_writes();
      check_beat();
      check_release();
    end
    reset_before = !reset_n;
  end

  // Input rule of the lane ports: the four lanes in step, and each tile one unbroken run of SCAN_CYCLES
  // cycles that only a reset cuts short. The next tile may follow at once, and starts only into a free slot.
  int run_length = 0;

  always @(posedge clk) begin
    if (checking) begin
      assert (px_valid == '0 || px_valid == '1)
        else $error("input rule: the lanes' pixel valids differ");
      assert (reset_n || px_valid == '0)
        else $error("input rule: pixels sent during reset");
      assert (!px_valid[0] || !$isunknown(px_data))
        else $error("input rule: unknown pixels");
      assert (slots_used <= SLOTS)
        else $error("input rule: a tile started while every slot was taken");
      if (px_valid[0]) begin
        assert (px_index == run_length)
          else $error("input rule: scan cycle %0d sent as cycle %0d of its run", px_index, run_length);
        run_length = (run_length + 1) % SCAN_CYCLES;
      end else begin
        assert (run_length == 0 || !reset_n)
          else $error("input rule: a tile's run broken after %0d cycles", run_length);
        run_length = 0;
      end
    end
  end

  // Stimulus
  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_LOW;
  int stall_left = 0;

  function automatic void drive_ready();
    case (ready_mode)
      READY_HIGH: bm_ready = 1'b1;
      READY_LOW:  bm_ready = 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          bm_ready = 1'b0;
        end else if (random_below(4) == 0) begin
          stall_left = random_below(2) == 0 ? 0 : random_below(12) + 1;
          bm_ready = 1'b0;
        end else begin
          bm_ready = 1'b1;
        end
      end
    endcase
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
    drive_ready();
  endtask

  function automatic void drive_idle();
    px_valid = '0;
    px_tile = -1;
  endfunction

  // Reset for the given cycles; the caller drives the first cycle after it
  task automatic core_reset(int cycles);
    reset_n = 1'b0;
    drive_idle();
    repeat (cycles) next_cycle();
    reset_n = 1'b1;
  endtask

  // One tile after an idle gap, waiting for a free slot as tile control does. With reset_at set, a core
  // reset of reset_cycles cuts the tile at that scan cycle. A bm_ready held low is released once tile
  // control has waited release_after cycles on the full buffer.
  task automatic send_tile(int gap, int reset_at = -1, int reset_cycles = 0, int release_after = 40);
    int tile;
    int waited;
    stream_t stream;
    repeat (gap) begin
      drive_idle();
      next_cycle();
    end
    waited = 0;
    while (slots_used >= SLOTS) begin
      drive_idle();
      full_waits++;
      waited++;
      if (ready_mode == READY_LOW && waited >= release_after) ready_mode = READY_RANDOM;
      next_cycle();
    end
    if (gap == 0 && waited == 0 && px_tile >= 0) back_to_back++;
    tile = next_tile++;
    for (int l = 0; l < LANES; l++)
      for (int j = 0; j < SCAN_CYCLES; j++) stream[l][j] = P'(random_word());
    streams[tile] = stream;
    tile_slot[tile] = -1;
    tile_words[tile] = 0;
    unsent.push_back(tile);
    slots_used++;
    for (int j = 0; j < SCAN_CYCLES; j++) begin
      if (j == reset_at) begin
        resets_mid_tile++;
        core_reset(reset_cycles);
        return;
      end
      px_valid = '1;
      for (int l = 0; l < LANES; l++) px_data[l] = stream[l][j];
      px_tile = tile;
      px_index = j;
      next_cycle();
    end
  endtask

  function automatic int random_gap();
    case (random_below(3))
      0: return 0;
      1: return random_below(4) + 1;
      default: return random_below(40) + 1;
    endcase
  endfunction

  task automatic drain(int limit);
    int waited;
    waited = 0;
    drive_idle();
    while ((unsent.size() > 0 || slots_used > 0) && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (unsent.size() > 0 || slots_used > 0)
      fail($sformatf("%0d tiles still unsent and %0d slots still taken after %0d cycles", unsent.size(), slots_used,
                     limit));
  endtask

  // Watchdog
  initial begin
    #(PERIOD_NS * 40000);
    fail("watchdog: the run did not finish in 40000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    repeat (8) void'(random_word());
    clear_slots();
    $display("NOTE seed %0d, P = %0d", seed, P);

    // Reset from power-up
    repeat (4) next_cycle();
    reset_n = 1'b1;
    repeat (3) next_cycle();

    // Tiles back to back and with gaps, under random stalls
    ready_mode = READY_RANDOM;
    repeat (8) send_tile(random_gap());

    // bm_ready held low until the buffer is full and tile control has waited, then released
    ready_mode = READY_LOW;
    repeat (7) send_tile(0, -1, 0, 30 + random_below(30));
    ready_mode = READY_RANDOM;
    repeat (3) send_tile(random_gap());

    // Core reset while a tile is written and an older one is partly sent, and a tile in the first cycle after
    ready_mode = READY_LOW;
    send_tile(0);
    ready_mode = READY_RANDOM;
    send_tile(0, 20 + random_below(100), 2 + random_below(5));
    send_tile(0);
    repeat (2) send_tile(random_gap());

    // Core reset while the buffer is full and a tile waits for its slot, early in the waiting tile
    ready_mode = READY_LOW;
    while (slots_used < SLOTS) send_tile(0);
    ready_mode = READY_HIGH;
    send_tile(0, 1 + random_below(4), 1 + random_below(3));
    ready_mode = READY_RANDOM;
    send_tile(0);
    repeat (4) send_tile(random_gap());

    drain(20 * BEATS);
    repeat (10) next_cycle();

    $display("NOTE %0d tiles started, %0d sent whole, %0d beats taken", next_tile, tiles_sent, beats_taken);
    $display("NOTE %0d beats taken after a single-cycle stall, %0d after a longer one", single_stalls, long_stalls);
    $display("NOTE %0d cycles waited on a full buffer, %0d tiles back to back", full_waits, back_to_back);
    $display("NOTE %0d resets in a tile, %0d of them cutting a partly sent tile, %0d tiles started right after reset",
             resets_mid_tile, partial_tiles_dropped, starts_after_reset);
    if (full_waits == 0) fail("the run never filled the buffer");
    if (single_stalls == 0) fail("the run had no single-cycle stall of a waiting beat");
    if (back_to_back == 0) fail("the run sent no tiles back to back");
    if (resets_mid_tile < 2) fail("the run reset the core in a tile fewer than twice");
    if (partial_tiles_dropped == 0) fail("no reset cut a partly sent tile");
    if (starts_after_reset < 2) fail("fewer than two tiles started in the first cycle after a reset");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
