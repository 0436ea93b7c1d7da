module rid_wr #(
  parameter int LANES = 12,
  parameter int JOBS = 4,
  parameter int STOP_ROWS = 112
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   emit,
  input  logic [3:0]             count,
  input  logic [32*LANES-1:0]    ids,
  input  logic                   job_start,
  input  logic                   job_end,
  input  logic [37:0]            info,
  input  logic [7:0]             drain_ptr,
  input  logic                   job_pop,
  output logic                   rows_stop,
  output logic [7:0]             commit_ptr,
  output logic [LANES/2-1:0]     bank_write,
  output logic [7*LANES/2-1:0]   bank_row,
  output logic [64*LANES/2-1:0]  bank_data,
  output logic                   head_valid,
  output logic [37:0]            head_address,
  output logic                   head_done,
  output logic                   head_has_ids,
  output logic [7:0]             head_last_row,
  output logic [3:0]             head_last_lanes
);

  localparam int BANKS = LANES / 2;
  localparam int JOB_INDEX = $clog2(JOBS);

  logic [3:0]  lane_ptr;
  logic [7:0]  row_ptr;
  logic        carry_valid;
  logic [31:0] carry_data;
  logic        flush_pending;
  logic        job_has_ids;

  // output slot j lands in lane (lane_ptr + j) mod LANES
  logic [LANES-1:0] lane_at;
  logic [LANES-1:0] slot_valid;
  logic [31:0]      lane_id [LANES];
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_wrap;

  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      lane_at[q] = lane_ptr == 4'(q);
      slot_valid[q] = emit & (4'(q) < count);
    end
    for (int p = 0; p < LANES; p++) begin
      lane_id[p] = '0;
      lane_valid[p] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        logic hit;
        hit = lane_at[(p - j + LANES) % LANES];
        lane_id[p] = lane_id[p] | ({32{hit}} & ids[32*j +: 32]);
        lane_valid[p] = lane_valid[p] | (hit & slot_valid[j]);
      end
      lane_wrap[p] = 4'(p) < lane_ptr;
    end
  end

  logic [4:0] lane_sum;

  assign lane_sum = 5'(lane_ptr) + 5'(count);

  // bank words, the carry register holds an even lane until its partner comes
  logic [BANKS-1:0] write_now;
  logic [6:0]       write_row [BANKS];
  logic [63:0]      write_word [BANKS];
  logic             carry_load;
  logic [31:0]      carry_next;
  logic [BANKS-1:0] flush_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic pair;
      pair = lane_valid[2*b] & lane_valid[2*b+1] & (lane_ptr != 4'(2*b+1));
      flush_bank[b] = flush_pending & carry_valid & (lane_ptr == 4'(2*b+1));
      write_now[b] = lane_valid[2*b+1] | flush_bank[b];
      if (flush_bank[b]) begin
        write_row[b] = row_ptr[6:0];
        write_word[b] = {32'd0, carry_data};
      end else begin
        write_row[b] = lane_wrap[2*b+1] ? row_ptr[6:0] + 7'd1 : row_ptr[6:0];
        write_word[b] = {lane_id[2*b+1], pair ? lane_id[2*b] : carry_data};
      end
    end
  end

  // the carry is always the last output slot, which lands in an even lane when
  // the lane sum is odd, so it is picked before the lane rotation
  assign carry_load = emit & (count != 4'd0) & lane_sum[0];

  always_comb begin
    carry_next = '0;
    for (int j = 0; j < LANES; j++) begin
      carry_next = carry_next | ({32{count == 4'(j + 1)}} & ids[32*j +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write <= '0;
    end else begin
      bank_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_row[7*b +: 7] <= write_row[b];
      bank_data[64*b +: 64] <= write_word[b];
    end
  end

  // lane and row pointers

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_ptr <= '0;
      row_ptr <= '0;
      carry_valid <= 1'b0;
      flush_pending <= 1'b0;
      job_has_ids <= 1'b0;
    end else begin
      flush_pending <= job_end;
      if (flush_pending) begin
        if (lane_ptr != 4'd0) begin
          row_ptr <= row_ptr + 8'd1;
        end
        lane_ptr <= '0;
        carry_valid <= 1'b0;
        job_has_ids <= 1'b0;
      end else if (emit && count != 4'd0) begin
        if (lane_sum >= 5'(LANES)) begin
          row_ptr <= row_ptr + 8'd1;
          lane_ptr <= 4'(lane_sum - 5'(LANES));
        end else begin
          lane_ptr <= lane_sum[3:0];
        end
        carry_valid <= carry_load;
        job_has_ids <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (carry_load) begin
      carry_data <= carry_next;
    end
  end

  assign commit_ptr = row_ptr;

  // the select network is stopped while the rows in use could reach the
  // undrained rows with the emissions already in its pipeline
  logic [7:0] rows_used;

  assign rows_used = row_ptr - drain_ptr;

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_stop <= 1'b0;
    end else begin
      rows_stop <= rows_used >= 8'(STOP_ROWS);
    end
  end

  // job queue
  logic [37:0]        queue_address [JOBS];
  logic [JOBS-1:0]    queue_done;
  logic [JOBS-1:0]    queue_has_ids;
  logic [7:0]         queue_last_row [JOBS];
  logic [3:0]         queue_last_lanes [JOBS];
  logic [JOB_INDEX:0] push_ptr;
  logic [JOB_INDEX:0] pop_ptr;
  logic [JOB_INDEX:0] open_ptr;

  assign open_ptr = push_ptr - 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_ptr <= '0;
      pop_ptr <= '0;
      queue_done <= '0;
    end else begin
      if (flush_pending) begin
        queue_done[open_ptr[JOB_INDEX-1:0]] <= 1'b1;
      end
      if (job_start) begin
        queue_done[push_ptr[JOB_INDEX-1:0]] <= 1'b0;
        push_ptr <= push_ptr + 1'b1;
      end
      if (job_pop) begin
        pop_ptr <= pop_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      queue_address[push_ptr[JOB_INDEX-1:0]] <= info;
    end
    if (flush_pending) begin
      queue_has_ids[open_ptr[JOB_INDEX-1:0]] <= job_has_ids;
      queue_last_row[open_ptr[JOB_INDEX-1:0]] <= (lane_ptr != 4'd0) ? row_ptr : row_ptr - 8'd1;
      queue_last_lanes[open_ptr[JOB_INDEX-1:0]] <= (lane_ptr != 4'd0) ? lane_ptr : 4'(LANES);
    end
  end

  assign head_valid = push_ptr != pop_ptr;
  assign head_address = queue_address[pop_ptr[JOB_INDEX-1:0]];
  assign head_done = queue_done[pop_ptr[JOB_INDEX-1:0]];
  assign head_has_ids = queue_has_ids[pop_ptr[JOB_INDEX-1:0]];
  assign head_last_row = queue_last_row[pop_ptr[JOB_INDEX-1:0]];
  assign head_last_lanes = queue_last_lanes[pop_ptr[JOB_INDEX-1:0]];

endmodule
