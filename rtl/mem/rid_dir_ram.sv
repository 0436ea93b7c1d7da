module rid_dir_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic shift_idle;

  assign shift_idle = test_mode & scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~shift_idle),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
