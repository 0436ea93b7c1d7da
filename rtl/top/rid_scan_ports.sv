module rid_scan_ports (
  input  logic        scan_clk,
  input  logic [41:0] scan_in,
  output logic [41:0] scan_out,
  output logic [41:0] chain_in,
  input  logic [41:0] chain_out
);

  always_ff @(posedge scan_clk) begin
    chain_in <= scan_in;
    scan_out <= chain_out;
  end

endmodule
