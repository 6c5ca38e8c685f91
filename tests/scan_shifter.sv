// Scan shift through every chain of a netlist: a known pattern in, the same pattern out after the chain length
`timescale 1ns/1ps
module scan_shifter #(
  parameter int CHAINS = 4,
  parameter int PATTERN_BITS = 160
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures
);

  // Expected length and inversion of each chain, as the stitch reported them
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  // Bits sent and bits seen, by cycle
  bit   sent [CHAINS][];
  logic seen [CHAINS][];

  function automatic bit lfsr_bit(inout logic [15:0] state);
    lfsr_bit = state[0];
    state = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  // The cycle count and polarity at which a chain's output follows its input, or -1
  function automatic int measured_delay(int chain, int cycles, output bit inverted);
    for (int delay = 1; delay < cycles - 8; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        automatic bit match = 1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ polarity[0]);
        end
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 0;
    return -1;
  endfunction

  initial begin
    int cycles;
    int value;
    logic [15:0] state;

    done = 0;
    failures = 0;
    scan_in = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no +length%0d for chain %0d", chain, chain);
        failures++;
        length[chain] = 0;
      end
      invert[chain] = $value$plusargs($sformatf("invert%0d=%%d", chain), value) && value != 0;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + PATTERN_BITS;

    // The first bits flush the chain with 0011, the rest are pseudo-random.
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      state = 16'hACE1 ^ (16'(chain + 1) * 16'h01D3);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        sent[chain][cycle] = cycle < 16 ? cycle[1] : lfsr_bit(state);
      end
    end

    // Drive and sample on the falling edge, away from the rising edge that shifts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Each chain against its own length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      int delay;
      bit inverted;
      if (length[chain] == 0) begin
        continue;
      end
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
          wrong++;
          first_wrong = first_wrong < 0 ? cycle : first_wrong;
        end
      end
      if (wrong == 0) begin
        $display("SCAN chain %0d: PASS, %0d bits out after %0d cycles, %s", chain, cycles - length[chain],
                 length[chain], invert[chain] ? "inverted" : "same polarity");
      end else begin
        delay = measured_delay(chain, cycles, inverted);
        $error("chain %0d: %0d of %0d bits wrong from cycle %0d (got %b, expected %0d cycles, %s); %s", chain, wrong,
               cycles - length[chain], first_wrong, seen[chain][first_wrong], length[chain],
               invert[chain] ? "inverted" : "same polarity",
               delay < 0 ? "the output follows the input at no delay" :
               $sformatf("the output follows the input after %0d cycles, %s", delay,
                         inverted ? "inverted" : "same polarity"));
        failures++;
      end
    end
    done = 1;
  end

endmodule
