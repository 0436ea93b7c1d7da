module rid_skid #(
  parameter int WIDTH = 8,
  parameter bit INVERT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  localparam logic [WIDTH-1:0] MAIN_FLIP = {WIDTH{INVERT}};
  localparam logic [WIDTH-1:0] SPARE_FLIP = {WIDTH{~INVERT}};

  logic [WIDTH-1:0] spare_store;
  logic [WIDTH-1:0] main_store;
  logic             spare_valid;
  logic [WIDTH-1:0] next_data;
  logic             in_take;
  logic             main_load;
  logic             spare_valid_next;

  assign in_take = in_valid & in_ready;
  assign main_load = ~out_valid | out_ready;
  assign spare_valid_next = ~main_load & (spare_valid | in_take);

  // the spare register follows the input while it is empty
  assign next_data = spare_valid ? (spare_store ^ SPARE_FLIP) : in_data;

  // the registers hold opposite polarities and INVERT alternates along a chain, because the
  // kit's scan flops have only an inverted output and each bit would otherwise need an inverter
  always_ff @(posedge clk) begin
    spare_store <= next_data ^ SPARE_FLIP;
    if (main_load) begin
      main_store <= next_data ^ MAIN_FLIP;
    end
  end

  assign out_data = main_store ^ MAIN_FLIP;

  // control
  // cleared asynchronously, so that in_ready is low at the first clk edge of a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      if (main_load) begin
        out_valid <= spare_valid | in_take;
      end
      in_ready <= ~spare_valid_next;
    end
  end

endmodule
