module rid_qport #(
  parameter bit ROUTE_STAGE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [1:0]  req_op,
  input  logic [31:0] req_arg,
  input  logic [7:0]  req_tag,
  output logic        rsp_valid,
  output logic [7:0]  rsp_tag,
  output logic [31:0] rsp_data,
  output logic        rsp_err,
  output logic        qi_valid,
  input  logic        qi_ready,
  output logic [1:0]  qi_op,
  output logic [31:0] qi_arg,
  output logic [7:0]  qi_tag,
  input  logic        qo_valid,
  input  logic [7:0]  qo_tag,
  input  logic [31:0] qo_data,
  input  logic        qo_err
);

  localparam int REQ_BITS = 2 + 32 + 8;
  localparam int RSP_BITS = 8 + 32 + 1;

  logic                near_req_valid;
  logic [REQ_BITS-1:0] near_req;
  logic                near_rsp_valid;
  logic [RSP_BITS-1:0] near_rsp;

  // request route stage
  if (ROUTE_STAGE) begin : g_route
    logic                route_req_valid;
    logic [REQ_BITS-1:0] route_req;
    logic                route_rsp_valid;
    logic [RSP_BITS-1:0] route_rsp;

    always_ff @(posedge clk) begin
      route_req <= {req_op, req_arg, req_tag};
      route_rsp <= near_rsp;
      if (!rst_n) begin
        route_req_valid <= 1'b0;
        route_rsp_valid <= 1'b0;
      end else begin
        route_req_valid <= req_valid;
        route_rsp_valid <= near_rsp_valid;
      end
    end

    assign near_req_valid = route_req_valid;
    assign near_req = route_req;
    assign rsp_valid = route_rsp_valid;
    assign {rsp_tag, rsp_data, rsp_err} = route_rsp;
  end else begin : g_direct
    assign near_req_valid = req_valid;
    assign near_req = {req_op, req_arg, req_tag};
    assign rsp_valid = near_rsp_valid;
    assign {rsp_tag, rsp_data, rsp_err} = near_rsp;
  end

  // request registers at the slice pins, held until the slice takes them
  always_ff @(posedge clk) begin
    if (near_req_valid) begin
      {qi_op, qi_arg, qi_tag} <= near_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qi_valid <= 1'b0;
    end else if (near_req_valid) begin
      qi_valid <= 1'b1;
    end else if (qi_ready) begin
      qi_valid <= 1'b0;
    end
  end

  // response capture at the slice pins
  always_ff @(posedge clk) begin
    if (qo_valid) begin
      near_rsp <= {qo_tag, qo_data, qo_err};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_rsp_valid <= 1'b0;
    end else begin
      near_rsp_valid <= qo_valid;
    end
  end

endmodule
