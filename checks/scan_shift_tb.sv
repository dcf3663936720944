// Shifts a pseudo-random pattern through every scan chain of the final netlist and compares it at the scan outputs.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;  // compared bits beyond the longest chain's fill

  logic scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs that are left open read as zero and play no part while scan_en is high.
  gather_engine dut (
    .mclk      (scan_clock),
    .fclk      (scan_clock),
    .rclk      (scan_clock),
    .mrst_n    (1'b1),
    .frst_n    (1'b1),
    .rrst_n    (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int report;
  string report_path;
  real scan_period_ns = 10.0;  // 100 MHz unless +scan_period_ns gives another

  // CHAINS FROM THE NETLIST TRACE
  initial begin
    int longest;
    int cycles;
    logic [31:0] lfsr [CHAINS];

    if (!$value$plusargs("report=%s", report_path)) report_path = "/dev/stdout";
    void'($value$plusargs("scan_period_ns=%f", scan_period_ns));
    report = $fopen(report_path, "a");
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", c), invert[c]) || length[c] < 1) begin
        $fdisplay(report, "chain %0d: no length or polarity given  FAIL", c);
        $fatal(1, "chain %0d has no length", c);
      end
      longest = length[c] > longest ? length[c] : longest;
      lfsr[c] = 32'hace1_0001 + 32'(c) * 32'h9e37_79b9;
      first_mismatch[c] = -1;
    end
    cycles = longest + EXTRA_BITS;

    // SHIFT
    // After edge m the scan output holds the bit driven before edge m - length + 1.
    for (int m = 0; m < cycles; m++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        pattern[c].push_back(lfsr[c][0]);
        scan_in[c] = lfsr[c][0];
      end
      #(scan_period_ns / 2.0) scan_clock = 1'b1;
      #(scan_period_ns / 2.0) scan_clock = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (m >= length[c] - 1) begin
          compared[c]++;
          if (scan_out[c] !== (pattern[c][m - length[c] + 1] ^ invert[c])) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) first_mismatch[c] = m;
          end
        end
      end
    end

    // RESULTS
    for (int c = 0; c < CHAINS; c++) begin
      $fdisplay(report, "shift chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches%0s  %0s",
                c, length[c], invert[c] ? "inverting" : "not inverting", compared[c], mismatches[c],
                mismatches[c] ? $sformatf(" from cycle %0d", first_mismatch[c]) : "",
                mismatches[c] || compared[c] < EXTRA_BITS ? "FAIL" : "PASS");
    end
    $fclose(report);
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] || compared[c] < EXTRA_BITS) $fatal(1, "chain %0d failed", c);
    end
    $finish;
  end

endmodule
