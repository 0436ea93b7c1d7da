module rid_clk_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic clk_shift,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic test_mode_n;
  logic scan_en_n;
  logic shift_n;
  logic capture_n;
  logic test_clk;
  logic test_n;
  logic func_n;

  INVx1_ASAP7_75t_R u_inv_mode (
    .Y(test_mode_n),
    .A(test_mode)
  );

  INVx1_ASAP7_75t_R u_inv_shift (
    .Y(scan_en_n),
    .A(scan_en)
  );

  // shift pulse or scan clock
  NAND2x1_ASAP7_75t_R u_nand_shift (
    .Y(shift_n),
    .A(clk_shift),
    .B(scan_en)
  );

  NAND2x1_ASAP7_75t_R u_nand_capture (
    .Y(capture_n),
    .A(clk_scan),
    .B(scan_en_n)
  );

  NAND2x1_ASAP7_75t_R u_nand_test (
    .Y(test_clk),
    .A(shift_n),
    .B(capture_n)
  );

  // test or functional clock
  NAND2x1_ASAP7_75t_R u_nand_tsel (
    .Y(test_n),
    .A(test_clk),
    .B(test_mode)
  );

  NAND2x1_ASAP7_75t_R u_nand_fsel (
    .Y(func_n),
    .A(clk_func),
    .B(test_mode_n)
  );

  NAND2x2_ASAP7_75t_R u_nand_out (
    .Y(clk_out),
    .A(test_n),
    .B(func_n)
  );

endmodule
