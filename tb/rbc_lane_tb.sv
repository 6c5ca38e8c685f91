// Self-checking testbench of one lane against the reference model
module rbc_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rbc_model::*;

  localparam int P = rbc_pkg::PIXELS_PER_CYCLE;
  localparam int SCAN_CYCLES = LANE_ROWS * COLUMNS / P;
  localparam int CREDITS = 8;
  localparam int CLEAR_CYCLES = 128;
  localparam int CREDIT_SLACK = 12;
  localparam int LATENCY_LIMIT = 64;
  localparam int SAT_SETTLE_CYCLES = 32;

  logic           clk;
  logic           rst_n;
  logic           ev_valid;
  logic [15:0]    ev_data;
  logic           ev_credit;
  logic           px_valid;
  logic [P-1:0]   px_data;
  logic           swap_ready;
  logic           swap;
  logic [15:0]    rule;
  logic           sat_event;
  logic [255:0]   pt_in;
  logic [255:0]   pt_out;
  logic           scan_en;
  logic [3:0]     scan_in;
  logic [3:0]     scan_out;

  rbc_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_credit  (ev_credit),
    .px_valid   (px_valid),
    .px_data    (px_data),
    .swap_ready (swap_ready),
    .swap       (swap),
    .rule       (rule),
    .sat_event  (sat_event),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run control
  string test_name;
  int seed;
  real period_ns;
  real drive_delay_ns;
  int errors;
  longint cycle;

  task automatic error(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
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

  // Clock
  initial begin
    int high_ps;
    clk = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 4.0;
    high_ps = int'(period_ns * 1000.0) / 2;
    forever begin
      #(real'(high_ps) / 1000.0);
      clk = 1'b1;
      #(period_ns - real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Event source: lane events in sending order with the idle cycles before each. The generators are class
  // methods so that their loops are compiled once and not into every caller.
  class rbc_event_source;
    bit [15:0] events [$];
    int gaps [$];
    longint unsigned random_state;

    function new(int seed);
      random_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed) * 64'h94D0_49BB_1331_11EB;
      if (random_state == 0) random_state = 1;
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

    function void send(bit [15:0] data, int gap = 0);
      events.push_back(data);
      gaps.push_back(gap);
    endfunction

    function void send_crossing(int layer, int local_row, int column, bit sign, bit end_of_tile = 0,
                                          int gap = 0);
      send(make_lane_event(end_of_tile, 1'b1, sign, layer, local_row, column), gap);
    endfunction

    function void send_marker(int gap = 0);
      send(make_lane_event(1'b1, 1'b0, 1'b0, 0, 0, 0), gap);
    endfunction

    // a pair of opposite crossings on one row and layer, so the row shows a covered span
    function void send_span(int layer, int local_row, int gap = 0);
      int first;
      int last;
      first = random_range(0, COLUMNS - 1);
      last = random_range(0, COLUMNS - 1);
      send_crossing(layer, local_row, first, 1'b0, 1'b0, gap);
      send_crossing(layer, local_row, last, 1'b1, 1'b0, gap);
    endfunction

    function void send_random_tile(int size, int hot_percent, int gap_percent);
      int hot_row;
      int hot_column;
      hot_row = random_range(0, LANE_ROWS - 1);
      hot_column = random_range(0, COLUMNS - 1);
      for (int i = 0; i < size; i++) begin
        int gap;
        bit last;
        gap = chance(gap_percent) ? random_range(1, 6) : 0;
        last = (i == size - 1) && chance(50);
        if (chance(hot_percent))
          send_crossing(random_range(0, 1), hot_row, (hot_column + random_range(0, 1)) & 127, random_word() % 6 == 0,
                        last, gap);
        else
          send_crossing(random_range(0, LAYERS - 1), random_range(0, LANE_ROWS - 1), random_range(0, COLUMNS - 1),
                        chance(50), last, gap);
        if (last) return;
      end
      send_marker(chance(gap_percent) ? random_range(1, 6) : 0);
    endfunction
  endclass

  rbc_event_source source;

  // Traffic policies
  int swap_wait_min;
  int swap_wait_max;
  int spurious_swap_percent;
  bit rule_random;
  bit [15:0] rule_value;
  bit hold_traffic;

  // Scoreboard state
  rbc_lane_model model;
  rbc_tile scan_tiles [$];
  bit [15:0] scan_rules [$];
  longint scan_swaps [$];
  int scan_latency;
  int scan_position;
  bit scan_running;
  int credits;
  int unsigned sat_seen;
  int unsigned px_cycles;
  longint first_px_cycle;
  longint last_px_cycle;
  longint last_swap_cycle;
  bit in_reset;
  bit reset_edge_before;
  longint release_cycle;
  int credit_pulses;
  int credit_offset;
  longint last_credit_cycle;
  bit [255:0] pt_in_before;
  int tiles_scanned;

  // Edge monitor: outputs are checked with the state before the edge, then inputs are applied
  always @(posedge clk) begin
    cycle++;

    if (cycle > 2 && pt_out !== pt_in_before) error($sformatf("pt_out %h, expected %h", pt_out, pt_in_before));
    pt_in_before = pt_in;

    if (reset_edge_before) begin
      if (px_valid !== 1'b0 || swap_ready !== 1'b0 || ev_credit !== 1'b0 || sat_event !== 1'b0)
        error($sformatf("outputs not low after a reset edge: px_valid %b swap_ready %b ev_credit %b sat_event %b",
                        px_valid, swap_ready, ev_credit, sat_event));
    end else if (!in_reset) begin
      check_credit();
      check_saturations();
      check_pixels();
      check_swap_ready();
    end

    if (rst_n !== 1'b1) begin
      model.reset();
      scan_tiles.delete();
      scan_rules.delete();
      scan_swaps.delete();
      scan_running = 1'b0;
      credits = 0;
      sat_seen = 0;
      credit_pulses = 0;
      reset_edge_before = 1'b1;
      in_reset = 1'b1;
    end else begin
      if (in_reset) release_cycle = cycle;
      in_reset = 1'b0;
      reset_edge_before = 1'b0;
      if (ev_valid) void'(model.add_event(ev_data));
      if (swap && swap_ready) take_swap();
    end
  end

  // Credits: none during the clear, then eight in consecutive cycles
  task automatic check_credit();
    if (ev_credit !== 1'b1) begin
      if (ev_credit !== 1'b0) error("ev_credit unknown");
      return;
    end
    credits++;
    if (credits > CREDITS) error("ev_credit returned more credits than events sent");
    if (credit_pulses < CREDITS) begin
      if (credit_pulses == 0) begin
        credit_offset = int'(cycle - release_cycle);
        if (cycle - release_cycle < CLEAR_CYCLES || cycle - release_cycle > CLEAR_CYCLES + CREDIT_SLACK)
          error($sformatf("first ev_credit %0d cycles after the reset release", cycle - release_cycle));
      end else if (cycle != last_credit_cycle + 1) begin
        error("the eight ev_credit pulses after reset are not in consecutive cycles");
      end
      credit_pulses++;
      last_credit_cycle = cycle;
    end
  endtask

  task automatic check_saturations();
    if (sat_event === 1'b1) begin
      sat_seen++;
      if (sat_seen > model.saturations) error("sat_event without a saturating update");
    end else if (sat_event !== 1'b0) begin
      error("sat_event unknown");
    end
  endtask

  // A scan starts a fixed number of cycles after its swap and runs 2048/P consecutive cycles
  task automatic check_pixels();
    bit [15:0] expected;
    if (!scan_running && scan_tiles.size() > 0) begin
      int waited;
      waited = int'(cycle - scan_swaps[0]);
      if (scan_latency < 0) begin
        if (px_valid === 1'b1) begin
          scan_latency = waited;
          $display("NOTE scan latency %0d cycles from swap to the first px_valid", scan_latency);
        end else if (waited > LATENCY_LIMIT) begin
          error($sformatf("no px_valid within %0d cycles of swap", LATENCY_LIMIT));
          void'(scan_tiles.pop_front());
          void'(scan_rules.pop_front());
          void'(scan_swaps.pop_front());
        end
      end
      if (scan_latency >= 0 && waited == scan_latency) begin
        scan_running = 1'b1;
        scan_position = 0;
      end
    end

    if (!scan_running) begin
      if (px_valid !== 1'b0) error("px_valid outside a scan");
      return;
    end

    if (px_valid !== 1'b1) begin
      error($sformatf("px_valid low in scan cycle %0d of tile %0d", scan_position, scan_tiles[0].number));
    end else begin
      expected = scan_tiles[0].pixels(scan_position, P, scan_rules[0]);
      if (px_data !== expected[P-1:0])
        error($sformatf("tile %0d scan cycle %0d: px_data %h, expected %h (rule %h)", scan_tiles[0].number,
                        scan_position, px_data, expected[P-1:0], scan_rules[0]));
      px_cycles++;
      if (first_px_cycle < 0) first_px_cycle = cycle;
      last_px_cycle = cycle;
    end
    scan_position++;
    if (scan_position == SCAN_CYCLES) begin
      scan_running = 1'b0;
      tiles_scanned++;
      void'(scan_tiles.pop_front());
      void'(scan_rules.pop_front());
      void'(scan_swaps.pop_front());
    end
  endtask

  // swap_ready only with a closed tile, not before the running scan has read its last word, low after swap
  task automatic check_swap_ready();
    if (swap_ready === 1'b1) begin
      if (model.tiles.size() == 0) error("swap_ready high with no closed tile");
      if (last_swap_cycle >= 0 && cycle == last_swap_cycle + 1) error("swap_ready not low in the cycle after swap");
      if (last_swap_cycle >= 0 && cycle < last_swap_cycle + SCAN_CYCLES)
        error($sformatf("swap_ready high %0d cycles after swap, before the scan has read its last word",
                        cycle - last_swap_cycle));
    end else if (swap_ready !== 1'b0) begin
      error("swap_ready unknown");
    end
  endtask

  task automatic take_swap();
    if (model.tiles.size() == 0) return;
    scan_tiles.push_back(model.tiles.pop_front());
    scan_rules.push_back(rule);
    scan_swaps.push_back(cycle);
    last_swap_cycle = cycle;
  endtask

  // Driver: values for the next edge are set a quarter period after this one
  int gap_left;
  int swap_wait;
  bit swap_armed;

  initial begin
    ev_valid = 1'b0;
    ev_data = '0;
    swap = 1'b0;
    rule = 16'hFFFE;
    pt_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    gap_left = 0;
    swap_wait = 0;
    swap_armed = 1'b0;
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      drive_cycle();
    end
  end

  task automatic drive_cycle();
    pt_in = {random_word(), random_word(), random_word(), random_word(),
             random_word(), random_word(), random_word(), random_word()};
    scan_in = 4'(random_word());
    rule = rule_random ? 16'(random_word()) : rule_value;

    ev_valid = 1'b0;
    ev_data = 16'(random_word());
    if (!in_reset && !hold_traffic && rst_n && credits > 0 && source.events.size() > 0) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        ev_valid = 1'b1;
        ev_data = source.events.pop_front();
        gap_left = source.gaps.pop_front();
        credits--;
      end
    end

    swap = 1'b0;
    if (swap_ready === 1'b1 && rst_n) begin
      if (!swap_armed) begin
        swap_armed = 1'b1;
        swap_wait = random_range(swap_wait_min, swap_wait_max);
      end
      if (swap_wait == 0) begin
        swap = 1'b1;
        swap_armed = 1'b0;
      end else begin
        swap_wait--;
      end
    end else begin
      swap_armed = 1'b0;
      if (chance(spurious_swap_percent)) swap = 1'b1;
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset for a number of edges; the lane then clears and returns its credits
  task automatic lane_reset(int edges);
    @(posedge clk);
    #(drive_delay_ns);
    hold_traffic = 1'b1;
    rst_n = 1'b0;
    source.events.delete();
    source.gaps.delete();
    repeat (edges) @(posedge clk);
    #(drive_delay_ns);
    rst_n = 1'b1;
    hold_traffic = 1'b0;
  endtask

  task automatic wait_credits();
    int waited;
    waited = 0;
    while (credits < CREDITS || in_reset) begin
      @(posedge clk);
      waited++;
      if (waited > CLEAR_CYCLES + 4 * CREDIT_SLACK + 10) begin
        error("credits not back after reset");
        return;
      end
    end
  endtask

  // Everything sent is applied, swapped and scanned, and the counts agree
  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (source.events.size() > 0 || model.tiles.size() > 0 || scan_tiles.size() > 0 || scan_running ||
           credits < CREDITS) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("not idle after %0d cycles: %0d events unsent, %0d tiles unswapped, %0d scans, %0d credits",
                        limit, source.events.size(), model.tiles.size(), scan_tiles.size(), credits));
        return;
      end
    end
    cycles(SAT_SETTLE_CYCLES);
    if (sat_seen != model.saturations)
      error($sformatf("%0d sat_event pulses, model has %0d saturating updates", sat_seen, model.saturations));
  endtask

  // Tests
  task automatic test_random();
    rule_random = 1'b1;
    spurious_swap_percent = 10;
    for (int round = 0; round < 6; round++) begin
      swap_wait_min = 0;
      swap_wait_max = (round % 3 == 1) ? 200 : 12;
      for (int tile = 0; tile < 8; tile++) begin
        int size;
        case (random_range(0, 3))
          0: size = 0;
          1: size = random_range(1, 24);
          default: size = random_range(60, 300);
        endcase
        source.send_random_tile(size, 25, (round % 2 == 0) ? 30 : 0);
      end
      wait_idle();
    end
  endtask

  // Events to one word or pixel at every spacing that the accumulate pipeline can see
  task automatic test_hazard();
    rule_random = 1'b1;
    swap_wait_min = 0;
    swap_wait_max = 3;
    spurious_swap_percent = 0;
    for (int spacing = 0; spacing <= 4; spacing++) begin
      for (int kind = 0; kind < 6; kind++) begin
        int row;
        int column;
        row = random_range(0, LANE_ROWS - 1);
        column = random_range(0, COLUMNS / 4 - 1) * 4;
        for (int i = 0; i < 24; i++) begin
          int target_row;
          int target_column;
          int layer;
          bit sign;
          target_row = row;
          target_column = column;
          layer = random_range(0, LAYERS - 1);
          sign = (i % 5 == 4);
          case (kind)
            0: layer = 1;
            1: ;
            2: target_column = column + random_range(0, 3);
            3: target_column = column + (i % 4);
            4: target_column = (i % 2 == 0) ? column : (column + 16) & 127;
            default: begin
              target_row = (i % 3 == 0) ? row : (row + 1) % LANE_ROWS;
              target_column = column + (i % 2);
            end
          endcase
          source.send_crossing(layer, target_row, target_column, sign, 1'b0, spacing);
        end
        source.send_crossing(0, row, (column + 64) & 127, 1'b1, 1'b1, spacing);
      end
      wait_idle();
    end
    // a word written last in one tile is first hit again two tiles later, in the same set after its clear
    for (int round = 0; round < 8; round++) begin
      int row;
      int column;
      row = random_range(0, LANE_ROWS - 1);
      column = random_range(0, COLUMNS - 1);
      repeat (random_range(1, 3)) source.send_crossing(round % LAYERS, row, column, 1'b0);
      source.send_crossing(round % LAYERS, row, column, 1'b0, 1'b1);
      if (round % 2 == 0) source.send_marker();
      else source.send_crossing(round % LAYERS, (row + 1) % LANE_ROWS, column, 1'b0, 1'b1);
      source.send_crossing(round % LAYERS, row, column, 1'b1, 1'b0, round % 3);
      source.send_crossing(round % LAYERS, row, (column + 9) & 127, 1'b0, 1'b1);
    end
    wait_idle();
    spurious_swap_percent = 10;
    for (int tile = 0; tile < 6; tile++) source.send_random_tile(200, 90, 20);
    wait_idle();
  endtask

  // Counts pushed past both limits and brought back
  task automatic test_saturate();
    rule_random = 1'b1;
    swap_wait_min = 0;
    swap_wait_max = 8;
    spurious_swap_percent = 5;
    for (int tile = 0; tile < 8; tile++) begin
      int row;
      int column;
      row = random_range(0, LANE_ROWS - 1);
      column = random_range(0, COLUMNS - 20);
      for (int layer = 0; layer < LAYERS; layer++) begin
        int ups;
        int downs;
        ups = random_range(5, 12);
        downs = random_range(1, 20);
        repeat (ups) source.send_crossing(layer, row, column + layer, 1'b0);
        repeat (downs) source.send_crossing(layer, row, column + layer, 1'b1);
        repeat (random_range(0, 16))
          source.send_crossing(layer, row, column + layer, chance(50), 1'b0, random_range(0, 2));
        repeat (random_range(0, 10)) source.send_crossing(layer, row, column + 10 + layer, 1'b1);
      end
      source.send_marker();
    end
    wait_idle();
  endtask

  // swap while swap_ready is low, late swaps, the rule of the swap cycle, empty tiles back to back
  task automatic test_swap();
    rule_random = 1'b1;
    spurious_swap_percent = 60;
    swap_wait_min = 0;
    swap_wait_max = 0;
    for (int tile = 0; tile < 6; tile++) source.send_marker();
    wait_idle();
    for (int tile = 0; tile < 6; tile++) source.send_random_tile(random_range(1, 40), 0, 0);
    wait_idle();
    swap_wait_min = 100;
    swap_wait_max = 300;
    for (int tile = 0; tile < 4; tile++) source.send_random_tile(random_range(100, 200), 10, 0);
    wait_idle();
    swap_wait_min = 0;
    swap_wait_max = 5;
    for (int tile = 0; tile < 6; tile++) begin
      for (int k = 0; k < LANE_ROWS; k++) source.send_span(random_range(0, LAYERS - 1), k);
      source.send_marker();
      source.send_marker();
    end
    wait_idle();
  endtask

  // Lane resets at random points of accumulate, scan, clear and credit return
  task automatic test_reset();
    rule_random = 1'b1;
    spurious_swap_percent = 10;
    swap_wait_min = 0;
    swap_wait_max = 20;
    for (int round = 0; round < 8; round++) begin
      for (int tile = 0; tile < 3; tile++) source.send_random_tile(random_range(20, 250), 20, 10);
      case (round % 4)
        0: cycles(random_range(1, 100));
        1: cycles(random_range(250, 700));
        2: cycles(random_range(700, 1200));
        default: cycles(random_range(1, 600));
      endcase
      lane_reset(random_range(1, 4));
      if (round % 4 == 2) begin
        cycles(random_range(1, CLEAR_CYCLES + 8));
        lane_reset(1);
      end
      wait_credits();
      for (int tile = 0; tile < 3; tile++) source.send_random_tile(random_range(20, 200), 20, 10);
      wait_idle();
    end
  endtask

  // Tiles of 128 crossings spread over the rows, sent back to back
  task automatic test_workload();
    int tiles;
    tiles = 16;
    rule_random = 1'b0;
    rule_value = 16'hFFFE;
    spurious_swap_percent = 0;
    swap_wait_min = 0;
    swap_wait_max = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      for (int round = 0; round < 4; round++)
        for (int k = 0; k < LANE_ROWS; k++) begin
          int layer;
          int first;
          int last;
          layer = random_range(0, LAYERS - 1);
          first = random_range(0, COLUMNS - 1);
          last = random_range(0, COLUMNS - 1);
          source.send_crossing(layer, k, first, 1'b0);
          source.send_crossing(layer, k, last, 1'b1, round == 3 && k == LANE_ROWS - 1);
        end
    end
    wait_idle();
    if (tiles_scanned != tiles) error($sformatf("%0d tiles scanned, expected %0d", tiles_scanned, tiles));
    $display("FIGURE pixels_per_cycle %0.3f", real'(px_cycles * P) / real'(last_px_cycle - first_px_cycle + 1));
  endtask

  // Watchdog
  initial begin
    longint limit;
    limit = 400000;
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
    model = new();
    source = new(seed);
    errors = 0;
    cycle = 0;
    scan_latency = -1;
    scan_running = 1'b0;
    credits = 0;
    sat_seen = 0;
    px_cycles = 0;
    first_px_cycle = -1;
    last_px_cycle = -1;
    last_swap_cycle = -1;
    in_reset = 1'b1;
    reset_edge_before = 1'b0;
    release_cycle = 0;
    credit_pulses = 0;
    credit_offset = -1;
    last_credit_cycle = 0;
    tiles_scanned = 0;
    hold_traffic = 1'b1;
    rule_random = 1'b0;
    rule_value = 16'hFFFE;
    swap_wait_min = 0;
    swap_wait_max = 0;
    spurious_swap_percent = 0;
    rst_n = 1'b0;
    cycles(4);
    #(drive_delay_ns);
    rst_n = 1'b1;
    hold_traffic = 1'b0;
    wait_credits();

    case (test_name)
      "random":   test_random();
      "hazard":   test_hazard();
      "saturate": test_saturate();
      "swap":     test_swap();
      "reset":    test_reset();
      "workload": test_workload();
      default:    error({"unknown test ", test_name});
    endcase

    $display("NOTE test %s: %0d tiles scanned, %0d saturating updates, first credit %0d cycles after the last release",
             test_name, tiles_scanned, model.saturations, credit_offset);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
