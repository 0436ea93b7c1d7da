module rid_clk_inv (
  input  logic clk,
  output logic clk_n
);

  INVx2_ASAP7_75t_R u_inv (
    .Y(clk_n),
    .A(clk)
  );

endmodule
