module rid_rst_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  output logic [5:0] slice_rst_n,
  output logic       core_rst_n
);

  logic       sync_rst_n;
  logic [5:0] stage1_n;
  logic [2:0] stage2_n;
  logic       core_stage1_n;

  rid_sync2 u_sync (
    .clk(clk),
    .d(rst_n),
    .q(sync_rst_n)
  );

  // one stage to every slice, a second one to the back row
  always_ff @(posedge clk) begin
    stage1_n <= {6{sync_rst_n}};
    stage2_n <= {stage1_n[5], stage1_n[3], stage1_n[1]};
    core_stage1_n <= sync_rst_n;
    core_rst_n <= core_stage1_n;
  end

  assign slice_rst_n[0] = stage1_n[0];
  assign slice_rst_n[1] = stage2_n[0];
  assign slice_rst_n[2] = stage1_n[2];
  assign slice_rst_n[3] = stage2_n[1];
  assign slice_rst_n[4] = stage1_n[4];
  assign slice_rst_n[5] = stage2_n[2];

endmodule
