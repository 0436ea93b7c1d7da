module rid_inpipe #(
  parameter int EXTRA_STAGES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [511:0] out_data,
  output logic         out_valid,
  input  logic         out_ready
);

  logic [511:0] stage_data [EXTRA_STAGES+1];
  logic         stage_valid [EXTRA_STAGES+1];
  logic         stage_ready [EXTRA_STAGES+2];

  // skid register at the pins
  rid_skid #(
    .WIDTH(512)
  ) u_pin (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(stage_data[0]),
    .out_valid(stage_valid[0]),
    .out_ready(stage_ready[1])
  );

  // route stages: single registers that move whenever the next one takes, so the
  // slice ready ripples back through them within the cycle
  for (genvar i = 1; i <= EXTRA_STAGES; i++) begin : g_stage
    assign stage_ready[i] = ~stage_valid[i] | stage_ready[i+1];

    always_ff @(posedge clk) begin
      if (stage_ready[i]) begin
        stage_data[i] <= stage_data[i-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[i] <= 1'b0;
      end else if (stage_ready[i]) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  assign out_data = stage_data[EXTRA_STAGES];
  assign out_valid = stage_valid[EXTRA_STAGES];
  assign stage_ready[EXTRA_STAGES+1] = out_ready;

endmodule
