module scan_shift #(
  parameter int CHAINS = 4,
  parameter int LONGEST = 4096,
  parameter int EXTRA = 256
) (
  input clk,
  output logic [CHAINS-1:0] scan_in,
  input [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = LONGEST + EXTRA;

  bit pattern [CHAINS][CYCLES];
  logic sampled [CHAINS][CYCLES];
  int failures = 0;

  initial begin
    int seed;
    int first;
    bit parity;
    int errors;
    int high;
    int low;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (pattern[chain, cycle])
      pattern[chain][cycle] = $urandom_range(1);

    // a new bit after each falling edge, scan_out sampled once the lockup latches have opened
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      @(negedge clk);
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++)
        sampled[chain][cycle] = scan_out[chain];
    end

    // The flops start unknown, so the first known bit at scan_out gives the length, and every later
    // bit must follow the pattern.
    for (int chain = 0; chain < CHAINS; chain++) begin
      first = -1;
      for (int cycle = 0; cycle < CYCLES && first < 0; cycle++)
        if (!$isunknown(sampled[chain][cycle]))
          first = cycle;
      if (first < 0) begin
        $error("chain %0d: scan_out[%0d] stayed unknown for %0d cycles", chain, chain, CYCLES);
        failures++;
        continue;
      end
      parity = sampled[chain][first] ^ pattern[chain][0];
      errors = 0;
      for (int cycle = first; cycle < CYCLES; cycle++)
        if (sampled[chain][cycle] !== (pattern[chain][cycle - first] ^ parity))
          errors++;
      high = 0;
      low = 0;
      for (int cycle = first; cycle < CYCLES; cycle++)
        if (sampled[chain][cycle] === 1'b1)
          high++;
        else
          low++;
      if (errors != 0) begin
        $error("chain %0d: %0d of %0d bits differ from the pattern shifted by %0d", chain, errors,
               CYCLES - first, first + 1);
        failures++;
      end else if (high == 0 || low == 0) begin
        $error("chain %0d: scan_out[%0d] is stuck", chain, chain);
        failures++;
      end
      $display("chain %0d length %0d inverted %0d", chain, first + 1, parity);
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d", failures);
    $finish;
  end

endmodule
