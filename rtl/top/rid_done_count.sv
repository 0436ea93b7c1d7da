module rid_done_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        alloc,
  input  logic        alloc_marker,
  input  logic        alloc_last,
  input  logic [3:0]  accept_valid,
  input  logic [15:0] accept_seq,
  output logic [3:0]  alloc_seq,
  output logic        window_free,
  output logic [31:0] done_count
);

  logic [15:0] accepted;
  logic [15:0] job_end;
  logic [3:0]  retire_seq;
  logic [4:0]  used;
  logic        retire;
  logic [15:0] accepted_next;
  logic        count_up;
  logic [15:0] done_low;
  logic [15:0] done_high;
  logic        low_full;

  // entries retire in order once accepted, and a job end counts when its entry retires
  assign retire = accepted[retire_seq];
  assign window_free = ~used[4];

  always_comb begin
    accepted_next = accepted;
    if (retire) begin
      accepted_next[retire_seq] = 1'b0;
    end
    if (alloc & alloc_marker) begin
      accepted_next[alloc_seq] = 1'b1;
    end
    for (int p = 0; p < 4; p++) begin
      if (accept_valid[p]) begin
        accepted_next[accept_seq[4*p +: 4]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      job_end[alloc_seq] <= alloc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
      alloc_seq <= '0;
      retire_seq <= '0;
      used <= '0;
      done_low <= '0;
      done_high <= '0;
      low_full <= 1'b0;
      count_up <= 1'b0;
    end else begin
      accepted <= accepted_next;
      if (alloc) begin
        alloc_seq <= alloc_seq + 4'd1;
      end
      if (retire) begin
        retire_seq <= retire_seq + 4'd1;
      end
      used <= used + {4'd0, alloc} - {4'd0, retire};
      count_up <= retire & job_end[retire_seq];
      if (count_up) begin
        done_low <= done_low + 16'd1;
        if (low_full) begin
          done_high <= done_high + 16'd1;
        end
      end
      low_full <= count_up ? (done_low == 16'hfffe) : (done_low == 16'hffff);
    end
  end

  // the count follows a retired job end one cycle later, in two halves with the carry held in a flop
  assign done_count = {done_high, done_low};

endmodule
