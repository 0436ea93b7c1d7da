module rid_rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic q
);

  logic meta;

  // both stages clear as soon as rst_n falls, and its rise still takes two clk edges to reach q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= rst_n;
      q <= meta;
    end
  end

endmodule
