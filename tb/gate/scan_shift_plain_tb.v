`timescale 1ns / 1ps

// Scan shift through the eight chains of the lodestar netlist, in plain
// Verilog for Icarus. It follows tb/scan_shift_tb.sv and prints the same
// table, with -1 where that bench prints none.

// Lockup latch with 100 ps on its output, as in tb/scan_shift_tb.sv
module scan_lockup_latch_model (
    output Q,
    input  D,
    input  GATE_N,
    input  RESET_B
);
  wire latched;

  sg13g2_dllrq_1 latch (
    .Q(latched),
    .D(D),
    .GATE_N(GATE_N),
    .RESET_B(RESET_B)
  );

  assign #0.1 Q = latched;
endmodule

module scan_shift_tb;
  localparam CHAINS = 8;
  localparam MARGIN = 32;
  localparam MAX_CYCLES = 16384;
  localparam real PERIOD = 40.0;

  // Tester timing of the shift constraints: inputs change 5 ns after the
  // rising edge and outputs are strobed 10 ns before the next one.
  localparam real DRIVE_DELAY = 5.0;
  localparam real STROBE_DELAY = 30.0;

  // Pins
  reg core_clk = 0;
  reg trib_clk = 0;
  reg lrx_clk = 0;
  reg tck = 0;
  reg rst_n = 1;
  reg test_mode = 1;
  reg scan_en = 1;
  reg tms = 0;
  reg tdi = 0;
  reg [15:0] lrx_data = 0;
  reg lrx_sof = 0;
  reg [7:0] tin_data = 0;
  reg tin_sync = 0;
  reg tin_valid = 0;
  wire tdo;
  wire [7:0] tout_data;
  wire tout_sync;
  wire tout_valid;
  wire ltx_clk;
  wire ltx_sof;
  wire [15:0] ltx_data;

  lodestar dut (
    .core_clk(core_clk),
    .trib_clk(trib_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tout_data(tout_data),
    .tout_sync(tout_sync),
    .tout_valid(tout_valid),
    .lrx_clk(lrx_clk),
    .lrx_sof(lrx_sof),
    .lrx_data(lrx_data),
    .ltx_clk(ltx_clk),
    .ltx_sof(ltx_sof),
    .ltx_data(ltx_data),
    .tin_data(tin_data),
    .tin_sync(tin_sync),
    .tin_valid(tin_valid)
  );

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  integer chain_length [0:CHAINS-1];
  integer shift_cycles [0:CHAINS-1];
  reg stimulus [0:CHAINS*MAX_CYCLES-1];
  reg response [0:CHAINS*MAX_CYCLES-1];
  integer longest;
  integer pattern_bits;
  integer total_cycles;
  integer seed;
  integer random_state;
  reg failed = 0;

  // Cycles after which the random part of a chain's stream comes back, or
  // -1 when no shift between 0 and the pattern length fits it
  function integer seen_shift(input integer chain);
    integer shift;
    integer cycle;
    reg fits;
    begin
      seen_shift = -1;
      for (shift = 0; shift <= pattern_bits && seen_shift < 0; shift = shift + 1) begin
        fits = 1;
        for (cycle = 0; cycle < pattern_bits && fits; cycle = cycle + 1)
          if (response[chain*MAX_CYCLES + cycle + shift] !== stimulus[chain*MAX_CYCLES + cycle])
            fits = 0;
        if (fits)
          seen_shift = shift;
      end
    end
  endfunction

  initial begin : watchdog
    #(PERIOD * (MAX_CYCLES + 100));
    $display("ERROR watchdog: the shift did not end");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

  integer chain;
  integer cycle;
  integer value;
  integer checked;
  integer mismatches;
  integer first_miss;
  integer seen;
  integer source;

  initial begin : bench
    // Chain lengths and shift cycles, from the chain file through the script
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      chain_length[chain] = 0;
      shift_cycles[chain] = 0;
    end
    if ($value$plusargs("length0=%d", value)) chain_length[0] = value;
    if ($value$plusargs("length1=%d", value)) chain_length[1] = value;
    if ($value$plusargs("length2=%d", value)) chain_length[2] = value;
    if ($value$plusargs("length3=%d", value)) chain_length[3] = value;
    if ($value$plusargs("length4=%d", value)) chain_length[4] = value;
    if ($value$plusargs("length5=%d", value)) chain_length[5] = value;
    if ($value$plusargs("length6=%d", value)) chain_length[6] = value;
    if ($value$plusargs("length7=%d", value)) chain_length[7] = value;
    if ($value$plusargs("cycles0=%d", value)) shift_cycles[0] = value;
    if ($value$plusargs("cycles1=%d", value)) shift_cycles[1] = value;
    if ($value$plusargs("cycles2=%d", value)) shift_cycles[2] = value;
    if ($value$plusargs("cycles3=%d", value)) shift_cycles[3] = value;
    if ($value$plusargs("cycles4=%d", value)) shift_cycles[4] = value;
    if ($value$plusargs("cycles5=%d", value)) shift_cycles[5] = value;
    if ($value$plusargs("cycles6=%d", value)) shift_cycles[6] = value;
    if ($value$plusargs("cycles7=%d", value)) shift_cycles[7] = value;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (shift_cycles[chain] < 1 || shift_cycles[chain] > chain_length[chain]) begin
        $display("ERROR chain %0d: %0d shift cycles for %0d flops", chain, shift_cycles[chain],
                 chain_length[chain]);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (shift_cycles[chain] > longest)
        longest = shift_cycles[chain];
    end
    pattern_bits = longest + MARGIN;
    total_cycles = 3 * pattern_bits + longest;
    if (total_cycles > MAX_CYCLES) begin
      $display("ERROR %0d cycles needed, the bench holds %0d", total_cycles, MAX_CYCLES);
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // Streams: random, then ones, then zeros to the end
    random_state = seed;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (cycle = 0; cycle < total_cycles; cycle = cycle + 1)
        stimulus[chain*MAX_CYCLES + cycle] = cycle < pattern_bits ? $random(random_state) : cycle < 2 * pattern_bits;

    // Shift
    $display("shifting %0d cycles at %0.1f ns, pattern of %0d bits, seed %0d", total_cycles, PERIOD,
             pattern_bits, seed);
    for (cycle = 0; cycle < total_cycles; cycle = cycle + 1) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        tin_data[chain] = stimulus[chain*MAX_CYCLES + cycle];
      #(STROBE_DELAY - DRIVE_DELAY);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        response[chain*MAX_CYCLES + cycle] = tout_data[chain];
    end

    // Compare and report
    $display("chain  length  shift cycles  bits checked  mismatches  seen shift  first mismatch");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked = 0;
      mismatches = 0;
      first_miss = -1;
      for (cycle = shift_cycles[chain]; cycle < total_cycles; cycle = cycle + 1) begin
        source = cycle - shift_cycles[chain];
        checked = checked + 1;
        if (response[chain*MAX_CYCLES + cycle] !== stimulus[chain*MAX_CYCLES + source]) begin
          if (mismatches == 0)
            first_miss = source;
          mismatches = mismatches + 1;
        end
      end
      seen = seen_shift(chain);
      if (mismatches != 0 || seen != shift_cycles[chain])
        failed = 1;
      if (first_miss < 0)
        $display("%5d  %6d  %12d  %12d  %10d  %10d", chain, chain_length[chain], shift_cycles[chain],
                 checked, mismatches, seen);
      else
        $display("%5d  %6d  %12d  %12d  %10d  %10d  bit %0d", chain, chain_length[chain],
                 shift_cycles[chain], checked, mismatches, seen, first_miss);
    end

    if (failed)
      $display("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
