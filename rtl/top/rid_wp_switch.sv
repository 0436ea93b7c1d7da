module rid_wp_switch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [5:0]      line_avail,
  output logic [5:0]      launch,
  output logic [5:0]      launch_done,
  input  logic [6*512-1:0] head_data,
  input  logic [6*16-1:0] head_strb,
  input  logic [6*34-1:0] head_addr,
  input  logic [6*4-1:0]  head_seq,
  output logic [4*512-1:0] wp_data,
  output logic [4*40-1:0] wp_addr,
  output logic [4*16-1:0] wp_strb,
  output logic [3:0]      wp_valid,
  input  logic [3:0]      wp_ready,
  output logic [3:0]      accept_valid,
  output logic [11:0]     accept_slice,
  output logic [15:0]     accept_seq
);

  logic [5:0] priority_first;
  logic [5:0] select [4];
  logic [5:0] grant [4];
  logic [3:0] taken;
  logic [3:0] free;
  logic [2:0] ahead [6];
  logic [2:0] port_rank [4];

  // a launch completes when the port's spare is empty, else it stays for another cycle
  always_comb begin
    launch = '0;
    launch_done = '0;
    for (int p = 0; p < 4; p++) begin
      free[p] = ~|select[p] | taken[p];
      launch = launch | select[p];
      launch_done = launch_done | (select[p] & {6{taken[p]}});
    end
  end

  // the n-th requesting slice from priority_first goes to the n-th free port
  always_comb begin
    logic [2:0] prank;
    for (int s = 0; s < 6; s++) begin
      ahead[s] = '0;
      for (int j = 0; j < 6; j++) begin
        logic earlier;
        earlier = 1'b0;
        for (int r = 0; r < 6; r++) begin
          if ((j - r + 6) % 6 < (s - r + 6) % 6) begin
            earlier = earlier | priority_first[r];
          end
        end
        ahead[s] = ahead[s] + {2'd0, line_avail[j] & earlier};
      end
    end
    prank = '0;
    for (int p = 0; p < 4; p++) begin
      port_rank[p] = prank;
      prank = prank + {2'd0, free[p]};
    end
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 6; s++) begin
        grant[p][s] = free[p] & line_avail[s] & (ahead[s] == port_rank[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_first <= 6'd1;
      for (int p = 0; p < 4; p++) begin
        select[p] <= '0;
      end
    end else begin
      priority_first <= {priority_first[4:0], priority_first[5]};
      for (int p = 0; p < 4; p++) begin
        if (free[p]) begin
          select[p] <= grant[p];
        end
      end
    end
  end

  // granted heads cross to their ports
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [511:0] line_data;
    logic [15:0]  line_strb;
    logic [33:0]  line_addr;
    logic [3:0]   line_seq;
    logic [2:0]   line_slice;

    always_comb begin
      line_data = '0;
      line_strb = '0;
      line_addr = '0;
      line_seq = '0;
      line_slice = '0;
      for (int s = 0; s < 6; s++) begin
        if (select[p][s]) begin
          line_data = line_data | head_data[512*s +: 512];
          line_strb = line_strb | head_strb[16*s +: 16];
          line_addr = line_addr | head_addr[34*s +: 34];
          line_seq = line_seq | head_seq[4*s +: 4];
          line_slice = line_slice | 3'(s);
        end
      end
    end

    rid_wp_port u_port (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(|select[p] & taken[p]),
      .in_ready(taken[p]),
      .in_data(line_data),
      .in_strb(line_strb),
      .in_addr(line_addr),
      .in_slice(line_slice),
      .in_seq(line_seq),
      .wp_data(wp_data[512*p +: 512]),
      .wp_addr(wp_addr[40*p +: 40]),
      .wp_strb(wp_strb[16*p +: 16]),
      .wp_valid(wp_valid[p]),
      .wp_ready(wp_ready[p]),
      .accept_valid(accept_valid[p]),
      .accept_slice(accept_slice[3*p +: 3]),
      .accept_seq(accept_seq[4*p +: 4])
    );
  end

endmodule
