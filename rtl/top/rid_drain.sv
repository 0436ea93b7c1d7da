module rid_drain #(
  parameter int LANES = 12
) (
  input  logic                  clk,
  input  logic [5:0]            slice_rst_n,
  input  logic                  core_rst_n,
  input  logic [6*32*LANES-1:0] dr_data,
  input  logic [6*LANES-1:0]    dr_mask,
  input  logic [6*40-1:0]       dr_addr,
  input  logic [5:0]            dr_last,
  input  logic [5:0]            dr_valid,
  output logic [5:0]            dr_ready,
  output logic [4*512-1:0]      wp_data,
  output logic [4*40-1:0]       wp_addr,
  output logic [4*16-1:0]       wp_strb,
  output logic [3:0]            wp_valid,
  input  logic [3:0]            wp_ready,
  output logic [6*32-1:0]       done_count
);

  logic [5:0]       line_avail;
  logic [5:0]       line_urgent;
  logic [5:0]       launch;
  logic [5:0]       launch_done;
  logic [6*512-1:0] head_data;
  logic [6*16-1:0]  head_strb;
  logic [6*34-1:0]  head_addr;
  logic [6*4-1:0]   head_seq;
  logic [3:0]       accept_valid;
  logic [11:0]      accept_slice;
  logic [15:0]      accept_seq;

  for (genvar s = 0; s < 6; s++) begin : g_slice
    logic [3:0] alloc_seq;
    logic       window_free;
    logic       alloc;
    logic       alloc_marker;
    logic       alloc_last;
    logic [3:0] slice_accept;

    rid_line_asm #(
      .LANES(LANES),
      .HOP_STAGE(s % 2 == 1)
    ) u_asm (
      .clk(clk),
      .rst_n(slice_rst_n[s]),
      .dr_data(dr_data[32*LANES*s +: 32*LANES]),
      .dr_mask(dr_mask[LANES*s +: LANES]),
      .dr_addr(dr_addr[40*s +: 40]),
      .dr_last(dr_last[s]),
      .dr_valid(dr_valid[s]),
      .dr_ready(dr_ready[s]),
      .alloc_seq(alloc_seq),
      .window_free(window_free),
      .alloc(alloc),
      .alloc_marker(alloc_marker),
      .alloc_last(alloc_last),
      .line_avail(line_avail[s]),
      .line_urgent(line_urgent[s]),
      .launch(launch[s]),
      .launch_done(launch_done[s]),
      .head_data(head_data[512*s +: 512]),
      .head_strb(head_strb[16*s +: 16]),
      .head_addr(head_addr[34*s +: 34]),
      .head_seq(head_seq[4*s +: 4])
    );

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        slice_accept[p] = accept_valid[p] & (accept_slice[3*p +: 3] == 3'(s));
      end
    end

    rid_done_count u_done (
      .clk(clk),
      .rst_n(slice_rst_n[s]),
      .alloc(alloc),
      .alloc_marker(alloc_marker),
      .alloc_last(alloc_last),
      .accept_valid(slice_accept),
      .accept_seq(accept_seq),
      .alloc_seq(alloc_seq),
      .window_free(window_free),
      .done_count(done_count[32*s +: 32])
    );
  end

  rid_wp_switch u_switch (
    .clk(clk),
    .rst_n(core_rst_n),
    .line_avail(line_avail),
    .line_urgent(line_urgent),
    .launch(launch),
    .launch_done(launch_done),
    .head_data(head_data),
    .head_strb(head_strb),
    .head_addr(head_addr),
    .head_seq(head_seq),
    .wp_data(wp_data),
    .wp_addr(wp_addr),
    .wp_strb(wp_strb),
    .wp_valid(wp_valid),
    .wp_ready(wp_ready),
    .accept_valid(accept_valid),
    .accept_slice(accept_slice),
    .accept_seq(accept_seq)
  );

endmodule
