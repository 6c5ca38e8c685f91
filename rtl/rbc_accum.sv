// Saturating read-modify-write of the accumulate set with same-nibble forwarding.
// An event reads its word at the edge after issue, updates one nibble into the write
// register a cycle later, and the macro takes that write at the next edge. A read at
// that same edge still gets the old word, so the update is kept one more cycle in the
// shadow register, and a read forwards from the write or the shadow register, newest
// first. The address compares are made at issue, against the registers that will hold
// the write and the shadow when the read data returns.
module rbc_accum (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            accum_set,
  input  logic            issue_valid,
  input  logic [1:0]      issue_bank,
  input  logic [6:0]      issue_address,
  input  logic [3:0]      issue_nibble,
  input  logic            issue_sign,
  output logic [3:0]      read_banks,
  output logic [3:0]      data_select_a,
  output logic [3:0]      data_select_b,
  input  logic [3:0][63:0] read_data,
  output logic [3:0]      write_banks,
  output logic            write_set,
  output logic [6:0]      write_address,
  output logic [3:0]      write_value,
  output logic [15:0]     write_nibbles,
  output logic            sat_event
);

  logic       read_valid;
  logic       read_set;
  logic [1:0] read_bank;
  logic [6:0] read_address;
  logic [3:0] read_nibble;
  logic       read_sign;
  logic       read_from_write;
  logic       read_from_shadow;
  logic [15:0] read_nibble_select;

  logic       write_valid;
  logic [1:0] write_bank;
  logic [3:0] write_nibble;

  logic       shadow_valid;
  logic [3:0] shadow_value;

  logic       issue_hits_read;
  logic       issue_hits_write;
  logic [63:0] word;
  logic [3:0] stored;
  logic [3:0] stored_step;
  logic       stored_limit;
  logic       forwarding;
  logic [3:0] forward_value;
  logic [3:0] forward_step;
  logic       forward_limit;
  logic [3:0] updated;
  logic       at_limit;

  // one saturating step; the count stays at +7 or -7 and -8 never arises
  function automatic logic [4:0] step(input logic [3:0] count, input logic down);
    logic limit;
    logic [3:0] stepped;
    limit = down ? (count == 4'b1001) : (count == 4'b0111);
    stepped = down ? count - 4'd1 : count + 4'd1;
    return {limit, limit ? count : stepped};
  endfunction

  // issue stage reads one bank of the accumulate set
  for (genvar k = 0; k < 4; k++) begin : g_read_bank
    assign read_banks[k] = issue_valid & (issue_bank == k);
  end

  // forwarding decided a cycle ahead of the read data
  assign issue_hits_read = read_valid
                         & (read_set == accum_set)
                         & (read_bank == issue_bank)
                         & (read_address == issue_address)
                         & (read_nibble == issue_nibble);
  assign issue_hits_write = write_valid
                          & (write_set == accum_set)
                          & (write_bank == issue_bank)
                          & (write_address == issue_address)
                          & (write_nibble == issue_nibble);

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_set <= accum_set;
      read_bank <= issue_bank;
      read_address <= issue_address;
      read_nibble <= issue_nibble;
      read_sign <= issue_sign;
      read_from_write <= issue_hits_read;
      read_from_shadow <= issue_hits_write;
    end
  end

  // the word and nibble selects are decoded at issue, off the loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_select_a <= 4'd0;
      data_select_b <= 4'd0;
    end else begin
      data_select_a <= read_banks & {4{~accum_set}};
      data_select_b <= read_banks & {4{accum_set}};
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_read_nibble
    always_ff @(posedge clk) begin
      if (issue_valid) begin
        read_nibble_select[n] <= issue_nibble == n;
      end
    end
  end

  // update loop, kept shallow: the bank ports pass only the selected macro's word,
  // so the banks are ORed before the nibble is picked and stepped
  assign word = read_data[0] | read_data[1] | read_data[2] | read_data[3];

  always_comb begin
    stored = 4'd0;
    for (int n = 0; n < 16; n++) begin
      stored = stored | (word[4*n +: 4] & {4{read_nibble_select[n]}});
    end
  end

  // the forwarded value is stepped in parallel with the macro access, and the two
  // results meet in the last mux
  assign forwarding = read_from_write | read_from_shadow;
  assign forward_value = read_from_write ? write_value : shadow_value;
  assign {forward_limit, forward_step} = step(forward_value, read_sign);
  assign {stored_limit, stored_step} = step(stored, read_sign);
  assign updated = forwarding ? forward_step : stored_step;
  assign at_limit = forwarding ? forward_limit : stored_limit;

  // write register, taken by the macro at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      write_valid <= read_valid;
      sat_event <= read_valid & at_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      write_set <= read_set;
      write_bank <= read_bank;
      write_address <= read_address;
      write_nibble <= read_nibble;
      write_value <= updated;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_write_bank
    assign write_banks[k] = write_valid & (write_bank == k);
  end

  for (genvar n = 0; n < 16; n++) begin : g_write_nibble
    assign write_nibbles[n] = (write_nibble == n);
  end

  // shadow of the write that lands at the same edge as the next read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
    end else begin
      shadow_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      shadow_value <= write_value;
    end
  end

  // a forwarded value always comes from a live register
  forward_source_live: assert property (
    @(posedge clk) disable iff (!rst_n)
    read_valid && read_from_write |-> write_valid
  );
  forward_shadow_live: assert property (
    @(posedge clk) disable iff (!rst_n)
    read_valid && read_from_shadow && !read_from_write |-> shadow_valid
  );

endmodule
