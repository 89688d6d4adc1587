`timescale 1ns/1ps
// Scan shift testbench for the netlist and chain list written by scan_shift.tcl
module scan_shift_tb;

  `include "ports.svh"

  localparam int CHAIN_LIMIT = 500;
  localparam int MARGIN = 200;
  localparam int MAX_CYCLES = 4096;

  // shift at 10 ns, falling edge first
  logic shift_clock = 1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  always #5 shift_clock = ~shift_clock;

  `include "dut.svh"

  string level;
  int    length [PORTS];
  bit    inversion [PORTS];
  int    compared [PORTS];
  int    mismatches [PORTS];
  int    first_mismatch [PORTS];
  logic [PORTS-1:0] sent [MAX_CYCLES];
  logic [PORTS-1:0] seen [MAX_CYCLES];

  // The delay and polarity at which an output best follows its input, to
  // tell a wrong length from a broken chain.
  task automatic best_match(input int port, input int cycles, output int delay, output bit polarity, output int hits);
    hits = -1;
    for (int candidate = 0; candidate < cycles - MARGIN / 2; candidate++) begin
      for (int flip = 0; flip < 2; flip++) begin
        int count = 0;
        for (int t = candidate; t < cycles; t++) begin
          if (seen[t][port] === (sent[t - candidate][port] ^ flip[0])) count++;
        end
        if (count > hits) begin
          hits = count;
          delay = candidate;
          polarity = flip[0];
        end
      end
    end
  endtask

  initial begin
    string chains_file;
    int    file;
    int    index;
    int    chain_length;
    int    chain_inversion;
    int    chains;
    int    longest;
    int    failures;
    int    cycles;

    chains = 0;
    longest = 0;
    failures = 0;
    if (!$value$plusargs("level=%s", level)) level = "level";
    if (!$value$plusargs("chains=%s", chains_file)) chains_file = "chains.txt";
    foreach (length[port]) length[port] = -1;

    // chain list
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("scan_shift %s FAIL: cannot open %s", level, chains_file);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_inversion) == 3) begin
      if (index < 0 || index >= PORTS || chain_length < 1) begin
        $display("scan_shift %s FAIL: bad line %0d %0d %0d in %s", level, index, chain_length, chain_inversion, chains_file);
        $finish;
      end
      length[index] = chain_length;
      inversion[index] = chain_inversion[0];
      longest = chain_length > longest ? chain_length : longest;
      chains++;
    end
    $fclose(file);
    if (chains == 0) begin
      $display("scan_shift %s FAIL: no chains in %s", level, chains_file);
      $finish;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift %s FAIL: a chain of %0d flops is too long to simulate", level, longest);
      $finish;
    end

    // shift
    // Output t holds input t - length once the chain has filled.
    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clock);
      seen[t] = scan_out;
      for (int port = 0; port < PORTS; port++) begin
        sent[t][port] = $urandom % 2;
      end
      scan_in = sent[t];
    end

    // results
    for (int port = 0; port < PORTS; port++) begin
      int  delay;
      bit  polarity;
      int  hits;
      if (length[port] < 0) continue;
      first_mismatch[port] = -1;
      for (int t = length[port]; t < cycles; t++) begin
        compared[port]++;
        if (seen[t][port] !== (sent[t - length[port]][port] ^ inversion[port])) begin
          mismatches[port]++;
          if (first_mismatch[port] < 0) first_mismatch[port] = t;
        end
      end
      if (mismatches[port] == 0 && length[port] <= CHAIN_LIMIT) begin
        $display("scan_shift %s chain %0d: %0d flops, inversion %0d, %0d bits, pass",
                 level, port, length[port], inversion[port], compared[port]);
      end else if (mismatches[port] == 0) begin
        $display("scan_shift %s chain %0d: %0d flops, over the %0d allowed, FAIL", level, port, length[port], CHAIN_LIMIT);
        failures++;
      end else begin
        best_match(port, cycles, delay, polarity, hits);
        $display("scan_shift %s chain %0d: %0d flops, inversion %0d, %0d of %0d bits wrong from cycle %0d, best match delay %0d inversion %0d (%0d bits), FAIL",
                 level, port, length[port], inversion[port], mismatches[port], compared[port], first_mismatch[port],
                 delay, polarity, hits);
        failures++;
      end
    end

    if (failures == 0) $display("scan_shift %s PASS: %0d chains, longest %0d flops (limit %0d)", level, chains, longest, CHAIN_LIMIT);
    else $display("scan_shift %s FAIL: %0d of %0d chains", level, failures, chains);
    $finish;
  end

endmodule
