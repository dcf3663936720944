// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic scan_mode_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // SCAN BYPASS
  // The reset port drives the domain directly in scan mode, so shift never sees a synchronizer.
  // The bypass is built from kit cells that synthesis keeps whole: a mux merged into the logic
  // behind it gains a consensus term through which the raw reset reaches every flop of the
  // domain, even with scan_mode held at 0.
  INVx1_ASAP7_75t_R u_select_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
