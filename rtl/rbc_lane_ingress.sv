// Lane event queue, credit return and the decoded issue register
module rbc_lane_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ev_valid,
  input  logic [15:0] ev_data,
  output logic        ev_credit,
  input  logic        pop_enable,
  input  logic        init_credit,
  output logic        pop_end,
  output logic        issue_valid,
  output logic [1:0]  issue_bank,
  output logic [6:0]  issue_address,
  output logic [3:0]  issue_nibble,
  output logic        issue_sign
);

  logic        queue_clk;
  logic [15:0] queue [8];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [15:0] head;
  logic        pop;

  // queue storage
  rbc_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (ev_valid),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[write_pointer[2:0]] <= ev_data;
  end

  // pointers with a wrap bit; swap reaches pop late, so pop drives few loads
  assign head = queue[read_pointer[2:0]];
  assign pop = pop_enable & (write_pointer != read_pointer);
  assign pop_end = pop & head[15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (ev_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_credit <= 1'b0;
    end else begin
      ev_credit <= pop | init_credit;
    end
  end

  // issue register, crossings only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pop & head[14];
    end
  end

  // the fields follow the head every cycle and count only with issue_valid
  always_ff @(posedge clk) begin
    issue_bank <= head[3:2];
    issue_address <= {head[10:7], head[6:4]};
    issue_nibble <= {head[1:0], head[12:11]};
    issue_sign <= head[13];
  end

  // the top never sends without a credit
  queue_never_overflows: assert property (
    @(posedge clk) disable iff (!rst_n) ev_valid |-> write_pointer - read_pointer != 4'd8
  );

endmodule
