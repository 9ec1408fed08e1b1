
  // Each SDFH stage inverts through QN, so a chain of odd length returns the
  // pattern inverted.
  int failures;
  int length;
  bit found;
  bit match;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = CHAINS'({$urandom, $urandom});
      sent[cycle] = scan_in;
      @(posedge clock);
      #1;
      seen[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 1'b0;
      for (length = 1; length <= MAX_CHAIN && !found; length++) begin
        match = 1'b1;
        for (int cycle = length; cycle < CYCLES && match; cycle++) begin
          if (seen[cycle - 1][chain] !== (sent[cycle - length][chain] ^ length[0])) match = 1'b0;
        end
        if (match) begin
          found = 1'b1;
          $display("chain %0d: %0d flops, pattern of %0d bits returned", chain, length, CYCLES);
        end
      end
      if (!found) begin
        $display("FAIL chain %0d: the pattern does not return within %0d flops", chain, MAX_CHAIN);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end
