module rid_scan_ports (
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic [41:0] scan_in,
  output logic [41:0] scan_out,
  output logic [41:0] chain_in,
  input  logic [41:0] chain_out
);

  // scan_out stays low while scan_en is low, so the chains' last flops reach no output in func mode
  always_ff @(posedge scan_clk) begin
    chain_in <= scan_in;
    scan_out <= scan_en ? chain_out : '0;
  end

endmodule
