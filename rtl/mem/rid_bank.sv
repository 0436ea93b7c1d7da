module rid_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data
);

  logic shift_idle;

  assign shift_idle = test_mode & scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .ren_in    (read_enable & ~shift_idle),
    .wen_in    (write_enable & ~shift_idle),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
