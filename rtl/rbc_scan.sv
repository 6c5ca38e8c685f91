// Scan of the closed set into exposure bits, P pixels per cycle in raster order.
// Each cycle reads one address in P/4 banks and clears it behind the read. The deltas
// are prefix-summed inside each word as the data arrives and across the chunk in the
// next stage. The winding count is then tested against the carry of the row's earlier
// chunks, which is the only loop, and the tile's rule maps the four coverage bits of
// each pixel to its exposure bit.
module rbc_scan (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 start,
  input  logic                                 accum_set,
  input  logic [15:0]                          rule,
  output logic                                 reads_pending,
  output logic [3:0]                           read_banks,
  output logic [6:0]                           read_address,
  output logic [3:0]                           data_select_a,
  output logic [3:0]                           data_select_b,
  output logic                                 clear_set,
  input  logic [3:0][63:0]                     read_data,
  output logic [3:0]                           clear_banks,
  output logic [6:0]                           clear_address,
  output logic                                 px_valid,
  output logic [rbc_pkg::PIXELS_PER_CYCLE-1:0] px_data
);

  localparam int PIXELS = rbc_pkg::PIXELS_PER_CYCLE;
  localparam int BANKS_PER_READ = PIXELS / 4;
  localparam int GROUPS = 4 / BANKS_PER_READ;
  localparam int CYCLES = 2048 / PIXELS;
  localparam int CHUNKS = 128 / PIXELS;
  localparam int LEVELS = (PIXELS == 16) ? 4 : 3;
  localparam int COUNT_BITS = (PIXELS == 16) ? 7 : 8;
  localparam int SUM_BITS = 4 + LEVELS;
  localparam int CARRY_BITS = 11;

  // read stage
  logic                  start_pending;
  logic                  read_valid;
  logic [COUNT_BITS-1:0] read_count;
  logic [1:0]            read_group;
  logic                  read_last;

  // read data stage
  logic                                  data_valid;
  logic                                  data_row_end;
  logic                                  data_first;
  logic [PIXELS*16-1:0]                  data_word;
  logic [BANKS_PER_READ-1:0][3:0][20:0]  word_sum_next;

  // word prefix stage, per word and layer the sums of pixels 0, 0..1, 0..2 and 0..3
  // at bits 3:0, 8:4, 14:9 and 20:15
  logic                                  word_clk;
  logic                                  word_valid;
  logic                                  word_row_end;
  logic                                  word_first;
  logic [BANKS_PER_READ-1:0][3:0][20:0]  word_sum;

  // chunk prefix stage
  logic                                             prefix_clk;
  logic                                             prefix_valid;
  logic                                             prefix_row_end;
  logic                                             prefix_first;
  logic [PIXELS-1:0][3:0][SUM_BITS-1:0]             prefix;
  logic [LEVELS:2][PIXELS-1:0][3:0][SUM_BITS-1:0]   level;

  // coverage stage
  logic                          cover_clk;
  logic                          cover_valid;
  logic [PIXELS-1:0][3:0]        covered;
  logic [PIXELS-1:0][3:0]        covered_next;
  logic [3:0][CARRY_BITS-1:0]    row_base;
  logic [15:0]                   rule_tile;
  logic [15:0]                   rule_active;

  // bits of a signed sum of so many counts of -7 to +7
  function automatic int sum_width(input int count);
    int width;
    width = 4;
    while ((1 << (width - 1)) <= 7 * count) begin
      width++;
    end
    return width;
  endfunction

  // read sequencer, one address in P/4 banks a cycle
  assign read_last = read_valid & (read_count == COUNT_BITS'(CYCLES - 1));
  assign reads_pending = start_pending | (read_valid & ~read_last);
  assign read_address = 7'(read_count / GROUPS);
  assign read_group = 2'(read_count % GROUPS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      start_pending <= start;
      if (start_pending) begin
        read_valid <= 1'b1;
      end else if (read_last) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pending) begin
      read_count <= '0;
    end else if (read_valid) begin
      read_count <= read_count + 1'b1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_read_bank
    assign read_banks[k] = read_valid & (read_group == 2'(k / BANKS_PER_READ));
  end

  // read data stage, the word is cleared behind the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  // a bank's word reaches data_word only when that bank was read, so the banks of
  // the groups are ORed and no set or group mux is left on the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_select_a <= 4'd0;
      data_select_b <= 4'd0;
    end else begin
      data_select_a <= read_banks & {4{accum_set}};
      data_select_b <= read_banks & {4{~accum_set}};
    end
  end

  assign clear_banks = data_select_a | data_select_b;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      clear_set <= ~accum_set;
      clear_address <= read_address;
      data_row_end <= read_count % COUNT_BITS'(CHUNKS) == COUNT_BITS'(CHUNKS - 1);
      data_first <= read_count == '0;
    end
  end

  always_comb begin
    data_word = '0;
    for (int k = 0; k < 4; k++) begin
      data_word[64*(k % BANKS_PER_READ) +: 64] = data_word[64*(k % BANKS_PER_READ) +: 64] | read_data[k];
    end
  end

  // prefix inside each word, two adds deep, while the data is near the macros
  for (genvar w = 0; w < BANKS_PER_READ; w++) begin : g_word
    for (genvar l = 0; l < 4; l++) begin : g_layer
      logic [3:0] pixel0;
      logic [3:0] pixel1;
      logic [3:0] pixel2;
      logic [3:0] pixel3;
      logic [4:0] low_pair;
      logic [4:0] high_pair;
      logic [5:0] low_three;
      logic [5:0] all_four;

      assign pixel0 = data_word[64*w + 4*l +: 4];
      assign pixel1 = data_word[64*w + 16 + 4*l +: 4];
      assign pixel2 = data_word[64*w + 32 + 4*l +: 4];
      assign pixel3 = data_word[64*w + 48 + 4*l +: 4];
      assign low_pair = 5'(signed'(pixel0)) + 5'(signed'(pixel1));
      assign high_pair = 5'(signed'(pixel2)) + 5'(signed'(pixel3));
      assign low_three = 6'(signed'(low_pair)) + 6'(signed'(pixel2));
      assign all_four = 6'(signed'(low_pair)) + 6'(signed'(high_pair));
      assign word_sum_next[w][l] = {all_four, low_three, low_pair, pixel0};
    end
  end

  rbc_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= data_valid;
    end
  end

  always_ff @(posedge word_clk) begin
    word_sum <= word_sum_next;
    word_row_end <= data_row_end;
    word_first <= data_first;
  end

  // prefix across the words of the chunk, Sklansky order from the word sums
  for (genvar i = 0; i < PIXELS; i++) begin : g_unpack
    for (genvar l = 0; l < 4; l++) begin : g_layer
      if (i % 4 == 0) begin : g_first
        assign level[2][i][l] = SUM_BITS'(signed'(word_sum[i / 4][l][3:0]));
      end else if (i % 4 == 1) begin : g_second
        assign level[2][i][l] = SUM_BITS'(signed'(word_sum[i / 4][l][8:4]));
      end else if (i % 4 == 2) begin : g_third
        assign level[2][i][l] = SUM_BITS'(signed'(word_sum[i / 4][l][14:9]));
      end else begin : g_fourth
        assign level[2][i][l] = SUM_BITS'(signed'(word_sum[i / 4][l][20:15]));
      end
    end
  end

  for (genvar s = 2; s < LEVELS; s++) begin : g_level
    for (genvar i = 0; i < PIXELS; i++) begin : g_pixel
      for (genvar l = 0; l < 4; l++) begin : g_layer
        if (((i >> s) & 1) == 1) begin : g_add
          localparam int FROM = ((i >> s) << s) - 1;
          localparam int WIDTH = 5 + s;
          logic [WIDTH-1:0] sum;
          assign sum = WIDTH'(signed'(level[s][i][l][WIDTH-2:0])) + WIDTH'(signed'(level[s][FROM][l][WIDTH-2:0]));
          assign level[s+1][i][l] = SUM_BITS'(signed'(sum));
        end else begin : g_keep
          assign level[s+1][i][l] = level[s][i][l];
        end
      end
    end
  end

  rbc_clock_gate u_prefix_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (prefix_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_valid <= 1'b0;
    end else begin
      prefix_valid <= word_valid;
    end
  end

  always_ff @(posedge prefix_clk) begin
    prefix_row_end <= word_row_end;
    prefix_first <= word_first;
  end

  // each sum is held at the width of its range, 7 x (i + 1)
  for (genvar i = 0; i < PIXELS; i++) begin : g_prefix
    for (genvar l = 0; l < 4; l++) begin : g_layer
      localparam int WIDTH = sum_width(i + 1);
      logic [WIDTH-1:0] held;

      always_ff @(posedge prefix_clk) begin
        held <= level[LEVELS][i][l][WIDTH-1:0];
      end

      assign prefix[i][l] = SUM_BITS'(signed'(held));
    end
  end

  // row carry and nonzero test. row_base holds minus the count carried into the
  // chunk, so a pixel is covered where its prefix differs from it, with no add. It is
  // zeroed after each row's last chunk and by reset, which keeps a mux out of the loop.
  for (genvar l = 0; l < 4; l++) begin : g_carry
    for (genvar i = 0; i < PIXELS; i++) begin : g_pixel
      assign covered_next[i][l] = CARRY_BITS'(signed'(prefix[i][l])) != row_base[l];
    end
  end

  rbc_clock_gate u_cover_gate (
    .clk       (clk),
    .enable    (prefix_valid),
    .scan_en   (scan_en),
    .gated_clk (cover_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cover_valid <= 1'b0;
    end else begin
      cover_valid <= prefix_valid;
    end
  end

  always_ff @(posedge cover_clk) begin
    covered <= covered_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_base <= '0;
    end else if (prefix_valid) begin
      if (prefix_row_end) begin
        row_base <= '0;
      end else begin
        for (int l = 0; l < 4; l++) begin
          row_base[l] <= row_base[l] - CARRY_BITS'(signed'(prefix[PIXELS-1][l]));
        end
      end
    end
  end

  // rule of the tile, taken at swap and applied from its first chunk on
  always_ff @(posedge clk) begin
    if (start) begin
      rule_tile <= rule;
    end
  end

  always_ff @(posedge clk) begin
    if (prefix_valid & prefix_first) begin
      rule_active <= rule_tile;
    end
  end

  // rule lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_data <= '0;
    end else begin
      px_valid <= cover_valid;
      if (cover_valid) begin
        for (int i = 0; i < PIXELS; i++) begin
          px_data[i] <= rule_active[covered[i]];
        end
      end
    end
  end

  // a tile leaves as one unbroken run of 2048/P cycles: the reads run from count 0 to
  // the last count without a gap, and px_valid follows them by five cycles
  reads_start_at_zero: assert property (
    @(posedge clk) disable iff (!rst_n)
    $rose(read_valid) |-> read_count == '0
  );
  reads_run_to_last: assert property (
    @(posedge clk) disable iff (!rst_n)
    read_valid && !read_last |=> read_valid
  );
  reads_stop_after_last: assert property (
    @(posedge clk) disable iff (!rst_n)
    read_last |=> !read_valid
  );
  px_follows_reads: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) && $past(rst_n, 5)
    |-> px_valid == $past(read_valid, 5)
  );

endmodule
