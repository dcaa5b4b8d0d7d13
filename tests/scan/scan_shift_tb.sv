// Scan shift testbench, filled in by tests/scan/scan_shift.py
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int SHIFTS = @SHIFTS@;
  localparam int LENGTH [CHAINS] = '{@LENGTHS@};
  localparam bit INVERTED [CHAINS] = '{@INVERTED@};
  localparam int SHOWN = 3;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stream [SHIFTS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_known [CHAINS];

  // Shift mode: every clock input at 10 ns, resets held inactive
  always #5 clock = ~clock;

@DUT@

  // Output after a given number of shift edges, against the stream that went in LENGTH edges before.
  // A chain that has not been flushed yet shows its flops' unknown start state.
  task automatic check(input int chain, input int shift);
    logic value;
    logic expected;
    value = scan_out[chain];
    if (!$isunknown(value) && first_known[chain] < 0)
      first_known[chain] = shift;
    if (LENGTH[chain] == 0 || shift < LENGTH[chain])
      return;
    compared[chain]++;
    expected = stream[shift - LENGTH[chain]][chain] ^ INVERTED[chain];
    if ($isunknown(value)) begin
      unknown[chain]++;
      if (unknown[chain] <= SHOWN)
        $display("scan_shift unknown chain %0d shift %0d got %b", chain, shift, value);
    end else if (value !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= SHOWN)
        $display("scan_shift mismatch chain %0d shift %0d expected %b got %b", chain, shift, expected, value);
    end
  endtask

  initial begin
    for (int shift = 0; shift < SHIFTS; shift++)
      for (int chain = 0; chain < CHAINS; chain++)
        stream[shift][chain] = 1'($urandom);
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_known[chain] = -1;
    end

    // Inputs change at the falling edge, outputs are sampled there too
    scan_in = stream[0];
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++)
        check(chain, shift);
      if (shift < SHIFTS)
        scan_in = stream[shift];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift chain %0d length %0d inverted %0d compared %0d mismatches %0d unknown %0d first_known %0d",
               chain, LENGTH[chain], INVERTED[chain], compared[chain], mismatches[chain], unknown[chain],
               first_known[chain]);
    $display("scan_shift done chains %0d shifts %0d", CHAINS, SHIFTS);
    $finish;
  end

endmodule
