// Self-checking testbench of the block against the reference model
module rbc_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rbc_model::*;

  localparam int P = rbc_pkg::PIXELS_PER_CYCLE;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real APB_DRIVE_NS = 1.0;
  localparam real RESET_MINIMUM_NS = 60.0;
  localparam int READY_LIMIT_CYCLES = 400;
  localparam int PREADY_LIMIT_EDGES = 4;
  localparam int SNAPSHOT_WAIT_EDGES = 20;
  localparam int ACCESS_LIMIT_EDGES = 8;

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CTRL = 12'h004;
  localparam bit [11:0] ADDRESS_RULE = 12'h008;
  localparam bit [11:0] ADDRESS_STATUS = 12'h00C;
  localparam bit [11:0] ADDRESS_TILES = 12'h010;
  localparam bit [11:0] ADDRESS_EVENTS = 12'h014;
  localparam bit [11:0] ADDRESS_SATURATIONS = 12'h018;
  localparam bit [31:0] ID_VALUE = 32'h5242_4301;
  localparam bit [15:0] DEFAULT_RULE = 16'hFFFE;

  logic           clk;
  logic           rst_n;
  logic           ev_valid;
  logic           ev_ready;
  logic [127:0]   ev_data;
  logic           bm_valid;
  logic           bm_ready;
  logic [63:0]    bm_data;
  logic           bm_last;
  logic [255:0]   pt_in;
  logic [255:0]   pt_out;
  logic           apb_pclk;
  logic           apb_presetn;
  logic           apb_psel;
  logic           apb_penable;
  logic           apb_pwrite;
  logic [11:0]    apb_paddr;
  logic [31:0]    apb_pwdata;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           scan_en;
  logic [18:0]    scan_in;
  logic [18:0]    scan_out;

  rbc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_data     (ev_data),
    .bm_valid    (bm_valid),
    .bm_ready    (bm_ready),
    .bm_data     (bm_data),
    .bm_last     (bm_last),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run control
  string test_name;
  int seed;
  real period_ns;
  real drive_delay_ns;
  int errors;
  longint cycle;
  bit started;

  task automatic error(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == 20) $display("ERROR further errors not shown");
  endtask

  // Stimulus random source, independent of the simulator's
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // Clocks: the seed moves the phase of apb_pclk against clk
  real pclk_phase_ns;

  realtime clk_next_rise;
  realtime pclk_next_rise;

  initial begin
    int high_ps;
    clk = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 4.0;
    high_ps = int'(period_ns * 1000.0) / 2;
    forever begin
      clk_next_rise = $realtime + real'(high_ps) / 1000.0;
      #(real'(high_ps) / 1000.0);
      clk = 1'b1;
      #(period_ns - real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    pclk_next_rise = 1.0e9;
    wait (started);
    #(pclk_phase_ns);
    forever begin
      pclk_next_rise = $realtime + PCLK_PERIOD_NS / 2.0;
      #(PCLK_PERIOD_NS / 2.0);
      apb_pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      apb_pclk = 1'b0;
    end
  end

  // Reset edges are kept a few picoseconds off the clock edges, so that the edge order is defined
  task automatic off_clock_edges();
    realtime clk_last_rise;
    realtime pclk_last_rise;
    clk_last_rise = clk_next_rise - period_ns;
    pclk_last_rise = pclk_next_rise - PCLK_PERIOD_NS;
    if ($realtime - clk_last_rise < 0.003 || clk_next_rise - $realtime < 0.003 ||
        $realtime - pclk_last_rise < 0.003 || pclk_next_rise - $realtime < 0.003)
      #0.007;
  endtask

  // Rule history: every value the core may hold, in order; a tile may use any value from the one confirmed
  // when it started to the newest one written before its first bitmap beat
  bit [15:0] rule_history [$];
  int confirmed_rule;

  // Event source: beats in sending order, built from slots with skipped slots of random content between them.
  // The generators are class methods so that their loops are compiled once and not into every caller.
  class rbc_beat_source;
    bit [127:0] beats [$];
    bit [127:0] open_beat;
    int open_slots;
    int skip_percent;
    longint unsigned random_state;

    function new(int seed);
      random_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed) * 64'h94D0_49BB_1331_11EB;
      if (random_state == 0) random_state = 1;
      open_slots = 0;
      open_beat = '0;
      skip_percent = 0;
    endfunction

    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (random_word() % 100) < percent;
    endfunction

    function bit [31:0] skipped_slot();
      bit [31:0] slot;
      slot = random_word();
      slot[31] = 1'b0;
      return slot;
    endfunction

    function void push_slot(slot_t slot);
      while (chance(skip_percent) && open_slots < 3) begin
        open_beat[32 * open_slots +: 32] = skipped_slot();
        open_slots++;
      end
      slot.reserved = 13'(random_word());
      open_beat[32 * open_slots +: 32] = slot;
      open_slots++;
      if (open_slots == 4) begin
        beats.push_back(open_beat);
        open_slots = 0;
      end
    endfunction

    function void flush_beat();
      if (open_slots == 0) return;
      while (open_slots < 4) begin
        open_beat[32 * open_slots +: 32] = skipped_slot();
        open_slots++;
      end
      beats.push_back(open_beat);
      open_slots = 0;
    endfunction

    function void push_crossing(int layer, int row, int column, bit sign, bit end_of_tile = 1'b0);
      push_slot(make_slot(end_of_tile, 1'b1, sign, layer, row, column));
    endfunction

    function void push_marker();
      push_slot(make_slot(1'b1, 1'b0, 1'b0, 0, 0, 0));
    endfunction

    // a valid slot with neither crossing nor end of tile does nothing
    function void push_idle_slot();
      slot_t slot;
      slot = make_slot(1'b0, 1'b0, 1'(random_word()), random_range(0, 3), random_range(0, ROWS - 1),
                       random_range(0, COLUMNS - 1));
      push_slot(slot);
    endfunction

    // Random tile: spans on random rows and layers, a hot spot that saturates, and an end that is a marker or
    // rides on the last crossing
    function void push_random_tile(int crossings, int hot_percent);
      int hot_row;
      int hot_column;
      hot_row = random_range(0, ROWS - 1);
      hot_column = random_range(0, COLUMNS - 2);
      for (int i = 0; i < crossings; i++) begin
        bit last;
        last = (i == crossings - 1) && chance(50);
        if (chance(3)) push_idle_slot();
        if (chance(hot_percent))
          push_crossing(random_range(0, 1), hot_row, hot_column + random_range(0, 1), random_word() % 6 == 0, last);
        else
          push_crossing(random_range(0, LAYERS - 1), random_range(0, ROWS - 1), random_range(0, COLUMNS - 1),
                        chance(50), last);
        if (last) return;
      end
      push_marker();
    endfunction

    // Rows of four spans, one per layer, so that every coverage index shows
    function void push_layered_tile(int rows);
      for (int i = 0; i < rows; i++) begin
        int row;
        row = random_range(0, ROWS - 1);
        for (int layer = 0; layer < LAYERS; layer++) begin
          int first;
          first = random_range(0, COLUMNS - 1);
          push_crossing(layer, row, first, 1'b0);
          push_crossing(layer, row, random_range(first, COLUMNS - 1), 1'b1);
        end
      end
      push_marker();
    endfunction

    // Workload tile: one crossing per lane and beat, 128 per lane, spread over the rows in pairs that open and
    // close a span
    function void push_workload_tile();
      int layers [ROWS];
      for (int round = 0; round < 8; round++)
        for (int k = 0; k < LANE_ROWS; k++) begin
          bit [127:0] beat;
          for (int lane = 0; lane < LANES; lane++) begin
            int row;
            row = LANES * k + lane;
            if (round % 2 == 0) layers[row] = random_range(0, LAYERS - 1);
            beat[32 * lane +: 32] = make_slot(round == 7 && k == LANE_ROWS - 1 && lane == LANES - 1, 1'b1,
                                              round % 2 == 1, layers[row], row, random_range(0, COLUMNS - 1));
          end
          beats.push_back(beat);
        end
    endfunction

    // One pixel per lane held at +7, so that all but the first seven crossings of each saturate
    function void push_saturating_tile(int count);
      int column;
      column = random_range(0, COLUMNS - 1);
      for (int b = 0; b < count; b++) begin
        bit [127:0] beat;
        for (int lane = 0; lane < LANES; lane++) beat[32 * lane +: 32] = make_slot(1'b0, 1'b1, 1'b0, 0, lane, column);
        beats.push_back(beat);
      end
      push_marker();
      flush_beat();
    endfunction

    // Rate tile: beats to lanes 0,0,1,1 and 2,2,3,3 in turn, or to random rows
    function void push_rate_tile(int count, bit random_rows);
      for (int b = 0; b < count; b++) begin
        bit [127:0] beat;
        for (int i = 0; i < 4; i++) begin
          int lane;
          int row;
          lane = (b % 2 == 0) ? i / 2 : 2 + i / 2;
          row = random_rows ? random_range(0, ROWS - 1) : LANES * random_range(0, LANE_ROWS - 1) + lane;
          beat[32 * i +: 32] = make_slot(b == count - 1 && i == 3, 1'b1, chance(50), random_range(0, LAYERS - 1), row,
                                         random_range(0, COLUMNS - 1));
        end
        beats.push_back(beat);
      end
    endfunction
  endclass

  rbc_beat_source source;

  // Event sender
  int offer_percent;
  bit sender_hold;
  longint beats_taken;
  longint first_beat_cycle;
  longint last_beat_cycle;

  // Bitmap receiver
  typedef enum int {READY_HIGH, READY_RANDOM, READY_PATTERN, READY_LOW, READY_HOLD_LAST} ready_mode_t;
  ready_mode_t ready_mode;
  int ready_percent;
  bit [31:0] ready_pattern;
  int ready_pattern_length;
  int ready_phase;
  longint ready_origin;

  // Scoreboard
  rbc_top_model model;
  int beat_index;
  bit [15:0] candidates [$];
  longint tiles_out;
  longint bm_beats;
  longint first_bm_cycle;
  longint last_bm_cycle;
  bit beat_held;
  bit [63:0] held_data;
  bit held_last;

  // Reset tracking
  int core_reset_edges;
  bit waiting_ready;
  longint release_cycle;
  int ready_latency;
  int pclk_edges_out_of_reset;

  // Pass-through: pt_out at an edge is pt_in four edges earlier
  bit [255:0] pt_history [4];
  int pt_samples;
  bit [255:0] pt_mark;
  bit pt_mark_pending;
  longint pt_mark_cycle;

  task automatic check_pass_through();
    if (pt_samples >= 4 && pt_out !== pt_history[3])
      error($sformatf("pt_out %h, expected pt_in of four edges earlier %h", pt_out, pt_history[3]));
    for (int i = 3; i > 0; i--) pt_history[i] = pt_history[i-1];
    pt_history[0] = pt_in;
    pt_samples++;
  endtask

  // Edge monitor: outputs before the edge, and the transfers made at it
  always @(posedge clk) begin
    cycle++;
    check_pass_through();
    if (started) begin
      if (rst_n !== 1'b1) begin
        if (ev_ready !== 1'b0) error("ev_ready high while rst_n is low");
        if (core_reset_edges == 0) begin
          if (bm_valid === 1'b1 || bm_valid === 1'b0) receive_bitmap();
          flush_core();
        end else if (bm_valid !== 1'b0) begin
          error("bm_valid high after the first edge of a core reset");
        end
        core_reset_edges++;
      end else begin
        if (core_reset_edges > 0) begin
          core_reset_edges = 0;
          waiting_ready = 1'b1;
          release_cycle = cycle;
          confirmed_rule = rule_history.size() - 1;
        end
        if (waiting_ready) begin
          if (ev_ready === 1'b1) begin
            waiting_ready = 1'b0;
            ready_latency = int'(cycle - release_cycle);
          end else if (cycle - release_cycle >= READY_LIMIT_CYCLES) begin
            error($sformatf("ev_ready not high within %0d cycles of the rst_n release", READY_LIMIT_CYCLES));
            waiting_ready = 1'b0;
          end
        end
        if (ev_ready !== 1'b0 && ev_ready !== 1'b1) error("ev_ready unknown");
        if (ev_valid && ev_ready === 1'b1) take_beat();
        receive_bitmap();
      end
    end
  end

  task automatic take_beat();
    model.tag = confirmed_rule;
    void'(model.add_beat(ev_data));
    void'(source.beats.pop_front());
    if (beats_taken == 0) first_beat_cycle = cycle;
    beats_taken++;
    last_beat_cycle = cycle;
  endtask

  task automatic flush_core();
    model.reset();
    beat_index = 0;
    beat_held = 1'b0;
    tiles_out = 0;
  endtask

  // Bitmap beats in raster order, each tile under one rule of its window
  task automatic receive_bitmap();
    if (bm_valid !== 1'b0 && bm_valid !== 1'b1) begin
      error("bm_valid unknown");
      return;
    end
    if (beat_held && (bm_valid !== 1'b1 || bm_data !== held_data || bm_last !== held_last))
      error("bitmap beat changed or withdrawn before it was taken");
    beat_held = bm_valid && bm_ready !== 1'b1;
    held_data = bm_data;
    held_last = bm_last;
    if (bm_valid && bm_ready === 1'b1) check_beat();
  endtask

  task automatic check_beat();
    rbc_tile tile;
    bit [15:0] matching [$];
    if (model.tiles.size() == 0) begin
      error("bitmap beat with no closed tile");
      return;
    end
    tile = model.tiles[0];
    if (beat_index == 0) begin
      candidates.delete();
      for (int i = tile.start_tag; i < rule_history.size(); i++) begin
        bit known;
        known = 1'b0;
        foreach (candidates[j]) if (tile.rules_agree(candidates[j], rule_history[i])) known = 1'b1;
        if (!known) candidates.push_back(rule_history[i]);
      end
    end
    foreach (candidates[j]) if (bm_data === tile.beat(beat_index, candidates[j])) matching.push_back(candidates[j]);
    if (matching.size() == 0) begin
      error($sformatf("tile %0d beat %0d (row %0d): bm_data %h, expected %h under rule %h (%0d rules allowed)",
                      tile.number, beat_index, beat_index / 2, bm_data,
                      tile.beat(beat_index, candidates[candidates.size()-1]), candidates[candidates.size()-1],
                      candidates.size()));
    end else begin
      candidates = matching;
    end
    if (bm_last !== (beat_index == BEATS_PER_TILE - 1))
      error($sformatf("tile %0d beat %0d: bm_last %b", tile.number, beat_index, bm_last));
    if (bm_beats == 0) first_bm_cycle = cycle;
    bm_beats++;
    last_bm_cycle = cycle;
    beat_index++;
    if (beat_index == BEATS_PER_TILE) begin
      // The buffer holds four tiles, so no tile behind the fourth has started its scan before this beat, and
      // each of them takes a rule at least as new as the one confirmed now.
      for (int i = 4; i < model.tiles.size(); i++)
        if (model.tiles[i].start_tag < confirmed_rule) model.tiles[i].start_tag = confirmed_rule;
      beat_index = 0;
      tiles_out++;
      void'(model.tiles.pop_front());
    end
  endtask

  // A port never takes a transfer while its domain is in reset
  always @(posedge ev_ready) if (started && rst_n === 1'b0) error("ev_ready rose while rst_n is low");
  always @(posedge apb_pready) if (started && apb_presetn === 1'b0) error("apb_pready rose while apb_presetn is low");

  always @(negedge rst_n) begin
    #0.001;
    if (started && ev_ready !== 1'b0) error("ev_ready still high 1 ps after rst_n fell");
  end

  always @(negedge apb_presetn) begin
    if (started) rule_history.push_back(DEFAULT_RULE);
    #0.001;
    if (started && apb_pready !== 1'b0) error("apb_pready still high 1 ps after apb_presetn fell");
  end

  always @(posedge apb_pclk) begin
    if (started) begin
      if (apb_presetn !== 1'b1) begin
        if (apb_pready !== 1'b0) error("apb_pready high while apb_presetn is low");
        pclk_edges_out_of_reset = 0;
      end else begin
        pclk_edges_out_of_reset++;
        if (pclk_edges_out_of_reset > PREADY_LIMIT_EDGES && apb_pready !== 1'b1)
          error("apb_pready low with the APB domain out of reset");
      end
    end
  end

  // Drivers: inputs change a quarter period after the edge
  initial begin
    ev_valid = 1'b0;
    ev_data = '0;
    bm_ready = 1'b0;
    pt_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      drive_cycle();
    end
  end

  task automatic drive_cycle();
    pt_in = {random_word(), random_word(), random_word(), random_word(),
             random_word(), random_word(), random_word(), random_word()};
    if (pt_mark_pending) begin
      pt_in = pt_mark;
      pt_mark_cycle = cycle;
    end
    pt_mark_pending = 1'b0;
    scan_in = 19'(random_word());

    ev_valid = 1'b0;
    ev_data = {random_word(), random_word(), random_word(), random_word()};
    if (!sender_hold && source.beats.size() > 0 && chance(offer_percent)) begin
      ev_valid = 1'b1;
      ev_data = source.beats[0];
    end

    case (ready_mode)
      READY_HIGH:    bm_ready = 1'b1;
      READY_RANDOM:  bm_ready = chance(ready_percent);
      READY_PATTERN: bm_ready = ready_pattern[int'((cycle - ready_origin + ready_phase) % ready_pattern_length)];
      READY_HOLD_LAST: bm_ready = (beat_index != BEATS_PER_TILE - 1);
      default:       bm_ready = 1'b0;
    endcase
  endtask

  // APB master: one process makes every transfer, so that the transfer is compiled once; a reset of the APB
  // side ends a transfer without completion
  bit apb_request;
  bit apb_request_write;
  bit [11:0] apb_request_address;
  bit [31:0] apb_request_data;
  bit apb_request_now;
  bit [31:0] apb_response_data;
  bit apb_response_error;
  bit apb_response_done;
  realtime apb_response_time;

  initial begin
    apb_request = 1'b0;
    forever begin
      wait (apb_request);
      apb_transfer();
      apb_request = 1'b0;
    end
  end

  task automatic apb_transfer();
    int history_at_start;
    int waited;
    apb_response_done = 1'b0;
    apb_response_data = '0;
    apb_response_error = 1'b0;
    if (!apb_request_now) begin
      @(posedge apb_pclk);
      #(APB_DRIVE_NS);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_data;
    history_at_start = rule_history.size() - 1;
    @(posedge apb_pclk);
    if (apb_presetn === 1'b1) begin
      #(APB_DRIVE_NS);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge apb_pclk);
        if (apb_presetn !== 1'b1) break;
        if (apb_pready === 1'b1) begin
          apb_response_done = 1'b1;
          apb_response_time = $realtime;
          break;
        end
        waited++;
        if (waited > ACCESS_LIMIT_EDGES) begin
          error($sformatf("APB access to %h not complete after %0d pclk edges", apb_request_address,
                          ACCESS_LIMIT_EDGES));
          break;
        end
      end
    end
    if (apb_response_done) begin
      apb_response_data = apb_prdata;
      apb_response_error = apb_pslverr;
      if ($isunknown(apb_prdata) || $isunknown(apb_pslverr))
        error($sformatf("unknown read data at %h", apb_request_address));
      if (apb_request_write && apb_request_address[11:2] == ADDRESS_RULE[11:2])
        rule_history.push_back(apb_request_data[15:0]);
      if (!apb_request_write && apb_request_address[11:2] == ADDRESS_STATUS[11:2] && apb_response_data[0] &&
          !apb_response_data[1] && history_at_start > confirmed_rule)
        confirmed_rule = history_at_start;
    end
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random_word());
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output bit slave_error, output bit done,
                            input bit now = 1'b0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request_now = now;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_response_data;
    slave_error = apb_response_error;
    done = apb_response_done;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0);
    bit [31:0] read_data;
    bit slave_error;
    bit done;
    apb_access(1'b1, address, data, read_data, slave_error, done);
    if (!done) error($sformatf("APB write to %h did not complete", address));
    else if (slave_error !== expect_error) error($sformatf("APB write to %h: pslverr %b", address, slave_error));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0,
                          input bit now = 1'b0);
    bit slave_error;
    bit done;
    apb_access(1'b0, address, '0, data, slave_error, done, now);
    if (!done) error($sformatf("APB read of %h did not complete", address));
    else if (slave_error !== expect_error) error($sformatf("APB read of %h: pslverr %b", address, slave_error));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== expected) error($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  // Poll STATUS until the core holds its configuration and the newest RULE
  task automatic wait_rule_taken();
    bit [31:0] status;
    for (int i = 0; i < 40; i++) begin
      apb_read(ADDRESS_STATUS, status);
      if (status[0] && !status[1]) return;
    end
    error($sformatf("STATUS %h: RULE_PENDING still set or CORE_READY low after 40 reads", status));
  endtask

  task automatic write_rule(bit [15:0] value, bit wait_taken = 1'b1);
    apb_write(ADDRESS_RULE, {16'(random_word()), value});
    if (wait_taken) wait_rule_taken();
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclocks(int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // Every beat sent has left as bitmap beats, and the core counters agree after a snapshot
  task automatic wait_drained(int limit = 40000);
    int waited;
    waited = 0;
    while (source.beats.size() > 0 || model.tiles.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("not drained after %0d cycles: %0d beats unsent, %0d tiles not out", limit,
                        source.beats.size(), model.tiles.size()));
        return;
      end
    end
    clocks(64);
  endtask

  task automatic check_counters();
    bit [31:0] tiles;
    bit [31:0] events;
    bit [31:0] saturations;
    pclocks(SNAPSHOT_WAIT_EDGES);
    apb_read(ADDRESS_TILES, tiles);
    apb_read(ADDRESS_EVENTS, events);
    apb_read(ADDRESS_SATURATIONS, saturations);
    if (tiles !== 32'(tiles_out) || events !== model.events || saturations !== model.saturations)
      error($sformatf("counters TILES %0d EVENTS %0d SATURATIONS %0d, expected %0d %0d %0d", tiles, events,
                      saturations, tiles_out, model.events, model.saturations));
  endtask

  // Resets
  task automatic core_reset(real length_ns = RESET_MINIMUM_NS);
    off_clock_edges();
    rst_n = 1'b0;
    #(length_ns);
    off_clock_edges();
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(real length_ns = RESET_MINIMUM_NS);
    off_clock_edges();
    apb_presetn = 1'b0;
    #(length_ns);
    off_clock_edges();
    apb_presetn = 1'b1;
  endtask

  task automatic both_reset(real length_ns = RESET_MINIMUM_NS);
    off_clock_edges();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(length_ns);
    off_clock_edges();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
  endtask

  // An access in the first pclk cycle after apb_presetn is released
  task automatic apb_first_cycle_read();
    bit [31:0] data;
    bit slave_error;
    bit done;
    apb_access(1'b0, ADDRESS_ID, '0, data, slave_error, done, 1'b1);
    if (!done || data !== ID_VALUE || slave_error !== 1'b0)
      error($sformatf("read of ID in the first pclk cycle after release: done %b data %h pslverr %b", done, data,
                      slave_error));
  endtask

  // STATUS from the first pclk cycle after a reset is released: RULE_PENDING reads 1 until the core holds the
  // rule and then stays 0, and CORE_READY follows the core, low at first and rising once after a core reset,
  // high throughout when the core kept running
  task automatic watch_status(bit core_running, string what);
    bit [31:0] status;
    bit [31:0] previous;
    for (int i = 0; i < 100; i++) begin
      apb_read(ADDRESS_STATUS, status, 1'b0, 1'b1);
      if (status[31:2] !== '0) error($sformatf("STATUS %h %s: bits other than 1:0 set", status, what));
      if (i == 0 && status[1:0] !== {1'b1, core_running})
        error($sformatf("STATUS %h in the first cycle %s, expected %h", status, what, {1'b1, core_running}));
      if (i > 0 && previous[1] === 1'b0 && status[1] !== 1'b0)
        error($sformatf("STATUS %h %s: RULE_PENDING set again with no RULE write", status, what));
      if ((core_running || (i > 0 && previous[0] === 1'b1)) && status[0] !== 1'b1)
        error($sformatf("STATUS %h %s: CORE_READY low with the core running", status, what));
      if (status === 32'h1) return;
      previous = status;
    end
    error($sformatf("STATUS %h %s: not settled to CORE_READY alone after 100 reads", status, what));
  endtask

  task automatic wait_core_ready();
    bit [31:0] status;
    for (int i = 0; i < 60; i++) begin
      apb_read(ADDRESS_STATUS, status);
      if (status[0]) return;
    end
    error("STATUS.CORE_READY not set");
  endtask

  // Tests

  task automatic test_workload();
    int tiles;
    real pixels_per_cycle;
    real end_to_end;
    tiles = 32;
    ready_mode = READY_HIGH;
    offer_percent = 100;
    for (int tile = 0; tile < tiles; tile++) source.push_workload_tile();
    wait_drained();
    if (tiles_out != tiles) error($sformatf("%0d tiles out, expected %0d", tiles_out, tiles));
    pixels_per_cycle = 64.0 * real'(bm_beats) / real'(last_bm_cycle - first_bm_cycle + 1);
    end_to_end = 64.0 * real'(bm_beats) / real'(last_bm_cycle - first_beat_cycle + 1);
    $display("NOTE %0d pixels in %0d cycles from the first bitmap beat to the last", 64 * bm_beats,
             last_bm_cycle - first_bm_cycle + 1);
    $display("NOTE %0.2f pixels per cycle from the first event beat to the last bitmap beat", end_to_end);
    $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    $display("FIGURE lane_pixels_per_cycle %0d", P);
    if (pixels_per_cycle < 30.4 || pixels_per_cycle < 0.95 * 4 * P)
      error($sformatf("%0.3f pixels per cycle, below 95%% of %0d", pixels_per_cycle, 4 * P));
    check_counters();
  endtask

  task automatic test_directed();
    int first_seen;
    ready_mode = READY_HIGH;
    offer_percent = 100;
    source.skip_percent = 0;

    // a lane 1 event, a bare marker and two lane 1 events of the next tile, after lane 1 traffic
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      for (int i = 0; i < 12 * repeat_count; i++) source.push_crossing(i % 4, 1 + 4 * (i % 16), i * 7 % 128, i % 2);
      source.flush_beat();
      source.push_crossing(0, 1, 10, 1'b0);
      source.push_marker();
      source.push_crossing(0, 5, 20, 1'b0);
      source.push_crossing(1, 9, 30, 1'b0);
      source.push_crossing(0, 5, 90, 1'b1);
      source.push_marker();
    end
    source.flush_beat();
    wait_drained();

    // a crossing that closes the tile, in each slot
    for (int slot = 0; slot < 4; slot++) begin
      for (int i = 0; i < slot; i++) source.push_crossing(2, 20 + i, 30, 1'b0);
      source.push_crossing(0, 5, 40, 1'b0, 1'b1);
      for (int i = slot + 1; i < 4; i++) source.push_crossing(3, 40 + i, 50, 1'b0);
      source.push_marker();
      source.flush_beat();
    end
    wait_drained();

    // a pixel closed with its tile, an empty tile, then the same pixel again in the same lane memory set
    for (int i = 0; i < 4; i++) begin
      source.push_crossing(i, 17 + i, 33 * i, 1'b0);
      source.push_crossing(i, 17 + i, 33 * i, 1'b0, 1'b1);
      source.push_marker();
      source.push_crossing(i, 17 + i, 33 * i, 1'b1);
      source.push_crossing(i, 17 + i, 33 * i + 5, 1'b0);
      source.push_marker();
    end
    source.flush_beat();
    wait_drained();

    // two ends of tile in one beat, and a beat of four
    source.push_crossing(1, 2, 10, 1'b0);
    source.push_marker();
    source.push_crossing(1, 3, 20, 1'b0);
    source.push_marker();
    source.push_crossing(2, 2, 30, 1'b0);
    source.push_marker();
    source.push_marker();
    source.push_crossing(2, 3, 40, 1'b0);
    repeat (4) source.push_marker();
    source.flush_beat();
    wait_drained();

    // +7, +1, -1 gives +6; -7, -1, +1 gives -6; a valid slot with neither flag does nothing
    repeat (7) source.push_crossing(1, 10, 30, 1'b0);
    source.push_crossing(1, 10, 30, 1'b0);
    source.push_idle_slot();
    source.push_crossing(1, 10, 30, 1'b1);
    repeat (6) source.push_crossing(1, 10, 40, 1'b1);
    repeat (8) source.push_crossing(3, 33, 60, 1'b1);
    source.push_crossing(3, 33, 60, 1'b0);
    repeat (6) source.push_crossing(3, 33, 70, 1'b0);
    source.push_marker();
    source.flush_beat();
    wait_drained();

    // empty tiles back to back, under a rule that exposes uncovered pixels
    write_rule(16'h0001);
    for (int i = 0; i < 8; i++) repeat (4) source.push_marker();
    source.push_crossing(0, 63, 127, 1'b0, 1'b1);
    repeat (3) source.push_marker();
    wait_drained();
    write_rule(DEFAULT_RULE);
    source.skip_percent = 50;
    for (int i = 0; i < 12; i++) source.push_marker();
    source.flush_beat();
    source.skip_percent = 0;
    wait_drained();
    if (tiles_out != model.tiles_closed) error("tiles out differ from tiles closed");
    check_counters();

    // pass-through latency, by a marker pattern
    pt_mark = {8{32'hC0DE_5A5A}};
    pt_mark_pending = 1'b1;
    wait (!pt_mark_pending);
    first_seen = -1;
    for (int i = 1; i <= 10; i++) begin
      @(posedge clk);
      #(drive_delay_ns / 2.0);
      if (pt_out === pt_mark && first_seen < 0) first_seen = int'(cycle - pt_mark_cycle);
    end
    $display("FIGURE pass_through_cycles %0d", first_seen);
    if (first_seen != 4) error($sformatf("pass-through latency %0d cycles, expected 4", first_seen));
  endtask

  task automatic test_random();
    source.skip_percent = 15;
    for (int round = 0; round < 6; round++) begin
      offer_percent = (round % 2 == 0) ? 100 : 70;
      ready_mode = (round == 0) ? READY_HIGH : READY_RANDOM;
      ready_percent = random_range(30, 95);
      for (int tile = 0; tile < 6; tile++) begin
        case (random_range(0, 4))
          0: source.push_random_tile(0, 0);
          1: source.push_random_tile(random_range(1, 30), 20);
          default: source.push_random_tile(random_range(100, 700), 10);
        endcase
      end
      source.flush_beat();
      if (round == 3) begin
        wait_drained();
        write_rule(16'(random_word()), 1'b0);
      end
    end
    wait_drained();
    check_counters();
  endtask

  task automatic test_stalls();
    ready_mode_t modes [$];
    source.skip_percent = 5;
    offer_percent = 100;

    // periodic bm_ready patterns at every phase of the output word cycle
    ready_mode = READY_PATTERN;
    for (int length = 2; length <= 9; length++) begin
      ready_pattern_length = length;
      ready_pattern = 32'(random_word()) | 32'h1;
      ready_phase = random_range(0, length - 1);
      for (int tile = 0; tile < 2; tile++) source.push_random_tile(random_range(50, 300), 5);
      source.flush_beat();
      wait_drained();
    end
    // half and quarter rate, with the pattern's phase swept against the start of the tile's events
    for (int phase = 0; phase < 16; phase++) begin
      ready_pattern_length = (phase < 8) ? 8 : 16;
      ready_pattern = 32'h0000_000F;
      ready_phase = phase % 8;
      ready_origin = cycle;
      source.push_workload_tile();
      wait_drained();
    end

    // a long stall fills the buffer and the lanes, and ev_ready falls and stays low; workload tiles, which the
    // lanes take at one beat per cycle and which are longer than the event FIFO, leave exactly the four buffered
    // tiles and the one closed in the lanes
    begin
      int closed_at_fall;
      int waited;
      int low_cycles;
      ready_mode = READY_LOW;
      for (int tile = 0; tile < 8; tile++) source.push_workload_tile();
      waited = 0;
      low_cycles = 0;
      closed_at_fall = 0;
      while (low_cycles < 64 && waited < 6000) begin
        @(posedge clk);
        waited++;
        if (ev_ready === 1'b0 && source.beats.size() > 0) begin
          if (low_cycles == 0) closed_at_fall = model.tiles.size();
          low_cycles++;
        end else begin
          low_cycles = 0;
        end
      end
      if (low_cycles < 64) error("ev_ready did not fall and stay low under a long bm_ready stall");
      else if (closed_at_fall < 5)
        error($sformatf("ev_ready fell with only %0d tiles closed; the buffer holds four and the lanes one",
                        closed_at_fall));
      $display("NOTE ev_ready fell with %0d tiles closed", closed_at_fall);
      clocks(500);
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      wait_drained();
    end

    // random stalls with long holes
    ready_mode = READY_RANDOM;
    for (int round = 0; round < 4; round++) begin
      ready_percent = random_range(5, 60);
      for (int tile = 0; tile < 3; tile++) source.push_random_tile(random_range(20, 400), 10);
      source.flush_beat();
      wait_drained();
    end
    check_counters();
  endtask

  // Beats taken per cycle once the event FIFO and the lane queues can have filled, so that ev_ready shows the
  // crossbar's own rate; tiles of 512 beats keep the scan and the output from limiting at either P
  task automatic test_rate();
    int TILES = 8;
    int TILE_BEATS = 512;
    int SETTLE_BEATS = 1024;
    longint start_beats;
    longint window_cycle;
    longint window_beats;
    longint window_cycles;
    real rate;
    ready_mode = READY_HIGH;
    offer_percent = 100;
    for (int pass = 0; pass < 2; pass++) begin
      start_beats = beats_taken;
      for (int tile = 0; tile < TILES; tile++) source.push_rate_tile(TILE_BEATS, pass == 1);
      wait (beats_taken >= start_beats + SETTLE_BEATS);
      window_cycle = last_beat_cycle;
      wait_drained();
      window_beats = beats_taken - start_beats - SETTLE_BEATS;
      window_cycles = last_beat_cycle - window_cycle;
      rate = real'(window_beats) / real'(window_cycles);
      $display("NOTE %s rows: %0d beats in %0d cycles after the first %0d, %0.4f per cycle",
               pass == 1 ? "random" : "alternating lane", window_beats, window_cycles, SETTLE_BEATS, rate);
      if (pass == 0 && window_beats != window_cycles)
        error($sformatf("%0.4f beats per cycle on alternating lanes, expected one per cycle", rate));
      if (pass == 1 && rate < 0.85) error($sformatf("%0.4f beats per cycle on random rows, below 0.85", rate));
    end
    check_counters();
  endtask

  // rst_n alone at several offsets within a cycle, in mid-traffic
  task automatic test_rst_core();
    real offsets [5] = '{0.05, 0.3, 0.5, 0.72, 0.95};
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    source.skip_percent = 10;
    offer_percent = 100;
    write_rule(16'h0A0A);
    foreach (offsets[i]) begin
      for (int tile = 0; tile < 4; tile++) source.push_random_tile(random_range(50, 400), 10);
      source.flush_beat();
      clocks(random_range(100, 900));
      for (int tile = 0; tile < 3; tile++) source.push_random_tile(random_range(200, 400), 10);
      source.flush_beat();
      @(posedge clk);
      #(offsets[i] * period_ns);
      core_reset(i == 0 ? RESET_MINIMUM_NS : RESET_MINIMUM_NS + offsets[i] * 7.0);
      if (source.beats.size() == 0) error("no beat offered across the core reset");
      wait_drained();
      check_counters();
    end
    apb_expect(ADDRESS_RULE, 32'h0000_0A0A, "RULE after core resets");
  endtask

  // apb_presetn alone, in mid-traffic and in mid-transfer of a RULE write
  task automatic test_rst_apb();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    source.skip_percent = 10;
    offer_percent = 100;
    for (int i = 0; i < 8; i++) begin
      real delay;
      write_rule(16'(random_word()), 1'b0);
      for (int tile = 0; tile < 3; tile++) source.push_layered_tile(random_range(10, 40));
      source.flush_beat();
      clocks(random_range(10, 200));
      // the reset lands before the access phase's edge, at it, or after the transfer ends
      delay = (i % 4) * 6.0 + real'(random_range(0, 5000)) / 1000.0;
      fork
        begin
          bit [31:0] data;
          bit slave_error;
          bit done;
          apb_access(1'b1, ADDRESS_RULE, {16'h0, 16'(random_word())}, data, slave_error, done);
        end
        begin
          @(posedge apb_pclk);
          #(APB_DRIVE_NS + delay);
          off_clock_edges();
          apb_presetn = 1'b0;
        end
      join
      #(RESET_MINIMUM_NS);
      off_clock_edges();
      apb_presetn = 1'b1;
      apb_first_cycle_read();
      apb_expect(ADDRESS_RULE, {16'h0, DEFAULT_RULE}, "RULE after an APB reset");
      apb_expect(ADDRESS_CTRL, 32'h0, "CTRL after an APB reset");
      wait_rule_taken();
      for (int tile = 0; tile < 2; tile++) source.push_layered_tile(random_range(10, 40));
      source.flush_beat();
    end
    wait_drained();
    check_counters();
  endtask

  // Both resets at minimum length, alone and together, and swept across a RULE handshake
  task automatic test_rst_both();
    bit [15:0] value;
    ready_mode = READY_HIGH;
    source.skip_percent = 0;
    offer_percent = 100;
    for (int kind = 0; kind < 3; kind++) begin
      for (int tile = 0; tile < 3; tile++) source.push_layered_tile(20);
      source.flush_beat();
      clocks(random_range(50, 300));
      #(real'(random_range(0, 999)) / 1000.0);
      case (kind)
        0: core_reset();
        1: apb_reset();
        default: both_reset();
      endcase
      if (kind != 0) apb_first_cycle_read();
      wait_core_ready();
      wait_rule_taken();
      source.push_layered_tile(20);
      wait_drained();
      check_counters();
    end

    // overlapping resets: apb_presetn inside rst_n, and rst_n inside apb_presetn
    fork
      core_reset(RESET_MINIMUM_NS + 40.0);
      begin
        #20.0;
        apb_reset();
      end
    join
    wait_rule_taken();
    fork
      apb_reset(RESET_MINIMUM_NS + 40.0);
      begin
        #20.0;
        core_reset();
      end
    join
    wait_rule_taken();
    source.push_layered_tile(16);
    wait_drained();

    // sweep: the reset falls at every point of the transfer of a RULE value, in steps under a clk period
    for (int step = 0; step < 60; step++) begin
      real delay;
      delay = 0.7 * real'(step);
      value = 16'(random_word()) | 16'h0001;
      apb_write(ADDRESS_RULE, {16'h0, value});
      #(delay);
      case (step % 3)
        0: core_reset();
        1: apb_reset();
        default: both_reset();
      endcase
      if (step % 3 != 0) apb_first_cycle_read();
      wait_core_ready();
      wait_rule_taken();
      source.push_layered_tile(4);
      wait_drained();
    end
    check_counters();
  endtask

  task automatic test_rule();
    bit [15:0] rules [$] = '{16'h0A0A, 16'h8000, 16'hFFFE, 16'hAAAA, 16'h6666, 16'h0001, 16'hF0F0, 16'h8001};
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    source.skip_percent = 5;
    offer_percent = 100;
    // named rules, each confirmed before the next tiles start
    foreach (rules[i]) begin
      write_rule(rules[i]);
      for (int tile = 0; tile < 2; tile++) source.push_layered_tile(random_range(8, 20));
      source.flush_beat();
      wait_drained();
    end
    // writes while tiles run
    for (int i = 0; i < 3; i++) begin
      for (int tile = 0; tile < 12; tile++) source.push_layered_tile(random_range(4, 30));
      source.flush_beat();
      for (int w = 0; w < 12; w++) begin
        write_rule(16'(random_word()), chance(50));
        pclocks(random_range(0, 20));
      end
    end
    wait_drained();
    check_counters();

    // a tile waiting behind a full buffer, released just after RULE_PENDING reads 0
    for (int round = 0; round < 6; round++) rule_behind_full_buffer();
    check_counters();
  endtask

  // Four tiles fill the buffer with bm_ready low and a fifth waits closed in the lanes. The oldest tile's last
  // beat is held while a new RULE is written and STATUS is polled, and it is taken in the cycle after
  // RULE_PENDING reads 0. The waiting tile then starts its scan and must use the new rule alone, which the
  // scoreboard enforces at that last beat.
  task automatic rule_behind_full_buffer();
    bit [15:0] old_rule;
    bit [15:0] new_rule;
    bit [31:0] status;
    int reads;
    ready_mode = READY_LOW;
    source.skip_percent = 0;
    for (int tile = 0; tile < 5; tile++) source.push_layered_tile(random_range(6, 16));
    source.flush_beat();
    while (source.beats.size() > 0 || model.tiles.size() < 5) @(posedge clk);
    clocks(4 * 2048 / P + 256);

    ready_mode = READY_HOLD_LAST;
    while (!(beat_index == BEATS_PER_TILE - 1 && bm_valid === 1'b1)) @(posedge clk);
    clocks(random_range(0, 40));

    old_rule = rule_history[rule_history.size() - 1];
    do new_rule = 16'(random_word());
    while (model.tiles[4].rules_agree(old_rule, new_rule));
    apb_write(ADDRESS_RULE, {16'h0, new_rule});
    reads = 0;
    do begin
      apb_read(ADDRESS_STATUS, status, 1'b0, 1'b1);
      reads++;
    end while (status[1:0] !== 2'b01 && reads < 40);
    if (status[1:0] !== 2'b01) error($sformatf("STATUS %h after a RULE write: RULE_PENDING did not clear", status));
    ready_mode = READY_HIGH;

    if (!(beat_index == BEATS_PER_TILE - 1 && bm_valid === 1'b1 && bm_last === 1'b1))
      error("the oldest tile's last beat is not held while RULE_PENDING is polled");
    wait_drained();
  endtask

  // A RULE write into an idle handshake: RULE_PENDING reads 1 in every read that completes within five pclk
  // cycles of the write and 0 in every later one. Back-to-back reads see the even cycles after the write, and
  // reads that start one cycle later see the odd ones.
  task automatic rule_pending_window(bit back_to_back);
    bit [31:0] status;
    realtime written;
    int cycles;
    wait_rule_taken();
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS before a RULE write");
    apb_write(ADDRESS_RULE, {16'h0, 16'(random_word())});
    written = apb_response_time;
    for (int i = 0; i < 5; i++) begin
      apb_read(ADDRESS_STATUS, status, 1'b0, back_to_back || i > 0);
      cycles = int'((apb_response_time - written) / PCLK_PERIOD_NS);
      if (cycles <= 5 && status[2:1] !== 2'b01)
        error($sformatf("STATUS %h %0d pclk cycles after a RULE write, expected RULE_PENDING alone", status, cycles));
      if (cycles >= 6 && status[2:1] !== 2'b00)
        error($sformatf("STATUS %h %0d pclk cycles after a RULE write, expected nothing pending", status, cycles));
    end
  endtask

  task automatic test_regs();
    bit [31:0] data;
    bit [11:0] unmapped [$] = '{12'h01C, 12'h020, 12'h040, 12'h100, 12'h800, 12'hFFC, 12'h3FF};
    ready_mode = READY_HIGH;
    source.skip_percent = 10;
    offer_percent = 100;

    apb_expect(ADDRESS_ID, ID_VALUE, "ID");
    apb_expect(ADDRESS_CTRL, 32'h0, "CTRL at reset");
    apb_expect(ADDRESS_RULE, {16'h0, DEFAULT_RULE}, "RULE at reset");
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS at rest");
    apb_expect(ADDRESS_TILES, 32'h0, "TILES at reset");
    apb_expect(ADDRESS_EVENTS, 32'h0, "EVENTS at reset");
    apb_expect(ADDRESS_SATURATIONS, 32'h0, "SATURATIONS at reset");

    // the low address bits are ignored
    apb_expect(ADDRESS_ID | 12'h3, ID_VALUE, "ID at offset 3");
    apb_expect(ADDRESS_RULE | 12'h1, {16'h0, DEFAULT_RULE}, "RULE at offset 9");

    // unmapped addresses: read 0, write nothing, pslverr
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      if (data !== 32'h0) error($sformatf("unmapped %h reads %h", unmapped[i], data));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // read-only registers ignore writes, RW registers keep only their bits
    apb_write(ADDRESS_ID, 32'h0);
    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDRESS_TILES, 32'h1234_5678);
    apb_write(ADDRESS_EVENTS, 32'hFFFF_FFFF);
    apb_write(ADDRESS_SATURATIONS, 32'hFFFF_FFFF);
    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
    apb_write(ADDRESS_RULE, 32'hFFFF_1234);
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDRESS_CTRL, 32'h0, "CTRL after writing bits other than CLEAR");
    apb_expect(ADDRESS_RULE, 32'h0000_1234, "RULE after writing all upper bits");
    wait_rule_taken();
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS after writes");
    apb_expect(ADDRESS_TILES, 32'h0, "TILES after a write");
    apb_expect(ADDRESS_EVENTS, 32'h0, "EVENTS after a write");
    apb_expect(ADDRESS_SATURATIONS, 32'h0, "SATURATIONS after a write");
    rule_pending_window(1'b1);
    rule_pending_window(1'b0);
    write_rule(DEFAULT_RULE);

    // counters against the model, and EVENTS and SATURATIONS past 16 bits
    for (int tile = 0; tile < 5; tile++) source.push_random_tile(random_range(50, 300), 30);
    source.flush_beat();
    wait_drained();
    check_counters();
    source.push_saturating_tile(16400);
    wait_drained();
    check_counters();

    // CTRL.CLEAR reads 1 until the clear reaches the core
    begin
      bit [31:0] status;
      apb_write(ADDRESS_CTRL, 32'h1);
      for (int i = 0; i < 20; i++) begin
        apb_read(ADDRESS_CTRL, data);
        apb_read(ADDRESS_STATUS, status);
        if (data[31:1] !== '0 || status[31:3] !== '0) error($sformatf("CTRL %h STATUS %h", data, status));
        if (data[0] == 1'b0 && status[2] == 1'b0) break;
        if (i == 19) error("CTRL.CLEAR still pending after 20 reads");
      end
      model.clear_counters();
      tiles_out = 0;
      check_counters();
    end
    for (int tile = 0; tile < 3; tile++) source.push_random_tile(random_range(50, 300), 30);
    source.flush_beat();
    wait_drained();
    check_counters();

    // an APB reset in mid-traffic: RULE_PENDING until the core holds the default rule, CORE_READY unchanged
    write_rule(16'h0A0A);
    for (int tile = 0; tile < 3; tile++) source.push_layered_tile(random_range(10, 30));
    source.flush_beat();
    clocks(random_range(20, 120));
    apb_reset();
    watch_status(1'b1, "after an APB reset");
    apb_expect(ADDRESS_RULE, {16'h0, DEFAULT_RULE}, "RULE after an APB reset");
    wait_drained();
    check_counters();

    // a long core reset: CORE_READY falls and RULE_PENDING rises, a RULE written meanwhile stays pending, the
    // APB registers keep their values and the counters clear
    write_rule(16'h0A0A);
    fork
      core_reset(400.0);
      begin
        #150.0;
        apb_expect(ADDRESS_STATUS, 32'h2, "STATUS in a core reset");
        apb_write(ADDRESS_RULE, 32'h0000_8001);
        pclocks(8);
        apb_expect(ADDRESS_STATUS, 32'h2, "STATUS in a core reset after a RULE write");
      end
    join
    watch_status(1'b0, "after a core reset");
    apb_expect(ADDRESS_RULE, 32'h0000_8001, "RULE after a core reset");
    check_counters();
    source.push_layered_tile(20);
    wait_drained();
    check_counters();
  endtask

  // Watchdog
  initial begin
    longint limit;
    limit = 150000;
    void'($value$plusargs("cycles=%d", limit));
    #(period_ns * limit);
    error($sformatf("watchdog: the run did not finish in %0d cycles", limit));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'hBF58_476D_1CE4_E5B9;
    if (random_state == 0) random_state = 1;
    pclk_phase_ns = real'(random_word() % 10000) / 1000.0;
    model = new();
    source = new(seed);
    errors = 0;
    cycle = 0;
    started = 1'b0;
    rule_history.push_back(DEFAULT_RULE);
    confirmed_rule = 0;
    offer_percent = 100;
    sender_hold = 1'b0;
    beats_taken = 0;
    first_beat_cycle = 0;
    last_beat_cycle = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_pattern = '1;
    ready_pattern_length = 1;
    ready_phase = 0;
    ready_origin = 0;
    beat_index = 0;
    tiles_out = 0;
    bm_beats = 0;
    first_bm_cycle = 0;
    last_bm_cycle = 0;
    beat_held = 1'b0;
    core_reset_edges = 0;
    waiting_ready = 1'b0;
    release_cycle = 0;
    ready_latency = -1;
    pclk_edges_out_of_reset = 0;
    pt_samples = 0;
    pt_mark = '0;
    pt_mark_pending = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // both resets asserted by a falling edge, then released together
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #0.1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    started = 1'b1;
    #(RESET_MINIMUM_NS + 40.0 + real'(random_range(0, 999)) / 1000.0);
    off_clock_edges();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    watch_status(1'b0, "after power-up");
    $display("NOTE test %s, seed %0d, pclk phase %0.3f ns, ev_ready %0d cycles after the release", test_name, seed,
             pclk_phase_ns, ready_latency);

    case (test_name)
      "workload":  test_workload();
      "directed":  test_directed();
      "random":    test_random();
      "stalls":    test_stalls();
      "rate":      test_rate();
      "rst_core":  test_rst_core();
      "rst_apb":   test_rst_apb();
      "rst_both":  test_rst_both();
      "rule":      test_rule();
      "regs":      test_regs();
      default:     error({"unknown test ", test_name});
    endcase

    $display("NOTE %0d beats taken, %0d tiles closed, %0d bitmap beats, %0d saturating updates", beats_taken,
             model.tiles_closed, bm_beats, model.saturations);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
