module rid_wp_switch (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [5:0]      line_avail,
  input  logic [5:0]      line_urgent,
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

  // slices that each port takes lines from
  // the outer ports serve their own column and the inner ports share the middle column, so no line bus
  // runs the whole width of the write-port pins
  localparam logic [5:0] REACH [4] = '{6'b000011, 6'b001111, 6'b111100, 6'b110000};
  localparam logic [5:0] MIDDLE = 6'b001100;

  logic [5:0] first [4];
  logic       inner_order;
  logic [5:0] select [4];
  logic [5:0] grant [4];
  logic [3:0] taken;

  // the first requesting slice at or after the priority slice
  function automatic logic [5:0] pick_first(input logic [5:0] request, input logic [5:0] priority_slice);
    logic [5:0] pick;
    for (int s = 0; s < 6; s++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < 6; j++) begin
        for (int r = 0; r < 6; r++) begin
          if ((j - r + 6) % 6 < (s - r + 6) % 6) begin
            blocked = blocked | (request[j] & priority_slice[r]);
          end
        end
      end
      pick[s] = request[s] & ~blocked;
    end
    return pick;
  endfunction

  // slices with a full queue first, then for an inner port the middle column, then the rest
  function automatic logic [5:0] pick_port(input logic [5:0] request, input logic [5:0] urgent,
                                           input logic inner, input logic [5:0] priority_slice);
    logic [5:0] chosen;
    if (|(request & urgent)) begin
      chosen = request & urgent;
    end else if (inner && |(request & MIDDLE)) begin
      chosen = request & MIDDLE;
    end else begin
      chosen = request;
    end
    return pick_first(chosen, priority_slice);
  endfunction

  // a grant holds for one cycle only, so a stalled port never keeps a slice's line from the other port
  always_comb begin
    launch = '0;
    launch_done = '0;
    for (int p = 0; p < 4; p++) begin
      launch = launch | select[p];
      launch_done = launch_done | (select[p] & {6{taken[p]}});
    end
  end

  // outer ports pick first, then the inner ports from what is left
  // a port picks only while its spare is empty, because then the line it is granted is taken in the next cycle
  // the inner ports pick side by side, and where both pick one middle slice the port whose turn it is yields
  // and takes its pick without that slice, unless it has none left and the other port has, which keeps both
  // ports busy and the grant two picks deep
  always_comb begin
    logic [5:0] claimed;
    logic [5:0] request [4];
    logic [5:0] alone [4];
    logic [5:0] without_2 [4];
    logic [5:0] without_3 [4];
    logic [3:2] collide;
    logic [5:0] yield_1;
    logic [5:0] yield_2;
    request[0] = line_avail & REACH[0] & {6{taken[0]}};
    request[3] = line_avail & REACH[3] & {6{taken[3]}};
    grant[0] = pick_port(request[0], line_urgent, 1'b0, first[0]);
    grant[3] = pick_port(request[3], line_urgent, 1'b0, first[3]);
    claimed = grant[0] | grant[3];
    for (int p = 1; p < 3; p++) begin
      request[p] = line_avail & REACH[p] & ~claimed & {6{taken[p]}};
      alone[p] = pick_port(request[p], line_urgent, 1'b1, first[p]);
      without_2[p] = pick_port(request[p] & ~6'b000100, line_urgent, 1'b1, first[p]);
      without_3[p] = pick_port(request[p] & ~6'b001000, line_urgent, 1'b1, first[p]);
    end
    collide = alone[1][3:2] & alone[2][3:2];
    yield_1 = collide[2] ? without_2[1] : without_3[1];
    yield_2 = collide[2] ? without_2[2] : without_3[2];
    grant[1] = alone[1];
    grant[2] = alone[2];
    if (|collide) begin
      if ((inner_order && |yield_1) || (!inner_order && !(|yield_2))) begin
        grant[1] = yield_1;
      end else begin
        grant[2] = yield_2;
      end
    end
  end

  // each port's priority moves to the slice after the one it granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inner_order <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        first[p] <= 6'd1;
        select[p] <= '0;
      end
    end else begin
      inner_order <= ~inner_order;
      for (int p = 0; p < 4; p++) begin
        select[p] <= grant[p];
        if (|grant[p]) begin
          first[p] <= {grant[p][4:0], grant[p][5]};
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
        if (REACH[p][s] && select[p][s]) begin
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
