module rid_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]  store [DEPTH];
  logic [PTR_BITS:0] write_ptr;
  logic [PTR_BITS:0] read_ptr;

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr[PTR_BITS-1:0]] <= push_data;
    end
  end

  // depth is a power of two, and the extra pointer bit tells full from empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  assign head = store[read_ptr[PTR_BITS-1:0]];
  assign empty = write_ptr == read_ptr;

endmodule
