module rid_skid #(
  parameter int WIDTH = 8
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

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic [WIDTH-1:0] next_data;
  logic             in_take;
  logic             main_load;
  logic             spare_valid_next;

  assign in_take = in_valid & in_ready;
  assign main_load = ~out_valid | out_ready;
  assign spare_valid_next = ~main_load & (spare_valid | in_take);

  // the spare register follows the input while it is empty
  assign next_data = spare_valid ? spare_data : in_data;

  always_ff @(posedge clk) begin
    spare_data <= next_data;
    if (main_load) begin
      out_data <= next_data;
    end
  end

  // control
  always_ff @(posedge clk) begin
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
