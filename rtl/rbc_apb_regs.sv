// APB3 registers, the core counters, and the two handshakes between the APB and core domains.
// RULE and CTRL.CLEAR reach the core from a holding register that is loaded only while the configuration
// handshake is idle and is left alone while a transfer is in flight, so the core always captures one whole
// value. The counters come back as one snapshot, taken again as soon as the previous one is acknowledged.
// Each side of each handshake is reset by both resets, the other domain's through a two-flop synchronizer.
module rbc_apb_regs (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        tile_sent,
  input  logic [2:0]  event_count,
  input  logic [3:0]  sat_event,
  output logic [15:0] core_rule,
  output logic        config_valid,
  input  logic        apb_pclk,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr
);

  localparam logic [31:0] BLOCK_ID = 32'h5242_4301;
  localparam logic [15:0] DEFAULT_RULE = 16'hFFFE;

  // resets seen from the other domain
  logic core_reset_pclk_n;
  logic apb_reset_clk_n;
  logic apb_side_reset;
  logic core_side_reset;

  rbc_sync u_core_reset_sync (
    .clk      (apb_pclk),
    .async_in (core_reset_n),
    .sync_out (core_reset_pclk_n)
  );

  rbc_sync u_apb_reset_sync (
    .clk      (clk),
    .async_in (apb_reset_n),
    .sync_out (apb_reset_clk_n)
  );

  assign apb_side_reset = !apb_reset_n | !core_reset_pclk_n;
  assign core_side_reset = !core_reset_n | !apb_reset_clk_n;

  // register access
  logic       mapped;
  logic       write;
  logic       rule_write;
  logic       clear_write;
  logic [15:0] rule;

  assign mapped = (apb_paddr[11:5] == 7'd0) & (apb_paddr[4:2] != 3'd7);
  assign write = apb_psel & apb_penable & apb_pwrite & mapped;
  assign rule_write = write & (apb_paddr[4:2] == 3'd2);
  assign clear_write = write & (apb_paddr[4:2] == 3'd1) & apb_pwdata[0];

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      rule <= DEFAULT_RULE;
    end else if (rule_write) begin
      rule <= apb_pwdata[15:0];
    end
  end

  // configuration handshake, APB side
  // Either reset marks the rule for sending: after a core reset the core must fetch it, and after an APB
  // reset the default must replace whatever the core holds.
  logic        config_request;
  logic        config_ack;
  logic        config_ack_pclk;
  logic        config_load;
  logic        config_done;
  logic [15:0] hold_rule;
  logic        hold_clear;
  logic        rule_dirty;
  logic        rule_flight;
  logic        clear_dirty;
  logic        clear_flight;
  logic        rule_pending;
  logic        clear_pending;

  rbc_sync u_config_ack_sync (
    .clk      (apb_pclk),
    .async_in (config_ack),
    .sync_out (config_ack_pclk)
  );

  assign config_load = !apb_side_reset & !config_request & !config_ack_pclk & (rule_dirty | clear_dirty);
  assign config_done = config_request & config_ack_pclk;

  always_ff @(posedge apb_pclk) begin
    if (apb_side_reset) begin
      config_request <= 1'b0;
    end else if (config_load) begin
      config_request <= 1'b1;
    end else if (config_ack_pclk) begin
      config_request <= 1'b0;
    end
  end

  // The holding register has no reset, so a reset in mid-transfer leaves the value that the core may still
  // capture unchanged.
  always_ff @(posedge apb_pclk) begin
    if (config_load) begin
      hold_rule <= rule;
      hold_clear <= clear_dirty;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_side_reset) begin
      rule_dirty <= 1'b1;
    end else if (rule_write) begin
      rule_dirty <= 1'b1;
    end else if (config_load) begin
      rule_dirty <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_side_reset) begin
      rule_flight <= 1'b0;
    end else if (config_load) begin
      rule_flight <= 1'b1;
    end else if (config_done) begin
      rule_flight <= 1'b0;
    end
  end

  // A clear cut short by a core reset is complete, because that reset clears the counters too.
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      clear_dirty <= 1'b0;
    end else if (clear_write) begin
      clear_dirty <= 1'b1;
    end else if (config_load) begin
      clear_dirty <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_side_reset) begin
      clear_flight <= 1'b0;
    end else if (config_load) begin
      clear_flight <= clear_dirty;
    end else if (config_done) begin
      clear_flight <= 1'b0;
    end
  end

  assign rule_pending = rule_dirty | rule_flight;
  assign clear_pending = clear_dirty | clear_flight;

  // configuration handshake, core side
  logic config_request_clk;
  logic config_capture;
  logic counter_clear;

  rbc_sync u_config_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (config_request_clk)
  );

  assign config_capture = config_request_clk & !config_ack & !core_side_reset;

  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_request_clk;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_rule <= DEFAULT_RULE;
    end else if (config_capture) begin
      core_rule <= hold_rule;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      config_valid <= 1'b0;
    end else if (config_capture) begin
      config_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= config_capture & hold_clear;
    end
  end

  // core counters
  // Each counter adds in two halves with the carry between them registered, which keeps the add short.
  // No snapshot is taken while a carry is in flight, because the upper half is then one behind.
  logic [2:0]       sat_count;
  logic [2:0][2:0]  increment;
  logic [2:0][31:0] count;
  logic [2:0]       carry;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      sat_count <= '0;
    end else begin
      sat_count <= 3'(sat_event[0]) + 3'(sat_event[1]) + 3'(sat_event[2]) + 3'(sat_event[3]);
    end
  end

  assign increment[0] = {2'b00, tile_sent};
  assign increment[1] = event_count;
  assign increment[2] = sat_count;

  for (genvar k = 0; k < 3; k++) begin : g_counter
    logic [16:0] low_sum;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_carry;

    assign low_sum = {1'b0, low} + 17'(increment[k]);

    always_ff @(posedge clk) begin
      if (!core_reset_n || counter_clear) begin
        low <= '0;
        low_carry <= 1'b0;
        high <= '0;
      end else begin
        low <= low_sum[15:0];
        low_carry <= low_sum[16];
        high <= high + 16'(low_carry);
      end
    end

    assign count[k] = {high, low};
    assign carry[k] = low_carry;
  end

  // snapshot handshake, core side
  logic        snapshot_request;
  logic        snapshot_ack;
  logic        snapshot_ack_clk;
  logic        snapshot_load;
  logic        snapshot_clk;
  logic [95:0] snapshot;

  rbc_sync u_snapshot_ack_sync (
    .clk      (clk),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_clk)
  );

  assign snapshot_load = !core_side_reset & !snapshot_request & !snapshot_ack_clk & (carry == 3'b000);

  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_ack_clk) begin
      snapshot_request <= 1'b0;
    end
  end

  rbc_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count;
  end

  // snapshot handshake, APB side
  logic        snapshot_request_pclk;
  logic        snapshot_capture;
  logic        copy_clk;
  logic [95:0] copy;

  rbc_sync u_snapshot_request_sync (
    .clk      (apb_pclk),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_pclk)
  );

  assign snapshot_capture = snapshot_request_pclk & !snapshot_ack & !apb_side_reset;

  always_ff @(posedge apb_pclk) begin
    if (apb_side_reset) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_pclk;
    end
  end

  rbc_clock_gate u_copy_gate (
    .clk       (apb_pclk),
    .enable    (snapshot_capture | !apb_reset_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!apb_reset_n) begin
      copy <= '0;
    end else begin
      copy <= snapshot;
    end
  end

  // status
  logic core_ready_pclk;

  rbc_sync u_core_ready_sync (
    .clk      (apb_pclk),
    .async_in (core_ready),
    .sync_out (core_ready_pclk)
  );

  // read data
  // The APB input and output budgets together fill the pclk period, so no path may run from an APB input
  // to an APB output, and read data and the error flag are registered.
  logic [31:0] read_value;

  always_comb begin
    case (apb_paddr[4:2])
      3'd0: read_value = BLOCK_ID;
      3'd1: read_value = {31'd0, clear_pending};
      3'd2: read_value = {16'd0, rule};
      3'd3: read_value = {29'd0, clear_pending, rule_pending, core_ready_pclk};
      3'd4: read_value = copy[31:0];
      3'd5: read_value = copy[63:32];
      3'd6: read_value = copy[95:64];
      default: read_value = 32'd0;
    endcase
  end

  // They load in every cycle of an access, also while the reset synchronizer still holds the domain, so an
  // access that begins in the first cycle after apb_presetn rises completes with the right data.
  always_ff @(posedge apb_pclk) begin
    if (apb_psel) begin
      apb_prdata <= mapped ? read_value : 32'd0;
      apb_pslverr <= !mapped;
    end else if (!apb_reset_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end
  end

endmodule
