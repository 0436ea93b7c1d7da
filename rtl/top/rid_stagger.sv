module rid_stagger (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic shift_clk_g0,
  output logic shift_clk_g1,
  output logic shift_clk_g2
);

  logic       sync_rst_n;
  logic       scan_clk_sync;
  logic       scan_clk_prev;
  logic [7:1] delay;
  logic       shift_mode;
  logic       start;
  logic       enable_g1;
  logic       enable_g2;
  logic       clk_n;

  rid_sync2 u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(sync_rst_n)
  );

  rid_sync2 u_scan_sync (
    .clk(clk),
    .d(scan_clk),
    .q(scan_clk_sync)
  );

  assign shift_mode = test_mode & scan_en;

  // the previous value resets high, so a scan clock that is high at reset release starts nothing
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      scan_clk_prev <= 1'b1;
      delay <= '0;
    end else begin
      scan_clk_prev <= scan_clk_sync;
      delay <= {delay[6:1], start};
    end
  end

  // group 0 pulses now, group 1 on the falling edge 3.5 cycles later and group 2 7 cycles later
  assign start = scan_clk_sync & ~scan_clk_prev & shift_mode & sync_rst_n;
  assign enable_g1 = delay[4] & shift_mode;
  assign enable_g2 = delay[7] & shift_mode;

  rid_clk_inv u_clk_inv (
    .clk(clk),
    .clk_n(clk_n)
  );

  // test enables stay low, because a gate opened by scan_en would pass every clk pulse
  rid_clk_gate u_gate_g0 (
    .clk(clk),
    .enable(start),
    .test_enable(1'b0),
    .clk_gated(shift_clk_g0)
  );

  rid_clk_gate u_gate_g1 (
    .clk(clk_n),
    .enable(enable_g1),
    .test_enable(1'b0),
    .clk_gated(shift_clk_g1)
  );

  rid_clk_gate u_gate_g2 (
    .clk(clk),
    .enable(enable_g2),
    .test_enable(1'b0),
    .clk_gated(shift_clk_g2)
  );

endmodule
