// ----------------------------------------------------------------------------
// scan_shift_tb.v  Scan shift test of a stitched netlist
// ----------------------------------------------------------------------------
// scan_shift.py writes the included files for the netlist under test:
// scan_shift_sizes.vh (CHAINS, MAX_LENGTH), scan_shift_dut.vh (the design
// instance, named dut) and scan_shift_chains.vh (load_chains and
// check_contents).
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_sizes.vh"

  // --------------------------------------------------------------------------
  // Stream layout
  // --------------------------------------------------------------------------
  // Each chain gets its own stream: 32 alternating bits, a walking one and a
  // walking zero of 32 bits each, then pseudo-random bits. The random tail
  // is long enough to fill every chain, so the final contents are random too.
  localparam ALTERNATING  = 0;
  localparam WALKING_ONE  = 32;
  localparam WALKING_ZERO = 64;
  localparam RANDOM       = 96;
  localparam PATTERN_END  = 160;
  localparam CYCLES       = PATTERN_END + MAX_LENGTH;
  localparam HALF_PERIOD  = 5.0;

  reg               clk;
  reg               scan_en;
  reg               test_mode;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  integer          chain_length   [0:CHAINS-1];
  reg              chain_parity   [0:CHAINS-1];
  integer          content_errors [0:CHAINS-1];
  reg [CYCLES-1:0] stream         [0:CHAINS-1];
  reg [CYCLES-1:0] observed       [0:CHAINS-1];

  integer passed;
  integer failed;
  integer chain;
  integer cycle;

  `include "scan_shift_dut.vh"
  `include "scan_shift_chains.vh"

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------
  task build_streams;
    integer    bit_index;
    reg [15:0] lfsr;
    reg        value;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr = 16'hACE1 ^ chain[15:0];
        if (lfsr == 16'h0000)
          lfsr = 16'h0001;
        for (bit_index = 0; bit_index < CYCLES; bit_index = bit_index + 1) begin
          if (bit_index < WALKING_ONE)
            value = bit_index[0];
          else if (bit_index < WALKING_ZERO)
            value = (bit_index == WALKING_ONE);
          else if (bit_index < RANDOM)
            value = (bit_index != WALKING_ZERO);
          else begin
            value = lfsr[0];
            lfsr  = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
          end
          stream[chain][bit_index] = value;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Bit j of a stream leaves the chain's last flop at the edge of cycle
  // j + length - 1, inverted once for each inverting stage.
  task check_segment;
    input integer    which;
    input [8*16-1:0] name;
    input integer    first;
    input integer    last;
    integer bit_index;
    integer at;
    integer wrong;
    integer first_wrong;
    reg     expected;
    begin
      wrong       = 0;
      first_wrong = -1;
      for (bit_index = first; bit_index < last; bit_index = bit_index + 1) begin
        at       = bit_index + chain_length[which] - 1;
        expected = stream[which][bit_index] ^ chain_parity[which];
        if (observed[which][at] !== expected) begin
          if (first_wrong < 0)
            first_wrong = bit_index;
          wrong = wrong + 1;
        end
      end
      if (wrong == 0) begin
        passed = passed + 1;
        $display("CHECK PASS chain %0d %0s", which, name);
      end else begin
        failed = failed + 1;
        at = first_wrong + chain_length[which] - 1;
        $display("CHECK FAIL chain %0d %0s: %0d of %0d bits wrong, first bit %0d at cycle %0d read %b, expected %b",
                 which, name, wrong, last - first, first_wrong, at, observed[which][at],
                 stream[which][first_wrong] ^ chain_parity[which]);
      end
    end
  endtask

  // Flop at position p of a chain after the last edge: stream bit
  // CYCLES-1-p, inverted by the stages up to and including its own
  task check_flop;
    input integer which;
    input integer position;
    input         parity;
    input         value;
    reg expected;
    begin
      expected = stream[which][CYCLES - 1 - position] ^ parity;
      if (value !== expected) begin
        if (content_errors[which] == 0)
          $display("CONTENT chain %0d position %0d holds %b, expected %b", which, position, value, expected);
        content_errors[which] = content_errors[which] + 1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  initial begin
    clk       = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = {CHAINS{1'b0}};
    passed    = 0;
    failed    = 0;
    load_chains;
    build_streams;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      content_errors[chain] = 0;

    // Inputs change and outputs are sampled away from the rising edge
    #(HALF_PERIOD);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stream[chain][cycle];
      #(HALF_PERIOD);
      clk = 1'b1;
      #(HALF_PERIOD / 2);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        observed[chain][cycle] = scan_out[chain];
      #(HALF_PERIOD / 2);
      clk = 1'b0;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      check_segment(chain, "alternating",  ALTERNATING,  WALKING_ONE);
      check_segment(chain, "walking one",  WALKING_ONE,  WALKING_ZERO);
      check_segment(chain, "walking zero", WALKING_ZERO, RANDOM);
      check_segment(chain, "random",       RANDOM,       PATTERN_END);
    end

    check_contents;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (content_errors[chain] == 0) begin
        passed = passed + 1;
        $display("CHECK PASS chain %0d contents", chain);
      end else begin
        failed = failed + 1;
        $display("CHECK FAIL chain %0d contents: %0d of %0d flops wrong", chain,
                 content_errors[chain], chain_length[chain]);
      end
    end

    $display("SCAN_SHIFT %0d passed %0d failed", passed, failed);
    $finish;
  end

endmodule
