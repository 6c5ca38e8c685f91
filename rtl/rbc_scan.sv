// Scan of the closed set into exposure bits, P pixels per cycle in raster order.
// Each cycle reads one address in P/4 banks and clears it behind the read. The deltas
// of the chunk are prefix-summed, and the winding count is tested against the carry of
// the row's earlier chunks, which is the only loop. The tile's rule maps the four
// coverage bits of each pixel to its exposure bit.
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
  output logic                                 data_set,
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
  logic       data_valid;
  logic [1:0] data_group;
  logic       data_row_start;
  logic       data_first;
  logic [PIXELS*16-1:0] data_word;

  // delta stage
  logic                 delta_clk;
  logic                 delta_valid;
  logic                 delta_row_start;
  logic                 delta_first;
  logic [PIXELS*16-1:0] delta;

  // prefix stage
  logic                                    prefix_clk;
  logic                                    prefix_valid;
  logic                                    prefix_row_start;
  logic                                    prefix_first;
  logic [PIXELS-1:0][3:0][SUM_BITS-1:0]    prefix;
  logic [LEVELS:0][PIXELS-1:0][3:0][SUM_BITS-1:0] level;

  // covered stage
  logic                          cover_clk;
  logic                          cover_valid;
  logic [PIXELS-1:0][3:0]        covered;
  logic [PIXELS-1:0][3:0]        covered_next;
  logic [3:0][CARRY_BITS-1:0]    row_base;
  logic [3:0][CARRY_BITS-1:0]    base_in;
  logic [15:0]                   rule_tile;
  logic [15:0]                   rule_active;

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
    assign clear_banks[k] = data_valid & (data_group == 2'(k / BANKS_PER_READ));
  end

  // read data stage, the word is cleared behind the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_set <= ~accum_set;
      data_group <= read_group;
      clear_address <= read_address;
      data_row_start <= read_count % COUNT_BITS'(CHUNKS) == '0;
      data_first <= read_count == '0;
    end
  end

  for (genvar b = 0; b < BANKS_PER_READ; b++) begin : g_data_bank
    assign data_word[64*b +: 64] = read_data[2'(data_group * BANKS_PER_READ + b)];
  end

  // delta capture
  rbc_clock_gate u_delta_gate (
    .clk       (clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (delta_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= data_valid;
    end
  end

  always_ff @(posedge delta_clk) begin
    delta <= data_word;
    delta_row_start <= data_row_start;
    delta_first <= data_first;
  end

  // prefix sums inside the chunk, Sklansky order
  for (genvar i = 0; i < PIXELS; i++) begin : g_unpack
    for (genvar l = 0; l < 4; l++) begin : g_layer
      assign level[0][i][l] = SUM_BITS'(signed'(delta[16*i + 4*l +: 4]));
    end
  end

  for (genvar s = 0; s < LEVELS; s++) begin : g_level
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
    .enable    (delta_valid),
    .scan_en   (scan_en),
    .gated_clk (prefix_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_valid <= 1'b0;
    end else begin
      prefix_valid <= delta_valid;
    end
  end

  always_ff @(posedge prefix_clk) begin
    prefix <= level[LEVELS];
    prefix_row_start <= delta_row_start;
    prefix_first <= delta_first;
  end

  // row carry and nonzero test. row_base holds minus the count carried into the
  // chunk, so a pixel is covered where its prefix differs from it, with no add
  for (genvar l = 0; l < 4; l++) begin : g_carry
    assign base_in[l] = prefix_row_start ? '0 : row_base[l];
    for (genvar i = 0; i < PIXELS; i++) begin : g_pixel
      assign covered_next[i][l] = CARRY_BITS'(signed'(prefix[i][l])) != base_in[l];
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
    for (int l = 0; l < 4; l++) begin
      row_base[l] <= base_in[l] - CARRY_BITS'(signed'(prefix[PIXELS-1][l]));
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

  // a tile leaves as one unbroken run of 2048/P cycles
  px_run_ends_on_time: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(px_valid, CYCLES) && !$past(px_valid, CYCLES + 1) |-> !px_valid
  );
  px_run_never_cut: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $fell(px_valid) |-> $past(px_valid, CYCLES) && !$past(px_valid, CYCLES + 1)
  );

endmodule
