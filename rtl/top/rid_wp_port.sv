module rid_wp_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [15:0]  in_strb,
  input  logic [33:0]  in_addr,
  input  logic [2:0]   in_slice,
  input  logic [3:0]   in_seq,
  output logic [511:0] wp_data,
  output logic [39:0]  wp_addr,
  output logic [15:0]  wp_strb,
  output logic         wp_valid,
  input  logic         wp_ready,
  output logic         accept_valid,
  output logic [2:0]   accept_slice,
  output logic [3:0]   accept_seq
);

  localparam int ENTRY_BITS = 512 + 16 + 34 + 3 + 4;

  logic [ENTRY_BITS-1:0] in_entry;
  logic [ENTRY_BITS-1:0] entry0;
  logic [ENTRY_BITS-1:0] spare;
  logic                  spare_valid;
  logic                  head_valid;
  logic                  advance;
  logic                  pop;

  assign in_entry = {in_seq, in_slice, in_addr, in_strb, in_data};
  assign in_ready = ~spare_valid;

  // the ready pin only decides whether entry 0 holds, so the spare is written from flops alone
  assign pop = head_valid & wp_ready;
  assign advance = ~head_valid | wp_ready;

  always_ff @(posedge clk) begin
    if (advance) begin
      entry0 <= spare_valid ? spare : in_entry;
    end
    if (in_valid) begin
      spare <= in_entry;
    end
  end

  // head_valid copies wp_valid for the internal loads, so the pin register drives the pin alone
  // cleared asynchronously, so that no line is offered at the first clk edge of a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wp_valid <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (advance) begin
        wp_valid <= spare_valid | in_valid;
        head_valid <= spare_valid | in_valid;
      end
      spare_valid <= ~advance & (spare_valid | in_valid);
    end
  end

  assign wp_data = entry0[511:0];
  assign wp_strb = entry0[527:512];
  assign wp_addr = {entry0[561:528], 6'd0};

  // accepted lines go back to the done count of their slice
  always_ff @(posedge clk) begin
    accept_slice <= entry0[564:562];
    accept_seq <= entry0[568:565];
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= pop;
    end
  end

endmodule
