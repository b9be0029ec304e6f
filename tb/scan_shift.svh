// Shift a pattern through every chain and find it at the outputs
// Included in a harness that declares CHAINS, MAX_CYCLES, core_clk, scan_in and scan_out.

  int  length [CHAINS];
  bit  invert [CHAINS];
  bit  pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int  cycles;
  int  failures = 0;

  // Returns the delay at which the pattern leaves the chain, or -1
  function automatic int find_delay(int chain);
    for (int delay = 0; delay < cycles - 64; delay++) begin
      bit found = 1'b1;
      for (int t = delay; t < cycles && found; t++)
        if (seen[chain][t] !== (pattern[chain][t - delay] ^ invert[chain])) found = 1'b0;
      if (found) return delay;
    end
    return -1;
  endfunction

  initial begin
    automatic int longest = 0;
    automatic int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int flag = 0;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no +chain%0d_length", chain);
        $fatal(1, "no chain length");
      end
      void'($value$plusargs($sformatf("chain%0d_invert=%%d", chain), flag));
      invert[chain] = flag[0];
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the harness", longest);
      $fatal(1, "chains too long");
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int t = 0; t < cycles; t++) pattern[chain][t] = $urandom_range(0, 1);

    // Shift, driving after each rising edge and sampling just before the next
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);
    for (int t = 0; t < cycles; t++) begin
      @(posedge core_clk);
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][t];
      #(PERIOD * 5.0 / 8.0);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][t] = scan_out[chain];
      if (t % 512 == 0) $display("scan: cycle %0d", t);
    end

    // Each pattern must leave its chain after exactly its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      for (int t = length[chain]; t < cycles; t++)
        if (seen[chain][t] !== (pattern[chain][t - length[chain]] ^ invert[chain])) wrong++;
      if (wrong == 0) begin
        $display("scan: chain %0d passes %0d bits after %0d cycles", chain, cycles - length[chain], length[chain]);
      end else begin
        automatic int delay = find_delay(chain);
        failures++;
        if (delay < 0)
          $display("scan: chain %0d FAILS, %0d of %0d bits wrong, and the pattern never comes out",
                   chain, wrong, cycles - length[chain]);
        else
          $display("scan: chain %0d FAILS, the pattern comes out after %0d cycles, not %0d",
                   chain, delay, length[chain]);
      end
    end
    if (failures == 0) $display("SCAN PASS: %0d chains", CHAINS);
    else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end
