module bochnia_rid (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [41:0]  scan_in,
  output logic [41:0]  scan_out,
  input  logic [511:0] str0_data,
  input  logic         str0_valid,
  output logic         str0_ready,
  input  logic [511:0] str1_data,
  input  logic         str1_valid,
  output logic         str1_ready,
  input  logic [511:0] str2_data,
  input  logic         str2_valid,
  output logic         str2_ready,
  input  logic [511:0] str3_data,
  input  logic         str3_valid,
  output logic         str3_ready,
  input  logic [511:0] str4_data,
  input  logic         str4_valid,
  output logic         str4_ready,
  input  logic [511:0] str5_data,
  input  logic         str5_valid,
  output logic         str5_ready,
  output logic [511:0] wp0_data,
  output logic [39:0]  wp0_addr,
  output logic [15:0]  wp0_strb,
  output logic         wp0_valid,
  input  logic         wp0_ready,
  output logic [511:0] wp1_data,
  output logic [39:0]  wp1_addr,
  output logic [15:0]  wp1_strb,
  output logic         wp1_valid,
  input  logic         wp1_ready,
  output logic [511:0] wp2_data,
  output logic [39:0]  wp2_addr,
  output logic [15:0]  wp2_strb,
  output logic         wp2_valid,
  input  logic         wp2_ready,
  output logic [511:0] wp3_data,
  output logic [39:0]  wp3_addr,
  output logic [15:0]  wp3_strb,
  output logic         wp3_valid,
  input  logic         wp3_ready,
  input  logic         q_req_valid,
  output logic         q_req_ready,
  input  logic [2:0]   q_req_slice,
  input  logic [1:0]   q_req_op,
  input  logic [31:0]  q_req_arg,
  input  logic [7:0]   q_req_tag,
  output logic         q_rsp_valid,
  input  logic         q_rsp_ready,
  output logic [7:0]   q_rsp_tag,
  output logic [31:0]  q_rsp_data,
  output logic         q_rsp_err
);

  localparam int LANES = 12;

  logic                  clk_g0;
  logic                  clk_g1;
  logic                  clk_g2;
  logic                  shift_clk_g0;
  logic                  shift_clk_g1;
  logic                  shift_clk_g2;
  logic [5:0]            slice_rst_n;
  logic                  core_rst_n;
  logic [41:0]           chain_in;
  logic [41:0]           chain_out;

  logic [511:0]          str_data [6];
  logic [5:0]            str_valid;
  logic [5:0]            str_ready;
  logic [511:0]          pipe_data [6];
  logic [5:0]            pipe_valid;
  logic [5:0]            pipe_ready;

  logic [6*32*LANES-1:0] dr_data;
  logic [6*LANES-1:0]    dr_mask;
  logic [6*40-1:0]       dr_addr;
  logic [5:0]            dr_last;
  logic [5:0]            dr_valid;
  logic [5:0]            dr_ready;
  logic [4*512-1:0]      wp_data;
  logic [4*40-1:0]       wp_addr;
  logic [4*16-1:0]       wp_strb;
  logic [3:0]            wp_valid;
  logic [3:0]            wp_ready;
  logic [6*32-1:0]       done_count;

  logic [5:0]            qi_valid;
  logic [5:0]            qi_ready;
  logic [6*2-1:0]        qi_op;
  logic [6*32-1:0]       qi_arg;
  logic [6*8-1:0]        qi_tag;
  logic [5:0]            qo_valid;
  logic [6*8-1:0]        qo_tag;
  logic [6*32-1:0]       qo_data;
  logic [5:0]            qo_err;

  // shift pulses and group clock roots
  rid_stagger u_stagger (
    .clk(clk),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .shift_clk_g0(shift_clk_g0),
    .shift_clk_g1(shift_clk_g1),
    .shift_clk_g2(shift_clk_g2)
  );

  rid_clk_mux u_gmux0 (
    .clk_func(clk),
    .clk_scan(scan_clk),
    .clk_shift(shift_clk_g0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(clk_g0)
  );

  rid_clk_mux u_gmux1 (
    .clk_func(clk),
    .clk_scan(scan_clk),
    .clk_shift(shift_clk_g1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(clk_g1)
  );

  rid_clk_mux u_gmux2 (
    .clk_func(clk),
    .clk_scan(scan_clk),
    .clk_shift(shift_clk_g2),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(clk_g2)
  );

  // resets
  rid_rst_ctrl u_rst_ctrl (
    .clk(clk_g0),
    .rst_n(rst_n),
    .slice_rst_n(slice_rst_n),
    .core_rst_n(core_rst_n)
  );

  // scan port registers
  rid_scan_ports u_scan_ports (
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .chain_in(chain_in),
    .chain_out(chain_out)
  );

  // the top's own chains are stitched in the layout
  assign chain_out[5:0] = chain_in[5:0];

  // streams
  assign str_data[0] = str0_data;
  assign str_data[1] = str1_data;
  assign str_data[2] = str2_data;
  assign str_data[3] = str3_data;
  assign str_data[4] = str4_data;
  assign str_data[5] = str5_data;
  assign str_valid[0] = str0_valid;
  assign str_valid[1] = str1_valid;
  assign str_valid[2] = str2_valid;
  assign str_valid[3] = str3_valid;
  assign str_valid[4] = str4_valid;
  assign str_valid[5] = str5_valid;
  assign str0_ready = str_ready[0];
  assign str1_ready = str_ready[1];
  assign str2_ready = str_ready[2];
  assign str3_ready = str_ready[3];
  assign str4_ready = str_ready[4];
  assign str5_ready = str_ready[5];

  rid_inpipe #(
    .ROUTE_STAGES(1)
  ) u_inpipe0 (
    .clk(clk_g0),
    .rst_n(slice_rst_n[0]),
    .in_data(str_data[0]),
    .in_valid(str_valid[0]),
    .in_ready(str_ready[0]),
    .out_data(pipe_data[0]),
    .out_valid(pipe_valid[0]),
    .out_ready(pipe_ready[0])
  );

  rid_inpipe #(
    .ROUTE_STAGES(2)
  ) u_inpipe1 (
    .clk(clk_g0),
    .rst_n(slice_rst_n[1]),
    .in_data(str_data[1]),
    .in_valid(str_valid[1]),
    .in_ready(str_ready[1]),
    .out_data(pipe_data[1]),
    .out_valid(pipe_valid[1]),
    .out_ready(pipe_ready[1])
  );

  rid_inpipe #(
    .ROUTE_STAGES(1)
  ) u_inpipe2 (
    .clk(clk_g0),
    .rst_n(slice_rst_n[2]),
    .in_data(str_data[2]),
    .in_valid(str_valid[2]),
    .in_ready(str_ready[2]),
    .out_data(pipe_data[2]),
    .out_valid(pipe_valid[2]),
    .out_ready(pipe_ready[2])
  );

  rid_inpipe #(
    .ROUTE_STAGES(2)
  ) u_inpipe3 (
    .clk(clk_g0),
    .rst_n(slice_rst_n[3]),
    .in_data(str_data[3]),
    .in_valid(str_valid[3]),
    .in_ready(str_ready[3]),
    .out_data(pipe_data[3]),
    .out_valid(pipe_valid[3]),
    .out_ready(pipe_ready[3])
  );

  rid_inpipe #(
    .ROUTE_STAGES(1)
  ) u_inpipe4 (
    .clk(clk_g0),
    .rst_n(slice_rst_n[4]),
    .in_data(str_data[4]),
    .in_valid(str_valid[4]),
    .in_ready(str_ready[4]),
    .out_data(pipe_data[4]),
    .out_valid(pipe_valid[4]),
    .out_ready(pipe_ready[4])
  );

  rid_inpipe #(
    .ROUTE_STAGES(2)
  ) u_inpipe5 (
    .clk(clk_g0),
    .rst_n(slice_rst_n[5]),
    .in_data(str_data[5]),
    .in_valid(str_valid[5]),
    .in_ready(str_ready[5]),
    .out_data(pipe_data[5]),
    .out_valid(pipe_valid[5]),
    .out_ready(pipe_ready[5])
  );

  // slices by shift group
  rid_slice u_slice0 (
    .clk(clk_g0),
    .rst_n(slice_rst_n[0]),
    .str_data(pipe_data[0]),
    .str_valid(pipe_valid[0]),
    .str_ready(pipe_ready[0]),
    .dr_data(dr_data[32*LANES*0 +: 32*LANES]),
    .dr_mask(dr_mask[LANES*0 +: LANES]),
    .dr_addr(dr_addr[40*0 +: 40]),
    .dr_last(dr_last[0]),
    .dr_valid(dr_valid[0]),
    .dr_ready(dr_ready[0]),
    .qi_valid(qi_valid[0]),
    .qi_ready(qi_ready[0]),
    .qi_op(qi_op[2*0 +: 2]),
    .qi_arg(qi_arg[32*0 +: 32]),
    .qi_tag(qi_tag[8*0 +: 8]),
    .qo_valid(qo_valid[0]),
    .qo_tag(qo_tag[8*0 +: 8]),
    .qo_data(qo_data[32*0 +: 32]),
    .qo_err(qo_err[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(chain_in[6 +: 6]),
    .scan_out(chain_out[6 +: 6])
  );

  rid_slice u_slice1 (
    .clk(clk_g0),
    .rst_n(slice_rst_n[1]),
    .str_data(pipe_data[1]),
    .str_valid(pipe_valid[1]),
    .str_ready(pipe_ready[1]),
    .dr_data(dr_data[32*LANES*1 +: 32*LANES]),
    .dr_mask(dr_mask[LANES*1 +: LANES]),
    .dr_addr(dr_addr[40*1 +: 40]),
    .dr_last(dr_last[1]),
    .dr_valid(dr_valid[1]),
    .dr_ready(dr_ready[1]),
    .qi_valid(qi_valid[1]),
    .qi_ready(qi_ready[1]),
    .qi_op(qi_op[2*1 +: 2]),
    .qi_arg(qi_arg[32*1 +: 32]),
    .qi_tag(qi_tag[8*1 +: 8]),
    .qo_valid(qo_valid[1]),
    .qo_tag(qo_tag[8*1 +: 8]),
    .qo_data(qo_data[32*1 +: 32]),
    .qo_err(qo_err[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(chain_in[12 +: 6]),
    .scan_out(chain_out[12 +: 6])
  );

  rid_slice u_slice2 (
    .clk(clk_g1),
    .rst_n(slice_rst_n[2]),
    .str_data(pipe_data[2]),
    .str_valid(pipe_valid[2]),
    .str_ready(pipe_ready[2]),
    .dr_data(dr_data[32*LANES*2 +: 32*LANES]),
    .dr_mask(dr_mask[LANES*2 +: LANES]),
    .dr_addr(dr_addr[40*2 +: 40]),
    .dr_last(dr_last[2]),
    .dr_valid(dr_valid[2]),
    .dr_ready(dr_ready[2]),
    .qi_valid(qi_valid[2]),
    .qi_ready(qi_ready[2]),
    .qi_op(qi_op[2*2 +: 2]),
    .qi_arg(qi_arg[32*2 +: 32]),
    .qi_tag(qi_tag[8*2 +: 8]),
    .qo_valid(qo_valid[2]),
    .qo_tag(qo_tag[8*2 +: 8]),
    .qo_data(qo_data[32*2 +: 32]),
    .qo_err(qo_err[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(chain_in[18 +: 6]),
    .scan_out(chain_out[18 +: 6])
  );

  rid_slice u_slice3 (
    .clk(clk_g1),
    .rst_n(slice_rst_n[3]),
    .str_data(pipe_data[3]),
    .str_valid(pipe_valid[3]),
    .str_ready(pipe_ready[3]),
    .dr_data(dr_data[32*LANES*3 +: 32*LANES]),
    .dr_mask(dr_mask[LANES*3 +: LANES]),
    .dr_addr(dr_addr[40*3 +: 40]),
    .dr_last(dr_last[3]),
    .dr_valid(dr_valid[3]),
    .dr_ready(dr_ready[3]),
    .qi_valid(qi_valid[3]),
    .qi_ready(qi_ready[3]),
    .qi_op(qi_op[2*3 +: 2]),
    .qi_arg(qi_arg[32*3 +: 32]),
    .qi_tag(qi_tag[8*3 +: 8]),
    .qo_valid(qo_valid[3]),
    .qo_tag(qo_tag[8*3 +: 8]),
    .qo_data(qo_data[32*3 +: 32]),
    .qo_err(qo_err[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(chain_in[24 +: 6]),
    .scan_out(chain_out[24 +: 6])
  );

  rid_slice u_slice4 (
    .clk(clk_g2),
    .rst_n(slice_rst_n[4]),
    .str_data(pipe_data[4]),
    .str_valid(pipe_valid[4]),
    .str_ready(pipe_ready[4]),
    .dr_data(dr_data[32*LANES*4 +: 32*LANES]),
    .dr_mask(dr_mask[LANES*4 +: LANES]),
    .dr_addr(dr_addr[40*4 +: 40]),
    .dr_last(dr_last[4]),
    .dr_valid(dr_valid[4]),
    .dr_ready(dr_ready[4]),
    .qi_valid(qi_valid[4]),
    .qi_ready(qi_ready[4]),
    .qi_op(qi_op[2*4 +: 2]),
    .qi_arg(qi_arg[32*4 +: 32]),
    .qi_tag(qi_tag[8*4 +: 8]),
    .qo_valid(qo_valid[4]),
    .qo_tag(qo_tag[8*4 +: 8]),
    .qo_data(qo_data[32*4 +: 32]),
    .qo_err(qo_err[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(chain_in[30 +: 6]),
    .scan_out(chain_out[30 +: 6])
  );

  rid_slice u_slice5 (
    .clk(clk_g2),
    .rst_n(slice_rst_n[5]),
    .str_data(pipe_data[5]),
    .str_valid(pipe_valid[5]),
    .str_ready(pipe_ready[5]),
    .dr_data(dr_data[32*LANES*5 +: 32*LANES]),
    .dr_mask(dr_mask[LANES*5 +: LANES]),
    .dr_addr(dr_addr[40*5 +: 40]),
    .dr_last(dr_last[5]),
    .dr_valid(dr_valid[5]),
    .dr_ready(dr_ready[5]),
    .qi_valid(qi_valid[5]),
    .qi_ready(qi_ready[5]),
    .qi_op(qi_op[2*5 +: 2]),
    .qi_arg(qi_arg[32*5 +: 32]),
    .qi_tag(qi_tag[8*5 +: 8]),
    .qo_valid(qo_valid[5]),
    .qo_tag(qo_tag[8*5 +: 8]),
    .qo_data(qo_data[32*5 +: 32]),
    .qo_err(qo_err[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(chain_in[36 +: 6]),
    .scan_out(chain_out[36 +: 6])
  );

  // drain to the write ports
  rid_drain #(
    .LANES(LANES)
  ) u_drain (
    .clk(clk_g0),
    .slice_rst_n(slice_rst_n),
    .core_rst_n(core_rst_n),
    .dr_data(dr_data),
    .dr_mask(dr_mask),
    .dr_addr(dr_addr),
    .dr_last(dr_last),
    .dr_valid(dr_valid),
    .dr_ready(dr_ready),
    .wp_data(wp_data),
    .wp_addr(wp_addr),
    .wp_strb(wp_strb),
    .wp_valid(wp_valid),
    .wp_ready(wp_ready),
    .done_count(done_count)
  );

  assign wp0_data = wp_data[512*0 +: 512];
  assign wp0_addr = wp_addr[40*0 +: 40];
  assign wp0_strb = wp_strb[16*0 +: 16];
  assign wp0_valid = wp_valid[0];
  assign wp_ready[0] = wp0_ready;
  assign wp1_data = wp_data[512*1 +: 512];
  assign wp1_addr = wp_addr[40*1 +: 40];
  assign wp1_strb = wp_strb[16*1 +: 16];
  assign wp1_valid = wp_valid[1];
  assign wp_ready[1] = wp1_ready;
  assign wp2_data = wp_data[512*2 +: 512];
  assign wp2_addr = wp_addr[40*2 +: 40];
  assign wp2_strb = wp_strb[16*2 +: 16];
  assign wp2_valid = wp_valid[2];
  assign wp_ready[2] = wp2_ready;
  assign wp3_data = wp_data[512*3 +: 512];
  assign wp3_addr = wp_addr[40*3 +: 40];
  assign wp3_strb = wp_strb[16*3 +: 16];
  assign wp3_valid = wp_valid[3];
  assign wp_ready[3] = wp3_ready;

  // queries
  rid_qrt u_qrt (
    .clk(clk_g0),
    .rst_n(core_rst_n),
    .q_req_valid(q_req_valid),
    .q_req_ready(q_req_ready),
    .q_req_slice(q_req_slice),
    .q_req_op(q_req_op),
    .q_req_arg(q_req_arg),
    .q_req_tag(q_req_tag),
    .q_rsp_valid(q_rsp_valid),
    .q_rsp_ready(q_rsp_ready),
    .q_rsp_tag(q_rsp_tag),
    .q_rsp_data(q_rsp_data),
    .q_rsp_err(q_rsp_err),
    .qi_valid(qi_valid),
    .qi_ready(qi_ready),
    .qi_op(qi_op),
    .qi_arg(qi_arg),
    .qi_tag(qi_tag),
    .qo_valid(qo_valid),
    .qo_tag(qo_tag),
    .qo_data(qo_data),
    .qo_err(qo_err),
    .done_count(done_count)
  );

endmodule
