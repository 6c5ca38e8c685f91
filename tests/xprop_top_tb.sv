// Four-state run of the top's RTL from X: its control outputs are known in every cycle after reset
`timescale 1ns/1ps
module xprop_top_tb;

  localparam int CHECKED_CYCLES = 2500;
  localparam int RESET_NS = 100;

  logic         clk = 0;
  logic         apb_pclk = 0;
  logic         rst_n;
  logic         apb_presetn;
  logic         ev_valid;
  logic         ev_ready;
  logic [127:0] ev_data;
  logic         bm_valid;
  logic         bm_ready;
  logic [63:0]  bm_data;
  logic         bm_last;
  logic [255:0] pt_in;
  logic [255:0] pt_out;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #5 apb_pclk = ~apb_pclk;
  end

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
    .scan_en     (1'b0),
    .scan_in     (19'd0),
    .scan_out    ()
  );

  // Traffic figures
  int beats = 0;
  int slots = 0;
  int tiles_closed = 0;
  int bitmap_beats = 0;
  int last_beats = 0;
  int accesses = 0;
  int errors_seen = 0;
  int unknown_core = 0;
  int unknown_apb = 0;
  bit running = 1;

  // An event slot: a crossing, or a bare end of tile
  function automatic logic [31:0] event_slot(bit end_of_tile);
    logic crossing = !end_of_tile || $urandom_range(1);
    return {1'b1, end_of_tile, crossing, 1'($urandom_range(1)), 2'($urandom_range(3)), 6'($urandom_range(63)),
            7'($urandom_range(127)), 13'($urandom)};
  endfunction

  // Resets, both held for RESET_NS with both clocks running
  initial begin
    rst_n = 0;
    apb_presetn = 0;
    #(RESET_NS);
    @(negedge apb_pclk);
    apb_presetn = 1;
    @(negedge clk);
    rst_n = 1;
  end

  // Events: a beat now and then, each slot valid at random, and a tile closed in every tenth beat.
  // Data that the block must not read is X.
  initial begin
    ev_valid = 0;
    ev_data = 'x;
    bm_ready = 0;
    pt_in = 'x;
    wait (rst_n === 1'b1);
    for (int cycle = 1; cycle <= CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({ev_ready, bm_valid, bm_last})) begin
        unknown_core++;
        if (unknown_core <= 10) begin
          $error("clk cycle %0d after reset: ev_ready %b, bm_valid %b, bm_last %b", cycle, ev_ready, bm_valid,
                 bm_last);
        end
      end
      bm_ready = $urandom_range(3) != 0;
      if (!ev_valid && $urandom_range(5) == 0) begin
        ev_valid = 1;
        for (int slot = 0; slot < 4; slot++) begin
          automatic bit end_of_tile = beats % 10 == 9 && slot == 3;
          ev_data[32 * slot +: 32] = end_of_tile || $urandom_range(1) ? event_slot(end_of_tile) : {1'b0, 31'($urandom)};
        end
      end
    end
    running = 0;
  end

  // A beat moves, and a bitmap beat leaves, at a rising edge with both sides high.
  always @(posedge clk) begin
    if (ev_valid === 1'b1 && ev_ready === 1'b1) begin
      beats++;
      for (int slot = 0; slot < 4; slot++) begin
        slots += ev_data[32 * slot + 31];
        tiles_closed += ev_data[32 * slot + 31] & ev_data[32 * slot + 30];
      end
      ev_valid <= 0;
      ev_data <= 'x;
    end
    if (bm_valid === 1'b1 && bm_ready === 1'b1) begin
      bitmap_beats++;
      last_beats += bm_last === 1'b1;
    end
  end

  // APB: reads of every register and of an unmapped address, and a RULE write, with X between accesses
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge apb_pclk);
    apb_penable = 1;
    @(posedge apb_pclk);
    errors_seen += apb_pslverr === 1'b1;
    accesses++;
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    wait (apb_presetn === 1'b1);
    apb_access(1, 12'h008, 32'h0000_AAAA);
    while (running) begin
      for (int address = 0; address <= 12'h01C; address += 4) begin
        apb_access(0, 12'(address), 'x);
        repeat ($urandom_range(6)) @(negedge apb_pclk);
      end
      apb_access(0, 12'h100, 'x);
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_presetn === 1'b1 && running && $isunknown({apb_pready, apb_pslverr})) begin
      unknown_apb++;
      if (unknown_apb <= 10) begin
        $error("apb_pclk cycle after reset: apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr);
      end
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    wait (!running);
    $display("top traffic: %0d beats with %0d slots closing %0d tiles, %0d bitmap beats with %0d last, %0d APB %s",
             beats, slots, tiles_closed, bitmap_beats, last_beats, accesses, $sformatf("accesses with %0d errors",
             errors_seen));
    if (unknown_core || unknown_apb) begin
      $display("XPROP FAIL: a control output was unknown in %0d clk and %0d apb_pclk cycles", unknown_core,
               unknown_apb);
    end else if (last_beats == 0 || errors_seen == 0) begin
      $error("the traffic sent no whole tile or met no unmapped address");
      $display("XPROP FAIL: too little traffic");
    end else begin
      $display("XPROP PASS: ev_ready, bm_valid, bm_last, apb_pready and apb_pslverr known in all %0d clk cycles",
               CHECKED_CYCLES);
    end
    $finish;
  end

endmodule
