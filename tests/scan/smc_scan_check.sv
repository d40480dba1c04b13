// Scan shift checker
`timescale 1ns/1ps
module smc_scan_check #(
  parameter int CHAINS = 4,
  parameter int PORT_BASE = CHAINS,
  parameter int PORT_CHAINS = 4
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              resets_released
);

  localparam real PERIOD_NS = 5.0;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_CYCLES = 32768;

  int    length [CHAINS];
  string clock_name [CHAINS];
  int    measured [CHAINS];
  int    mismatches [CHAINS];
  bit    sent [CHAINS][MAX_CYCLES];
  int    errors;

  // scan clock, 200 MHz
  initial begin
    scan_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // Read one chain file. Its chain k becomes chain offset + stride * copy + k
  // of every copy, unless an earlier file gave that chain already.
  task automatic read_chains(input string path, input int offset, input int stride, input int copies);
    int    file;
    int    index;
    int    count;
    int    listed;
    int    current;
    string line;
    string name;
    string in_port;
    string out_port;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open chain file %s", path);
      errors++;
      return;
    end
    $display("reading %s", path);
    current = -1;
    listed = 0;
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "chain %d %s %d %s %s", index, name, count, in_port, out_port) == 5) begin
        if (current >= 0 && listed != length[current]) begin
          $display("ERROR: %s chain %0d lists %0d cells against a length of %0d", path, current - offset, listed, length[current]);
          errors++;
        end
        listed = 0;
        current = -1;
        for (int copy = 0; copy < copies; copy++) begin
          if (offset + stride * copy + index >= CHAINS) begin
            $display("ERROR: %s chain %0d has no scan port", path, index);
            errors++;
          end else if (length[offset + stride * copy + index] < 0) begin
            length[offset + stride * copy + index] = count;
            clock_name[offset + stride * copy + index] = name;
          end
        end
        if (offset + index < CHAINS) begin
          current = offset + index;
        end
      end else if (line.len() > 1) begin
        listed++;
      end
    end
    if (current >= 0 && listed != length[current]) begin
      $display("ERROR: %s chain %0d lists %0d cells against a length of %0d", path, current - offset, listed, length[current]);
      errors++;
    end
    $fclose(file);
  endtask

  // Build the stream of one chain. A few zeros are followed by the marker,
  // runs of 0s and 1s, alternating bits and a PRBS-15 seeded per chain.
  task automatic build_stream(input int chain, input int flush, output int last);
    logic [14:0] prbs;
    int cycle;

    prbs = 15'(chain * 977) | 15'h1;
    cycle = 0;
    for (int bit_index = 0; bit_index < flush; bit_index++) begin
      sent[chain][cycle++] = 1'b0;
    end
    sent[chain][cycle++] = 1'b1;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      sent[chain][cycle++] = 1'b0;
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      sent[chain][cycle++] = 1'b1;
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      sent[chain][cycle++] = bit_index[0];
    end
    for (int bit_index = 0; bit_index < PATTERN_BITS - 48; bit_index++) begin
      sent[chain][cycle++] = prbs[0];
      prbs = {prbs[0] ^ prbs[1], prbs[14:1]};
    end
    last = cycle;
  endtask

  initial begin
    int longest;
    int flush;
    int pattern_end;
    int total;
    int first_error [CHAINS];
    logic previous [CHAINS];
    logic expected;

    $timeformat(-9, 1, " ns", 0);
    scan_in = '0;
    resets_released = 1'b0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      previous[chain] = 1'bx;
      length[chain] = -1;
      clock_name[chain] = "";
      measured[chain] = -1;
      mismatches[chain] = 0;
      first_error[chain] = -1;
    end

    // read the chain files
    begin
      string path;
      if (!$value$plusargs("chains=%s", path)) begin
        $display("ERROR: no +chains=FILE given");
        errors++;
      end else begin
        read_chains(path, 0, 0, 1);
      end
      if (PORT_BASE < CHAINS) begin
        if (!$value$plusargs("port_chains=%s", path)) begin
          $display("ERROR: no +port_chains=FILE given");
          errors++;
        end else begin
          read_chains(path, PORT_BASE, PORT_CHAINS, (CHAINS - PORT_BASE) / PORT_CHAINS);
        end
      end
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("ERROR: chain %0d has no length in the chain files", chain);
        errors++;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (errors != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "chain files incomplete");
    end

    // Enter the marker after 16 zeros. It is the first change at scan_out
    // between two known values, whatever the flops held before.
    flush = 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      build_stream(chain, flush, pattern_end);
    end
    total = pattern_end + longest + 16;
    if (total > MAX_CYCLES) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d cycles needed, testbench holds %0d", total, MAX_CYCLES);
    end
    $display("%0d chains, longest %0d, shifting %0d cycles of %.1f ns", CHAINS, longest, total, PERIOD_NS);
    $fflush();

    // Shift. Each falling edge first samples scan_out and then drives the next
    // scan_in bit, so bit k entering a chain of length L leaves at edge k + L.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge scan_clk);
      if (cycle == flush) begin
        $display("[%0t] marker and pattern enter", $time);
        $fflush();
      end
      // Release the resets with the pattern inside the chains, so that both
      // reset states are shifted through.
      if (cycle == total / 2) begin
        resets_released = 1'b1;
        $display("[%0t] resets released", $time);
        $fflush();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > flush && measured[chain] < 0 && !$isunknown(scan_out[chain]) && !$isunknown(previous[chain])
            && scan_out[chain] !== previous[chain]) begin
          measured[chain] = cycle - flush;
        end
        previous[chain] = scan_out[chain];
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ (length[chain] % 2 == 1);
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
              $display("[%0t] chain %0d: scan_out %b, expected %b at cycle %0d", $time, chain, scan_out[chain], expected, cycle);
            end
          end
        end
        scan_in[chain] = (cycle < pattern_end) ? sent[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 499) begin
        $display("[%0t] %0d of %0d cycles", $time, cycle + 1, total);
        $fflush();
      end
    end

    // report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string where;
      bit    pass;
      if (chain >= PORT_BASE) begin
        $sformat(where, "port %0d chain %0d", (chain - PORT_BASE) / PORT_CHAINS, (chain - PORT_BASE) % PORT_CHAINS);
      end else begin
        where = "own";
      end
      pass = measured[chain] == length[chain] && mismatches[chain] == 0;
      $display("chain %2d %-17s %-9s length %4d measured %4d %s mismatches %0d %s", chain, where, clock_name[chain],
               length[chain], measured[chain], (length[chain] % 2 == 1) ? "inverting" : "true     ", mismatches[chain], pass ? "PASS" : "FAIL");
      if (!pass) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1, "%0d chains failed", errors);
  end

endmodule
