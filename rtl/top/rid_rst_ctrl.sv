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

  rid_rst_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .q(sync_rst_n)
  );

  // one stage to every slice, a second one to the back row
  // each stage clears from the flop that feeds it, so a fall of rst_n closes every port before the next clk edge,
  // while the rise still takes one clk edge a stage
  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      stage1_n <= '0;
      core_stage1_n <= 1'b0;
    end else begin
      stage1_n <= {6{sync_rst_n}};
      core_stage1_n <= sync_rst_n;
    end
  end

  for (genvar row = 0; row < 3; row++) begin : g_back
    always_ff @(posedge clk or negedge stage1_n[2*row+1]) begin
      if (!stage1_n[2*row+1]) begin
        stage2_n[row] <= 1'b0;
      end else begin
        stage2_n[row] <= stage1_n[2*row+1];
      end
    end
  end

  always_ff @(posedge clk or negedge core_stage1_n) begin
    if (!core_stage1_n) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= core_stage1_n;
    end
  end

  assign slice_rst_n[0] = stage1_n[0];
  assign slice_rst_n[1] = stage2_n[0];
  assign slice_rst_n[2] = stage1_n[2];
  assign slice_rst_n[3] = stage2_n[1];
  assign slice_rst_n[4] = stage1_n[4];
  assign slice_rst_n[5] = stage2_n[2];

endmodule
