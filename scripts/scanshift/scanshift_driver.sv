// Shifts a pseudo-random pattern into every scan chain at once and checks each scan_out after its chain's length.
module scanshift_driver #(
  parameter int CHAINS = 16
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int COMPARED_BITS = 256;    // bits checked at every scan_out

  int lengths[CHAINS];
  bit inverted[CHAINS];
  int mismatches[CHAINS];
  longint first_mismatch[CHAINS];
  int longest;
  int errors;

  // Bit k of chain c's pattern, a hash of both
  function automatic bit pattern(input int chain, input longint k);
    longint unsigned value;
    value = (longint'(chain) << 40) ^ k ^ 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    value = value ^ (value >> 31);
    return value[17];
  endfunction

  initial begin
    int count;
    scan_in = '0;
    errors = 0;
    longest = 0;
    if (!$value$plusargs("chains=%d", count) || (count != CHAINS)) begin
      $display("SCANSHIFT FAIL: +chains=%0d given, the harness has %0d chains", count, CHAINS);
      $error("scan shift: chain table does not fit the harness");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), lengths[c])
          || !$value$plusargs($sformatf("invert%0d=%%d", c), invert) || (lengths[c] < 1)) begin
        $display("SCANSHIFT FAIL: no length or polarity for chain %0d", c);
        $error("scan shift: chain table incomplete");
        $finish;
      end
      inverted[c] = (invert != 0);
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      if (lengths[c] > longest) begin
        longest = lengths[c];
      end
    end

    // Before edge k, scan_out shows the bit that entered before edge k - length
    for (longint k = 0; k < longest + COMPARED_BITS; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if ((k >= lengths[c]) && (k < lengths[c] + COMPARED_BITS)) begin
          if (scan_out[c] !== (pattern(c, k - lengths[c]) ^ inverted[c])) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = k;
            end
          end
        end
        scan_in[c] = pattern(c, k);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0) begin
        errors++;
        $display("chain %0d: length %0d, %0d of %0d bits wrong at scan_out, the first at shift cycle %0d",
                 c, lengths[c], mismatches[c], COMPARED_BITS, first_mismatch[c]);
      end else begin
        $display("chain %0d: length %0d, %0d bits shifted through, %0s at scan_out", c, lengths[c], COMPARED_BITS,
                 inverted[c] ? "inverted" : "true");
      end
    end
    if (errors == 0) begin
      $display("SCANSHIFT PASS: %0d chains, %0d shift cycles", CHAINS, longest + COMPARED_BITS);
    end else begin
      $display("SCANSHIFT FAIL: %0d of %0d chains", errors, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
