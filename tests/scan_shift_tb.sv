`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam EXTRA = 64;

  reg          clk = 1'b0;
  reg          scan_en = 1'b1;
  reg  [15:0]  scan_in = '0;
  wire [15:0]  scan_out;

  // shift mode: scan_en high, both clocks at 10 ns in phase
  ulse dut (
    .clk_core(clk),
    .clk_cfg(clk),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer output_port [0:CHAINS-1];
  integer checks [0:CHAINS-1];
  integer misses [0:CHAINS-1];
  bit     history [0:CHAINS-1][$];
  bit     [31:0] pattern [0:CHAINS-1];
  integer cycles;
  integer errors;
  bit     expected;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) ||
          !$value$plusargs($sformatf("output%0d=%%d", chain), output_port[chain]))
        $fatal(1, "scan_shift: chain %0d has no length, invert or output plusarg", chain);
      pattern[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      checks[chain] = 0;
      misses[chain] = 0;
      cycles = length[chain] + EXTRA > cycles ? length[chain] + EXTRA : cycles;
    end

    // A bit put on scan_in before edge k leaves the last flop after edge k + length - 1.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        scan_in[chain] = pattern[chain][0];
        history[chain].push_back(pattern[chain][0]);
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = history[chain][cycle - length[chain]] ^ invert[chain][0];
          checks[chain]++;
          if (scan_out[output_port[chain]] !== expected) begin
            misses[chain]++;
            if (misses[chain] <= 3)
              $display("chain %0d: scan_out[%0d] is %b after edge %0d, %b expected", chain, output_port[chain],
                       scan_out[output_port[chain]], cycle, expected);
          end
        end
      end
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] != 0 || checks[chain] < EXTRA) begin
        errors++;
        $display("chain %0d: %0d of %0d bits wrong", chain, misses[chain], checks[chain]);
      end
    end
    if (errors == 0)
      $display("scan_shift: pass, every chain shifts %0d bits after its length", EXTRA);
    else
      $fatal(1, "scan_shift: %0d chains fail", errors);
    $finish;
  end

endmodule
