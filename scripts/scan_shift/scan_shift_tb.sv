// Scan shift bench for a routed netlist, with its chain table and DUT from generated headers
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam realtime HALF_PERIOD = 5ns;
  localparam int MIN_OVERLAP = 64;

  logic                    clock;
  logic [CHAINS-1:0]       scan_in;
  wire  [CHAINS-1:0]       scan_out;
  bit                      pattern [CHAINS][CYCLES];
  logic                    observed [CHAINS][CYCLES];
  int                      checked [CHAINS];
  int                      wrong [CHAINS];
  int                      unknown [CHAINS];

  `include "scan_shift_dut.svh"

  // Delay at which a chain's output does follow its input, if any
  function automatic string find_delay(int chain);
    for (int delay = 1; delay <= CYCLES - MIN_OVERLAP; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit aligned;
        aligned = 1'b1;
        for (int cycle = delay; cycle < CYCLES && aligned; cycle++) begin
          if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverted[0])) begin
            aligned = 1'b0;
          end
        end
        if (aligned) begin
          return $sformatf("(seen delay %0d, parity %0d)", delay, inverted);
        end
      end
    end
    return "(no delay fits)";
  endfunction

  initial begin
    bit failed;

    clock = 1'b0;
    scan_in = '0;
    foreach (pattern[chain, cycle]) begin
      pattern[chain][cycle] = 1'($urandom);
    end

    // Shift
    // Each output is sampled before the edge on which the next input bit is taken,
    // so it shows the input of LENGTH cycles earlier.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ PARITY[chain])) begin
            wrong[chain]++;
          end
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;
    end

    // Verdict
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string note;
      note = "";
      if (wrong[chain] != 0 || checked[chain] < PATTERN) begin
        failed = 1'b1;
        note = find_delay(chain);
      end
      $display("SCAN CHAIN %0d length %0d parity %0d checked %0d wrong %0d unknown %0d %s %s",
               chain, LENGTH[chain], PARITY[chain], checked[chain], wrong[chain], unknown[chain],
               (wrong[chain] == 0 && checked[chain] >= PATTERN) ? "PASS" : "FAIL", note);
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
