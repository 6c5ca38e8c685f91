// Hardened lane with its event queue, accumulate and scan pipelines and two sets of four banks
module rbc_lane (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 ev_valid,
  input  logic [15:0]                          ev_data,
  output logic                                 ev_credit,
  output logic                                 px_valid,
  output logic [rbc_pkg::PIXELS_PER_CYCLE-1:0] px_data,
  output logic                                 swap_ready,
  input  logic                                 swap,
  input  logic [15:0]                          rule,
  output logic                                 sat_event,
  input  logic [rbc_pkg::BUS_BITS-1:0]         pt_in,
  output logic [rbc_pkg::BUS_BITS-1:0]         pt_out,
  input  logic                                 scan_en,
  input  logic [3:0]                           scan_in,
  output logic [3:0]                           scan_out
);

  // control
  logic       init_clear;
  logic [6:0] init_address;
  logic       init_credit;
  logic       pop_enable;
  logic       pop_end;
  logic       swap_accept;
  logic       accum_set;
  logic       scan_reads_pending;

  // accumulate pipeline
  logic            issue_valid;
  logic [1:0]      issue_bank;
  logic [6:0]      issue_address;
  logic [3:0]      issue_nibble;
  logic            issue_sign;
  logic [3:0]      accum_read_banks;
  logic [3:0]      accum_select_a;
  logic [3:0]      accum_select_b;
  logic [3:0][63:0] accum_read_data;
  logic [3:0]      accum_write_banks;
  logic            accum_write_set;
  logic [6:0]      accum_write_address;
  logic [3:0]      accum_write_value;
  logic [15:0]     accum_write_nibbles;

  // scan pipeline
  logic [3:0]      scan_read_banks;
  logic [6:0]      scan_read_address;
  logic [3:0]      scan_select_a;
  logic [3:0]      scan_select_b;
  logic            scan_clear_set;
  logic [3:0][63:0] scan_read_data;
  logic [3:0]      scan_clear_banks;
  logic [6:0]      scan_clear_address;

  // chains are stitched after placement
  assign scan_out = 4'd0;

  rbc_lane_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .swap               (swap),
    .pop_end            (pop_end),
    .scan_reads_pending (scan_reads_pending),
    .init_clear         (init_clear),
    .init_address       (init_address),
    .init_credit        (init_credit),
    .pop_enable         (pop_enable),
    .swap_accept        (swap_accept),
    .accum_set          (accum_set),
    .swap_ready         (swap_ready)
  );

  rbc_lane_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .ev_credit     (ev_credit),
    .pop_enable    (pop_enable),
    .init_credit   (init_credit),
    .pop_end       (pop_end),
    .issue_valid   (issue_valid),
    .issue_bank    (issue_bank),
    .issue_address (issue_address),
    .issue_nibble  (issue_nibble),
    .issue_sign    (issue_sign)
  );

  rbc_accum u_accum (
    .clk           (clk),
    .rst_n         (rst_n),
    .accum_set     (accum_set),
    .issue_valid   (issue_valid),
    .issue_bank    (issue_bank),
    .issue_address (issue_address),
    .issue_nibble  (issue_nibble),
    .issue_sign    (issue_sign),
    .read_banks    (accum_read_banks),
    .data_select_a (accum_select_a),
    .data_select_b (accum_select_b),
    .read_data     (accum_read_data),
    .write_banks   (accum_write_banks),
    .write_set     (accum_write_set),
    .write_address (accum_write_address),
    .write_value   (accum_write_value),
    .write_nibbles (accum_write_nibbles),
    .sat_event     (sat_event)
  );

  rbc_scan u_scan (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (swap_accept),
    .accum_set     (accum_set),
    .rule          (rule),
    .reads_pending (scan_reads_pending),
    .read_banks    (scan_read_banks),
    .read_address  (scan_read_address),
    .data_select_a (scan_select_a),
    .data_select_b (scan_select_b),
    .clear_set     (scan_clear_set),
    .read_data     (scan_read_data),
    .clear_banks   (scan_clear_banks),
    .clear_address (scan_clear_address),
    .px_valid      (px_valid),
    .px_data       (px_data)
  );

  // bank pairs, each with its set A and set B macro
  rbc_bank_port u_bank0 (
    .clk                 (clk),
    .accum_set           (accum_set),
    .accum_read          (accum_read_banks[0]),
    .accum_read_address  (issue_address),
    .accum_select_a      (accum_select_a[0]),
    .accum_select_b      (accum_select_b[0]),
    .accum_read_data     (accum_read_data[0]),
    .accum_write         (accum_write_banks[0]),
    .accum_write_set     (accum_write_set),
    .accum_write_address (accum_write_address),
    .accum_write_value   (accum_write_value),
    .accum_write_nibbles (accum_write_nibbles),
    .scan_read           (scan_read_banks[0]),
    .scan_read_address   (scan_read_address),
    .scan_select_a       (scan_select_a[0]),
    .scan_select_b       (scan_select_b[0]),
    .scan_read_data      (scan_read_data[0]),
    .scan_clear          (scan_clear_banks[0]),
    .scan_clear_set      (scan_clear_set),
    .scan_clear_address  (scan_clear_address),
    .init_clear          (init_clear),
    .init_address        (init_address)
  );

  rbc_bank_port u_bank1 (
    .clk                 (clk),
    .accum_set           (accum_set),
    .accum_read          (accum_read_banks[1]),
    .accum_read_address  (issue_address),
    .accum_select_a      (accum_select_a[1]),
    .accum_select_b      (accum_select_b[1]),
    .accum_read_data     (accum_read_data[1]),
    .accum_write         (accum_write_banks[1]),
    .accum_write_set     (accum_write_set),
    .accum_write_address (accum_write_address),
    .accum_write_value   (accum_write_value),
    .accum_write_nibbles (accum_write_nibbles),
    .scan_read           (scan_read_banks[1]),
    .scan_read_address   (scan_read_address),
    .scan_select_a       (scan_select_a[1]),
    .scan_select_b       (scan_select_b[1]),
    .scan_read_data      (scan_read_data[1]),
    .scan_clear          (scan_clear_banks[1]),
    .scan_clear_set      (scan_clear_set),
    .scan_clear_address  (scan_clear_address),
    .init_clear          (init_clear),
    .init_address        (init_address)
  );

  rbc_bank_port u_bank2 (
    .clk                 (clk),
    .accum_set           (accum_set),
    .accum_read          (accum_read_banks[2]),
    .accum_read_address  (issue_address),
    .accum_select_a      (accum_select_a[2]),
    .accum_select_b      (accum_select_b[2]),
    .accum_read_data     (accum_read_data[2]),
    .accum_write         (accum_write_banks[2]),
    .accum_write_set     (accum_write_set),
    .accum_write_address (accum_write_address),
    .accum_write_value   (accum_write_value),
    .accum_write_nibbles (accum_write_nibbles),
    .scan_read           (scan_read_banks[2]),
    .scan_read_address   (scan_read_address),
    .scan_select_a       (scan_select_a[2]),
    .scan_select_b       (scan_select_b[2]),
    .scan_read_data      (scan_read_data[2]),
    .scan_clear          (scan_clear_banks[2]),
    .scan_clear_set      (scan_clear_set),
    .scan_clear_address  (scan_clear_address),
    .init_clear          (init_clear),
    .init_address        (init_address)
  );

  rbc_bank_port u_bank3 (
    .clk                 (clk),
    .accum_set           (accum_set),
    .accum_read          (accum_read_banks[3]),
    .accum_read_address  (issue_address),
    .accum_select_a      (accum_select_a[3]),
    .accum_select_b      (accum_select_b[3]),
    .accum_read_data     (accum_read_data[3]),
    .accum_write         (accum_write_banks[3]),
    .accum_write_set     (accum_write_set),
    .accum_write_address (accum_write_address),
    .accum_write_value   (accum_write_value),
    .accum_write_nibbles (accum_write_nibbles),
    .scan_read           (scan_read_banks[3]),
    .scan_read_address   (scan_read_address),
    .scan_select_a       (scan_select_a[3]),
    .scan_select_b       (scan_select_b[3]),
    .scan_read_data      (scan_read_data[3]),
    .scan_clear          (scan_clear_banks[3]),
    .scan_clear_set      (scan_clear_set),
    .scan_clear_address  (scan_clear_address),
    .init_clear          (init_clear),
    .init_address        (init_address)
  );

  // an accumulate write is never held back, so only the write and shadow registers
  // can hold updates that a read does not yet see
  for (genvar k = 0; k < 4; k++) begin : g_write_check
    accumulate_write_unblocked: assert property (
      @(posedge clk) disable iff (!rst_n)
      accum_write_banks[k] |-> !init_clear && !(scan_clear_banks[k] && scan_clear_set == accum_write_set)
    );
  end

  rbc_passthru u_passthru (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
