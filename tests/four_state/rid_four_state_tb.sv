`timescale 1ns / 1ps

module rid_four_state_tb;

  localparam int LANES = 12;

  logic clk;
  logic scan_clk;
  logic rst_n;
  logic [511:0] str_data;
  logic str_valid;
  logic [5:0] top_valid;
  logic top_q_valid;
  logic dr_ready;
  logic q_valid;
  logic [1:0] q_op;
  logic [31:0] q_arg;
  logic [7:0] q_tag;
  logic q_rsp_ready;
  logic wp_ready;
  bit checking;
  int unknowns;
  int samples;
  int reset_edges;
  int reset_faults;

  // slice

  wire s_str_ready;
  wire [32*LANES-1:0] s_dr_data;
  wire [LANES-1:0] s_dr_mask;
  wire [39:0] s_dr_addr;
  wire s_dr_last;
  wire s_dr_valid;
  wire s_qi_ready;
  wire s_qo_valid;
  wire [7:0] s_qo_tag;
  wire [31:0] s_qo_data;
  wire s_qo_err;
  wire [5:0] s_scan_out;

  rid_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .str_data(str_data),
    .str_valid(str_valid),
    .str_ready(s_str_ready),
    .dr_data(s_dr_data),
    .dr_mask(s_dr_mask),
    .dr_addr(s_dr_addr),
    .dr_last(s_dr_last),
    .dr_valid(s_dr_valid),
    .dr_ready(dr_ready),
    .qi_valid(q_valid),
    .qi_ready(s_qi_ready),
    .qi_op(q_op),
    .qi_arg(q_arg),
    .qi_tag(q_tag),
    .qo_valid(s_qo_valid),
    .qo_tag(s_qo_tag),
    .qo_data(s_qo_data),
    .qo_err(s_qo_err),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(6'd0),
    .scan_out(s_scan_out)
  );

  // top

  wire [5:0] t_str_ready;
  wire [511:0] t_wp_data[4];
  wire [39:0] t_wp_addr[4];
  wire [15:0] t_wp_strb[4];
  wire [3:0] t_wp_valid;
  wire t_q_req_ready;
  wire t_q_rsp_valid;
  wire [7:0] t_q_rsp_tag;
  wire [31:0] t_q_rsp_data;
  wire t_q_rsp_err;
  wire [41:0] t_scan_out;

  bochnia_rid u_top (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(42'd0),
    .scan_out(t_scan_out),
    .str0_data(str_data),
    .str0_valid(top_valid[0]),
    .str0_ready(t_str_ready[0]),
    .str1_data(str_data),
    .str1_valid(top_valid[1]),
    .str1_ready(t_str_ready[1]),
    .str2_data(str_data),
    .str2_valid(top_valid[2]),
    .str2_ready(t_str_ready[2]),
    .str3_data(str_data),
    .str3_valid(top_valid[3]),
    .str3_ready(t_str_ready[3]),
    .str4_data(str_data),
    .str4_valid(top_valid[4]),
    .str4_ready(t_str_ready[4]),
    .str5_data(str_data),
    .str5_valid(top_valid[5]),
    .str5_ready(t_str_ready[5]),
    .wp0_data(t_wp_data[0]),
    .wp0_addr(t_wp_addr[0]),
    .wp0_strb(t_wp_strb[0]),
    .wp0_valid(t_wp_valid[0]),
    .wp0_ready(wp_ready),
    .wp1_data(t_wp_data[1]),
    .wp1_addr(t_wp_addr[1]),
    .wp1_strb(t_wp_strb[1]),
    .wp1_valid(t_wp_valid[1]),
    .wp1_ready(wp_ready),
    .wp2_data(t_wp_data[2]),
    .wp2_addr(t_wp_addr[2]),
    .wp2_strb(t_wp_strb[2]),
    .wp2_valid(t_wp_valid[2]),
    .wp2_ready(wp_ready),
    .wp3_data(t_wp_data[3]),
    .wp3_addr(t_wp_addr[3]),
    .wp3_strb(t_wp_strb[3]),
    .wp3_valid(t_wp_valid[3]),
    .wp3_ready(wp_ready),
    .q_req_valid(top_q_valid),
    .q_req_ready(t_q_req_ready),
    .q_req_slice(q_tag[2:0]),
    .q_req_op(q_op),
    .q_req_arg(q_arg),
    .q_req_tag(q_tag),
    .q_rsp_valid(t_q_rsp_valid),
    .q_rsp_ready(q_rsp_ready),
    .q_rsp_tag(t_q_rsp_tag),
    .q_rsp_data(t_q_rsp_data),
    .q_rsp_err(t_q_rsp_err)
  );

  wire [7:0] slice_controls = {s_str_ready, s_dr_valid, s_dr_last, s_qi_ready, s_qo_valid, s_qo_err, 2'b00};
  wire [15:0] top_controls = {t_str_ready, t_wp_valid, t_q_req_ready, t_q_rsp_valid, t_q_rsp_err, 3'b000};

  initial begin
    clk = 1'b0;
    forever #0.357 clk = ~clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // controls are judged on every falling edge once both resets have acted

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(slice_controls)) begin
        unknowns++;
        $error("slice controls unknown: str_ready %b dr_valid %b dr_last %b qi_ready %b qo_valid %b qo_err %b",
               s_str_ready, s_dr_valid, s_dr_last, s_qi_ready, s_qo_valid, s_qo_err);
      end
      if ($isunknown(top_controls)) begin
        unknowns++;
        $error("top controls unknown: str_ready %b wp_valid %b q_req_ready %b q_rsp_valid %b q_rsp_err %b",
               t_str_ready, t_wp_valid, t_q_req_ready, t_q_rsp_valid, t_q_rsp_err);
      end
    end
  end

  // the top's ports are closed at every rising edge that samples rst_n low, from the first edge on power-up
  // rst_n goes from unknown to 0 at time 0, which the asynchronous clears take as a falling edge

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edges++;
      if (t_str_ready !== '0 || t_q_req_ready !== 1'b0 || t_wp_valid !== '0 || t_q_rsp_valid !== 1'b0) begin
        reset_faults++;
        $error("rising edge %0d with rst_n low: str_ready %b q_req_ready %b wp_valid %b q_rsp_valid %b", reset_edges,
               t_str_ready, t_q_req_ready, t_wp_valid, t_q_rsp_valid);
      end
    end
  end

  // a directory job and a dense job, then queries of every kind

  task automatic send(logic [511:0] word);
    str_data <= word;
    str_valid <= 1'b1;
    do @(posedge clk); while (s_str_ready !== 1'b1);
    str_valid <= 1'b0;
    for (int s = 0; s < 6; s++) begin
      top_valid[s] <= 1'b1;
      do @(posedge clk); while (t_str_ready[s] !== 1'b1);
      top_valid[s] <= 1'b0;
    end
  endtask

  task automatic ask(int i);
    q_op <= i[1:0];
    q_arg <= i % 5;
    q_tag <= i[7:0];
    q_valid <= 1'b1;
    do @(posedge clk); while (s_qi_ready !== 1'b1);
    q_valid <= 1'b0;
    top_q_valid <= 1'b1;
    do @(posedge clk); while (t_q_req_ready !== 1'b1);
    top_q_valid <= 1'b0;
  endtask

  // the top is offered a word on every stream and a request while the registers are still unknown
  initial begin
    rst_n = 1'b0;
    str_data = '0;
    str_valid = 1'b0;
    top_valid = '1;
    top_q_valid = 1'b1;
    dr_ready = 1'b1;
    wp_ready = 1'b1;
    q_valid = 1'b0;
    q_op = '0;
    q_arg = '0;
    q_tag = '0;
    q_rsp_ready = 1'b1;
    checking = 1'b0;
    unknowns = 0;
    samples = 0;
    reset_edges = 0;
    reset_faults = 0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    top_valid <= '0;
    top_q_valid <= 1'b0;
    @(posedge clk);
    $display("four-state: %0d rising edges with rst_n low, %0d with a top port open", reset_edges, reset_faults);
    if (reset_edges != 20) $error("%0d rising edges with rst_n low checked, 20 expected", reset_edges);
    checking = 1'b1;
    repeat (20) @(posedge clk);

    send({408'd0, 40'h10_0000_0040, 32'd1000, 24'd3, 8'h11});
    for (int w = 0; w < 3; w++) send({16{32'h0101_8421 + w}});
    send({408'd0, 40'h20_0000_0000, 32'd0, 24'd2, 8'h01});
    send({16{32'hdead_beef}});
    send('1);

    for (int i = 0; i < 24; i++) begin
      ask(i);
      repeat (30) @(posedge clk);
    end
    repeat (200) @(posedge clk);

    $display("four-state: %0d samples, %0d with unknown controls", samples, unknowns);
    if (unknowns != 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
