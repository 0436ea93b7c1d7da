module rid_inpipe #(
  parameter int ROUTE_STAGES = 1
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

  logic [511:0] stage_data [ROUTE_STAGES+2];
  logic         stage_valid [ROUTE_STAGES+2];
  logic         stage_ready [ROUTE_STAGES+2];

  assign stage_data[0] = in_data;
  assign stage_valid[0] = in_valid;
  assign in_ready = stage_ready[0];

  // skid stages at the pins and at each route hop
  // every ready is registered one hop away, and the slice's str_ready loads only the last stage
  for (genvar i = 0; i <= ROUTE_STAGES; i++) begin : g_stage
    rid_skid #(
      .WIDTH(512),
      .INVERT(i % 2 == 1)
    ) u_skid (
      .clk(clk),
      .rst_n(rst_n),
      .in_data(stage_data[i]),
      .in_valid(stage_valid[i]),
      .in_ready(stage_ready[i]),
      .out_data(stage_data[i+1]),
      .out_valid(stage_valid[i+1]),
      .out_ready(stage_ready[i+1])
    );
  end

  assign out_data = stage_data[ROUTE_STAGES+1];
  assign out_valid = stage_valid[ROUTE_STAGES+1];
  assign stage_ready[ROUTE_STAGES+1] = out_ready;

endmodule
