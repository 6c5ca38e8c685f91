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
  output logic            read_set,
  input  logic [3:0][63:0] read_data,
  output logic [3:0]      write_banks,
  output logic            write_set,
  output logic [6:0]      write_address,
  output logic [3:0]      write_value,
  output logic [15:0]     write_nibbles,
  output logic            sat_event
);

  logic       read_valid;
  logic [1:0] read_bank;
  logic [6:0] read_address;
  logic [3:0] read_nibble;
  logic       read_sign;
  logic       read_from_write;
  logic       read_from_shadow;

  logic       write_valid;
  logic [1:0] write_bank;
  logic [3:0] write_nibble;

  logic       shadow_valid;
  logic [3:0] shadow_value;

  logic       issue_hits_read;
  logic       issue_hits_write;
  logic [63:0] word;
  logic [3:0] stored;
  logic [3:0] current;
  logic       at_limit;
  logic [3:0] stepped;
  logic [3:0] updated;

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

  // update loop, kept shallow: word select, forward, saturating step
  assign word = read_data[read_bank];
  assign stored = word[4 * read_nibble +: 4];

  always_comb begin
    if (read_from_write) begin
      current = write_value;
    end else if (read_from_shadow) begin
      current = shadow_value;
    end else begin
      current = stored;
    end
  end

  assign at_limit = read_sign ? (current == 4'b1001) : (current == 4'b0111);
  assign stepped = read_sign ? current - 4'd1 : current + 4'd1;
  assign updated = at_limit ? current : stepped;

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
