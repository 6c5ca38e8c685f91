// Testbench of STATUS.RULE_PENDING and CLEAR_PENDING around CTRL.CLEAR and RULE writes, at the top's ports
`timescale 1ns/1ps
module status_pending_tb;

  localparam real CLK_LOW_NS = 0.472;
  localparam real CLK_HIGH_NS = 0.471;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real DRIVE_NS = 1.0;
  localparam int RESET_CYCLES = 8;
  localparam int RULE_SET_CYCLES = 5;
  localparam int RULE_CLEAR_CYCLES = 6;
  localparam int CORE_RESET_SEEN_CYCLES = 3;
  localparam int PENDING_LIMIT = 16;
  localparam int WAIT_LIMIT = 20;
  localparam int MAX_GAP = 20;

  // The interface gives no bound for CORE_READY to rise after a core reset, so observe() stops at a bench
  // time-out well above the 128-cycle memory clear and the 400-cycle ev_ready bound. The pending bits are
  // held to PENDING_LIMIT on every read.
  localparam int SETTLE_LIMIT = 400;

  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] RULE = 12'h008;
  localparam bit [11:0] STATUS = 12'h00C;

  logic           clk;
  logic           rst_n;
  logic           ev_ready;
  logic           bm_valid;
  logic [63:0]    bm_data;
  logic           bm_last;
  logic [255:0]   pt_out;
  logic           apb_pclk;
  logic           apb_presetn;
  logic           apb_psel = 1'b0;
  logic           apb_penable = 1'b0;
  logic           apb_pwrite = 1'b0;
  logic [11:0]    apb_paddr = '0;
  logic [31:0]    apb_pwdata = '0;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic [18:0]    scan_out;

  rbc_top u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_valid    (1'b0),
    .ev_ready    (ev_ready),
    .ev_data     (128'b0),
    .bm_valid    (bm_valid),
    .bm_ready    (1'b1),
    .bm_data     (bm_data),
    .bm_last     (bm_last),
    .pt_in       (256'b0),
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
    .scan_en     (1'b0),
    .scan_in     (19'b0),
    .scan_out    (scan_out)
  );

  // Seed and random source
  int unsigned seed = 1;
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

  // Clocks: the seed sets the phase of apb_pclk against clk
  real pclk_phase_ns;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    pclk_phase_ns = real'((seed * 7919 + 1231) % 10000) / 1000.0;
    apb_pclk = 1'b0;
    #(pclk_phase_ns);
    forever begin
      #(PCLK_PERIOD_NS / 2.0) apb_pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0) apb_pclk = 1'b0;
    end
  end

  // Errors
  int errors = 0;
  int reads = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // apb_pready: low at once when apb_presetn falls, high whenever the APB domain is out of reset
  bit pready_seen_high = 0;

  always @(negedge apb_presetn) begin
    pready_seen_high = 0;
    #0.001;
    if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b 1 ps after apb_presetn fell", apb_pready));
  end

  // Rises at the second pclk edge after the release. Sampled 1 ps after each edge, once the synchronizer
  // has updated.
  always @(posedge apb_presetn) begin
    #0.001;
    if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b 1 ps after apb_presetn rose", apb_pready));
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      @(posedge apb_pclk);
      #0.001;
      if (apb_presetn === 1'b1 && apb_pready !== 1'(edge_number == 2))
        fail($sformatf("apb_pready %b after pclk edge %0d from the apb_presetn release, must rise at edge 2",
                       apb_pready, edge_number));
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_presetn !== 1'b1) begin
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b while apb_presetn is low", apb_pready));
    end else if (apb_pready === 1'b1) begin
      pready_seen_high = 1;
    end else if (pready_seen_high) begin
      fail($sformatf("apb_pready %b with the APB domain out of reset", apb_pready));
    end
  end

  // APB master. Every task starts just after a rising edge of apb_pclk and ends on one, unless a reset
  // change has left it in the middle of a cycle.
  int edge_count = 0;
  bit mid_cycle = 0;
  bit sampled_ready;
  logic [31:0] sampled_data;
  logic sampled_error;

  task automatic tick();
    @(posedge apb_pclk);
    edge_count++;
    sampled_ready = apb_pready === 1'b1;
    sampled_data = apb_prdata;
    sampled_error = apb_pslverr;
  endtask

  task automatic drive_point();
    if (mid_cycle) mid_cycle = 0;
    else #(DRIVE_NS);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      drive_point();
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      tick();
    end
  endtask

  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, input string label);
    int waits = 0;
    drive_point();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    tick();
    drive_point();
    apb_penable = 1'b1;
    tick();
    while (!sampled_ready && waits < WAIT_LIMIT) begin
      waits++;
      tick();
    end
    if (!sampled_ready) fail($sformatf("%s: no apb_pready within %0d cycles for an access to %03h",
                                       label, WAIT_LIMIT, address));
    if (sampled_error !== 1'b0)
      fail($sformatf("%s: apb_pslverr %b on a %s of %03h", label, sampled_error, write ? "write" : "read",
                     address));
    if (!write && $isunknown(sampled_data))
      fail($sformatf("%s: read of %03h returned unknown bits %h", label, address, sampled_data));
    read_data = sampled_data;
  endtask

  // What the interface allows STATUS to show
  int last_write_edge = 0;
  int pending_start_edge = 0;
  bit rule_write_seen = 0;
  int rule_write_edge = 0;
  bit clean_rule_valid = 0;
  int clean_rule_edge = 0;
  bit quiet_since_zero_read = 0;
  bit rule_rise_allowed = 1;
  bit clear_rise_allowed = 0;
  bit core_ready_seen = 0;
  bit core_reset_fell = 0;
  int core_reset_fall_edge = 0;
  bit [15:0] rule_value = 16'hFFFE;
  string trace;

  function automatic int since_write();
    return edge_count - last_write_edge;
  endfunction

  // Both pending bits read 0 from the 16th pclk edge after the last RULE or CTRL write or reset release.
  // A release falls between edges and is counted from the edge before it. No bound holds during a reset.
  function automatic void check_pending_limit(string where, string name);
    int since_start = edge_count - pending_start_edge;
    if (rst_n === 1'b1 && apb_presetn === 1'b1 && since_start >= PENDING_LIMIT)
      fail($sformatf("%s: %s still set %0d cycles after the last RULE or CTRL write or reset release",
                     where, name, since_start));
  endfunction

  function automatic void check_clear_pending(string label, string name, bit [31:0] value, bit clear_pending);
    if (clear_pending) begin
      if (!clear_rise_allowed)
        fail($sformatf("%s: %s 0x%08h at +%0d (pclk cycle %0d): CLEAR_PENDING set with no CLEAR write since it read 0",
                       label, name, value, since_write(), edge_count));
      check_pending_limit($sformatf("%s: %s 0x%08h at +%0d (pclk cycle %0d)", label, name, value, since_write(),
                                    edge_count), "CLEAR_PENDING");
    end else begin
      clear_rise_allowed = 0;
    end
  endfunction

  function automatic void check_status(string label, bit [31:0] value);
    bit core_ready = value[0];
    bit rule_pending = value[1];
    bit clear_pending = value[2];
    bit core_reset_unseen;
    string where = $sformatf("%s: STATUS 0x%08h at +%0d (pclk cycle %0d)", label, value, since_write(), edge_count);
    reads++;
    trace = {trace, $sformatf(" +%0d:%0h", since_write(), value)};

    // A core reset must show in a read whose setup phase starts on the third pclk edge after rst_n fell
    // or later. An earlier read may still return the state from before the reset.
    core_reset_unseen = core_reset_fell && edge_count - 2 - core_reset_fall_edge < CORE_RESET_SEEN_CYCLES;

    if (value[31:3] != 0) fail({where, ": bits 31:3 must read 0"});

    // RULE_PENDING
    if (rule_pending) begin
      if (!rule_rise_allowed)
        fail({where, ": RULE_PENDING set with no RULE write or reset since it read 0"});
      if (clean_rule_valid && edge_count - clean_rule_edge >= RULE_CLEAR_CYCLES)
        fail($sformatf("%s: RULE_PENDING still set %0d cycles after a RULE write", where,
                       edge_count - clean_rule_edge));
      check_pending_limit(where, "RULE_PENDING");
    end else begin
      if (rule_write_seen && edge_count - rule_write_edge <= RULE_SET_CYCLES)
        fail($sformatf("%s: RULE_PENDING clear %0d cycles after a RULE write", where, edge_count - rule_write_edge));
      if (rst_n !== 1'b1 && !core_reset_unseen)
        fail($sformatf("%s: RULE_PENDING clear %0d cycles after rst_n fell", where,
                       edge_count - core_reset_fall_edge));
      if (rst_n === 1'b1 && !core_reset_unseen) rule_rise_allowed = 0;
    end

    // CLEAR_PENDING, CORE_READY
    check_clear_pending(label, "STATUS", value, clear_pending);
    if (core_ready && rst_n === 1'b1 && !core_reset_unseen) core_ready_seen = 1;
    else if (!core_ready && core_ready_seen && rst_n === 1'b1)
      fail({where, ": CORE_READY fell with rst_n high"});
    if (core_ready && rst_n !== 1'b1 && !core_reset_unseen)
      fail($sformatf("%s: CORE_READY set %0d cycles after rst_n fell", where, edge_count - core_reset_fall_edge));

    if (!rule_pending && !clear_pending) quiet_since_zero_read = 1;
  endfunction

  // Accesses with their effect on the allowed values
  task automatic read_status(string label, output bit [31:0] value);
    access(0, STATUS, 0, value, label);
    check_status(label, value);
  endtask

  task automatic read_ctrl(string label);
    bit [31:0] value;
    access(0, CTRL, 0, value, label);
    reads++;
    trace = {trace, $sformatf(" +%0d:c%0h", since_write(), value)};
    if (value[31:1] != 0)
      fail($sformatf("%s: CTRL 0x%08h at +%0d (pclk cycle %0d): bits 31:1 must read 0", label, value,
                     since_write(), edge_count));
    check_clear_pending(label, "CTRL", value, value[0]);
  endtask

  task automatic read_rule(string label);
    bit [31:0] value;
    access(0, RULE, 0, value, label);
    reads++;
    if (value !== {16'h0, rule_value})
      fail($sformatf("%s: RULE reads 0x%08h, expected 0x%08h", label, value, {16'h0, rule_value}));
  endtask

  task automatic write_ctrl(string label, bit [31:0] data);
    bit [31:0] unused;
    access(1, CTRL, data, unused, label);
    last_write_edge = edge_count;
    pending_start_edge = edge_count;
    if (data[0]) clear_rise_allowed = 1;
    clean_rule_valid = 0;
    quiet_since_zero_read = 0;
    trace = {trace, $sformatf(" CTRL=%0h", data)};
  endtask

  task automatic write_rule(string label, bit [15:0] data);
    bit [31:0] unused;
    access(1, RULE, {16'h0, data}, unused, label);
    last_write_edge = edge_count;
    pending_start_edge = edge_count;
    rule_write_seen = 1;
    rule_write_edge = edge_count;
    rule_rise_allowed = 1;
    clean_rule_valid = quiet_since_zero_read;
    clean_rule_edge = edge_count;
    quiet_since_zero_read = 0;
    rule_value = data;
    trace = {trace, $sformatf(" RULE=%0h", data)};
  endtask

  // Resets change between clock edges: 1 to 7 ns after a pclk edge and 0.3 ns after a clk edge
  task automatic off_edges();
    drive_point();
    #(real'(random_below(6000)) / 1000.0);
    @(posedge clk);
    #0.3;
    mid_cycle = 1;
  endtask

  function automatic void lower_resets(bit core, bit apb);
    if (core) begin
      rst_n = 1'b0;
      core_reset_fell = 1;
      core_reset_fall_edge = edge_count;
      rule_rise_allowed = 1;
      core_ready_seen = 0;
    end
    if (apb) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_presetn = 1'b0;
      rule_rise_allowed = 1;
      clear_rise_allowed = 0;
      core_ready_seen = 0;
      rule_write_seen = 0;
      rule_value = 16'hFFFE;
    end
    clean_rule_valid = 0;
    quiet_since_zero_read = 0;
  endfunction

  task automatic reset_fall(bit core, bit apb);
    off_edges();
    lower_resets(core, apb);
  endtask

  task automatic reset_rise(bit core, bit apb);
    off_edges();
    if (core) rst_n = 1'b1;
    if (apb) apb_presetn = 1'b1;
    pending_start_edge = edge_count;
    clean_rule_valid = 0;
    quiet_since_zero_read = 0;
  endtask

  // Read STATUS until it shows 0x1, then twice more. Gap: -1 gives 0 to 3 idle cycles at random.
  task automatic observe(string label, int first_idle, int gap, bit with_ctrl = 0);
    bit [31:0] value;
    int start = edge_count;
    int after_settle = -1;
    bit first = 1;
    idle(first_idle);
    while (after_settle < 2 && edge_count - start < SETTLE_LIMIT) begin
      if (with_ctrl && !first && random_below(2) == 0) read_ctrl(label);
      else begin
        read_status(label, value);
        if (value[2:0] == 3'b001 && after_settle < 0) after_settle = 0;
        else if (after_settle >= 0) after_settle++;
      end
      first = 0;
      idle(gap < 0 ? random_below(4) : gap);
    end
    if (after_settle < 0)
      fail($sformatf("%s: STATUS not 0x1 within %0d pclk cycles, last read 0x%08h", label, SETTLE_LIMIT, value));
  endtask

  task automatic settle(string label);
    trace = "";
    observe({label, " (settle)"}, 0, -1);
  endtask

  task automatic report(string label);
    if (trace.len() > 400) trace = {trace.substr(0, 399), " ..."};
    $display("NOTE %s:%s", label, trace);
    trace = "";
  endtask

  // a) CLEAR alone into an idle handshake
  task automatic scenario_clear();
    string names[6] = '{"a/back-to-back", "a/one-idle-first", "a/one-idle-between", "a/two-idle-between",
                        "a/random-idle", "a/with-ctrl-reads"};
    int first_idle[6] = '{0, 1, 0, 0, 0, 0};
    int gap[6] = '{0, 0, 1, 2, -1, -1};
    for (int variant = 0; variant < 6; variant++) begin
      for (int round = 0; round < 2; round++) begin
        settle(names[variant]);
        write_ctrl(names[variant], 32'h1);
        observe(names[variant], first_idle[variant] + (variant == 4 ? round : 0), gap[variant], variant == 5);
        report(names[variant]);
      end
    end
  endtask

  // b) CTRL writes with bit 0 at 0
  task automatic scenario_ctrl_zero();
    bit [31:0] values[4];
    values[0] = 32'h0;
    values[1] = 32'hFFFF_FFFE;
    values[2] = random_word() & ~32'h1;
    values[3] = random_word() & ~32'h1;
    foreach (values[i]) begin
      settle("b/ctrl-zero");
      write_ctrl("b/ctrl-zero", values[i]);
      observe("b/ctrl-zero", i % 2, i < 2 ? 0 : -1, 1);
      report("b/ctrl-zero");
    end
  endtask

  // c) RULE write alone
  task automatic scenario_rule();
    string names[4] = '{"c/back-to-back", "c/one-idle-first", "c/one-idle-between", "c/random-idle"};
    int first_idle[4] = '{0, 1, 0, 0};
    int gap[4] = '{0, 0, 1, -1};
    for (int variant = 0; variant < 4; variant++) begin
      settle(names[variant]);
      write_rule(names[variant], 16'(random_word()));
      observe(names[variant], first_idle[variant], gap[variant], variant == 3);
      read_rule(names[variant]);
      report(names[variant]);
    end
  endtask

  // d) RULE and CLEAR close together, both orders. The cycles between the two writes are filled with
  // STATUS reads, so that a RULE transfer that has completed is seen as such before the CLEAR.
  task automatic scenario_rule_and_clear();
    bit [31:0] value;
    string label;
    for (int order = 0; order < 2; order++) begin
      for (int gap = 0; gap <= MAX_GAP; gap++) begin
        int spare;
        label = $sformatf("d/%s gap %0d", order == 0 ? "rule-then-clear" : "clear-then-rule", gap);
        settle(label);
        if (order == 0) write_rule(label, 16'(random_word()));
        else write_ctrl(label, 32'h1);
        spare = gap % 2;
        for (int filler = 0; filler < gap / 2; filler++) begin
          if (spare > 0 && random_below(2) == 0) begin
            idle(1);
            spare--;
          end
          read_status(label, value);
        end
        idle(spare);
        if (order == 0) write_ctrl(label, 32'h1);
        else write_rule(label, 16'(random_word()));
        observe(label, random_below(2), -1, 1);
        read_rule(label);
        report(label);
      end
    end
  endtask

  // e) CLEAR in the first pclk cycles after a reset is released. A core reset alone falls while STATUS is
  // read back to back, 1 to 6 edges into the reads. An odd number of edges for an even delay and an even
  // one for an odd delay give every seed reads that complete on the fifth and on the sixth edge after the
  // fall. The reset may also meet a CLEAR written just before it, or be released just after one.
  task automatic scenario_reset(bit core, bit apb, int delay);
    bit [31:0] value;
    string label = $sformatf("e/after-%s-reset delay %0d", core && apb ? "both" : core ? "core" : "apb", delay);
    settle(label);
    if (apb) begin
      reset_fall(core, apb);
      idle(RESET_CYCLES);
    end else begin
      int lead_edges = 1 + delay % 2 + 2 * random_below(3);
      real fall_delay = 1.0 + real'(random_below(6000)) / 1000.0;
      int clear_point = random_below(3);
      bit fallen = 0;
      if (clear_point == 1) write_ctrl({label, " clear before"}, 32'h1);
      fork
        while (!fallen || edge_count - core_reset_fall_edge < RESET_CYCLES) read_status(label, value);
        begin
          repeat (lead_edges) @(posedge apb_pclk);
          #(fall_delay);
          @(posedge clk);
          #0.3;
          lower_resets(1, 0);
          fallen = 1;
        end
      join
      if (clear_point == 2) write_ctrl({label, " clear during"}, 32'h1);
    end
    reset_rise(core, apb);
    idle(delay);
    write_ctrl(label, 32'h1);
    observe(label, 0, -1, 1);
    report(label);

    // and once more after STATUS has settled
    write_ctrl({label, " settled"}, 32'h1);
    observe({label, " settled"}, 0, 0);
    report({label, " settled"});
  endtask

  initial begin : watchdog
    #2ms;
    fail("bench time-out at 2 ms");
    $display("FIGURE reads %0d", reads);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 * (longint'(seed) + 1);

    // Both resets from the start, falling from X so that the reset synchronizers see an edge
    #0.001;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    tick();
    $display("NOTE seed %0d, apb_pclk phase %0.3f ns", seed, pclk_phase_ns);
    idle(RESET_CYCLES);
    reset_rise(1, 1);
    settle("start");
    report("start");

    scenario_clear();
    scenario_ctrl_zero();
    scenario_rule();
    scenario_rule_and_clear();
    for (int delay = 0; delay < 3; delay++) begin
      scenario_reset(0, 1, delay);
      scenario_reset(1, 0, delay);
      scenario_reset(1, 1, delay);
    end
    scenario_reset(0, 1, random_below(6));
    scenario_reset(1, 0, random_below(6));

    $display("FIGURE reads %0d", reads);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
