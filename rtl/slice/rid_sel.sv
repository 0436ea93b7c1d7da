module rid_sel #(
  parameter int LANES = 12,
  parameter int SLOTS = 8,
  parameter int JOBS = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  item_valid,
  input  logic                  item_config,
  input  logic                  item_last,
  input  logic [511:0]          item_data,
  input  logic                  field_valid,
  input  logic [11:0]           field_start,
  input  logic [95:0]           field_end,
  input  logic [11:0]           field_end_minus,
  input  logic                  rows_stop,
  input  logic                  job_release,
  output logic                  word_pop,
  output logic                  out_emit,
  output logic [3:0]            out_count,
  output logic [32*LANES-1:0]   out_ids,
  output logic                  out_job_start,
  output logic                  out_job_end,
  output logic [37:0]           out_info
);

  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int JOB_BITS = $clog2(JOBS + 1);

  function automatic logic [6:0] saturate(input logic [11:0] value);
    logic [6:0] result;
    if (!value[11] && value[10:6] != 5'd0) begin
      result = 7'h3f;
    end else if (value[11] && value[10:6] != 5'h1f) begin
      result = 7'h40;
    end else begin
      result = value[6:0];
    end
    return result;
  endfunction

  // word buffer, data written by the decoder and offsets by the popcount
  logic [511:0]          slot_data [SLOTS];
  logic [SLOTS-1:0]      slot_config;
  logic [SLOTS-1:0]      slot_last;
  logic [11:0]           slot_start [SLOTS];
  logic [95:0]           slot_end [SLOTS];
  logic [11:0]           slot_end_minus [SLOTS];
  logic [SLOTS-1:0]      write_ptr;
  logic [SLOTS-1:0]      field_ptr;
  logic [SLOTS-1:0]      read_ptr;
  logic [SLOTS-1:0]      next_ptr;
  logic [COUNT_BITS-1:0] ready_count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (item_valid && write_ptr[i]) begin
        slot_data[i] <= item_data;
        slot_config[i] <= item_config;
        slot_last[i] <= item_last;
      end
      if (field_valid && field_ptr[i]) begin
        slot_start[i] <= field_start;
        slot_end[i] <= field_end;
        slot_end_minus[i] <= field_end_minus;
      end
    end
  end

  assign next_ptr = {read_ptr[SLOTS-2:0], read_ptr[SLOTS-1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= SLOTS'(1);
      field_ptr <= SLOTS'(1);
      read_ptr <= SLOTS'(1);
      ready_count <= '0;
    end else begin
      if (item_valid) begin
        write_ptr <= {write_ptr[SLOTS-2:0], write_ptr[SLOTS-1]};
      end
      if (field_valid) begin
        field_ptr <= {field_ptr[SLOTS-2:0], field_ptr[SLOTS-1]};
      end
      if (word_pop) begin
        read_ptr <= next_ptr;
      end
      ready_count <= ready_count + COUNT_BITS'(field_valid) - COUNT_BITS'(word_pop);
    end
  end

  // head word a and the word b behind it
  logic        a_config;
  logic        a_last;
  logic [11:0] a_start;
  logic [95:0] a_end;
  logic [11:0] a_end_minus;
  logic [95:0] b_end;
  logic [11:0] b_end_minus;
  logic        have_a;
  logic        have_b;

  always_comb begin
    a_config = 1'b0;
    a_last = 1'b0;
    a_start = '0;
    a_end = '0;
    a_end_minus = '0;
    b_end = '0;
    b_end_minus = '0;
    for (int i = 0; i < SLOTS; i++) begin
      a_config = a_config | (read_ptr[i] & slot_config[i]);
      a_last = a_last | (read_ptr[i] & slot_last[i]);
      a_start = a_start | ({12{read_ptr[i]}} & slot_start[i]);
      a_end = a_end | ({96{read_ptr[i]}} & slot_end[i]);
      a_end_minus = a_end_minus | ({12{read_ptr[i]}} & slot_end_minus[i]);
      b_end = b_end | ({96{next_ptr[i]}} & slot_end[i]);
      b_end_minus = b_end_minus | ({12{next_ptr[i]}} & slot_end_minus[i]);
    end
  end

  assign have_a = ready_count != '0;
  assign have_b = ready_count > COUNT_BITS'(1);

  // the recurrence keeps the consumed count of the job and nothing else
  logic [11:0]         consumed;
  logic [11:0]         consumed_plus;
  logic [11:0]         consumed_next;
  logic [JOB_BITS-1:0] job_credit;
  logic                token_go;
  logic                data_go;
  logic                finish;
  logic                straddle;
  logic                limit;
  logic [11:0]         finish_margin;
  logic [11:0]         limit_margin;

  assign token_go = have_a & a_config & ~rows_stop & (job_credit != '0);
  assign data_go = have_a & ~a_config & ~rows_stop;
  assign finish_margin = consumed - a_end_minus;
  assign limit_margin = consumed - b_end_minus;
  assign finish = data_go & ~finish_margin[11];
  assign straddle = ~a_last & have_b;
  assign limit = ~limit_margin[11];
  assign consumed_plus = consumed + 12'(LANES);
  assign word_pop = token_go | finish;

  always_comb begin
    if (token_go) begin
      consumed_next = '0;
    end else if (!data_go) begin
      consumed_next = consumed;
    end else if (!finish) begin
      consumed_next = consumed_plus;
    end else if (!straddle) begin
      consumed_next = a_end[95:84];
    end else if (limit) begin
      consumed_next = b_end[95:84];
    end else begin
      consumed_next = consumed_plus;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      consumed <= '0;
      job_credit <= JOB_BITS'(JOBS);
    end else begin
      consumed <= consumed_next;
      job_credit <= job_credit - JOB_BITS'(token_go) + JOB_BITS'(job_release);
    end
  end

  // distances from the consumed count to each subword end, beside the recurrence
  logic [6:0] distance [17];

  always_comb begin
    distance[0] = saturate(a_start - consumed);
    for (int s = 0; s < 8; s++) begin
      distance[s+1] = saturate(a_end[12*s +: 12] - consumed);
      distance[s+9] = straddle ? saturate(b_end[12*s +: 12] - consumed) : 7'h3f;
    end
  end

  // stage 1
  logic             emit_1;
  logic             token_1;
  logic             job_end_1;
  logic             data_pop_1;
  logic [11:0]      start_1;
  logic [6:0]       distance_1 [17];
  logic [SLOTS-1:0] ptr_a_1;
  logic [SLOTS-1:0] ptr_b_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_1 <= 1'b0;
      token_1 <= 1'b0;
      job_end_1 <= 1'b0;
      data_pop_1 <= 1'b0;
    end else begin
      emit_1 <= data_go;
      token_1 <= token_go;
      job_end_1 <= word_pop & a_last;
      data_pop_1 <= finish;
    end
  end

  always_ff @(posedge clk) begin
    start_1 <= consumed;
    distance_1 <= distance;
    ptr_a_1 <= read_ptr;
    ptr_b_1 <= next_ptr;
  end

  // window words are read a cycle after the pop, and the stream credit keeps
  // the decoder from writing a slot at the edge that pops it
  logic [1023:0] window;

  always_comb begin
    window = '0;
    for (int i = 0; i < SLOTS; i++) begin
      window[511:0] = window[511:0] | ({512{ptr_a_1[i]}} & slot_data[i]);
      window[1023:512] = window[1023:512] | ({512{ptr_b_1[i]}} & slot_data[i]);
    end
  end

  // row base of the head word
  logic [31:0] row_base;
  logic [3:0]  count_1;
  logic [11:0] advance_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_base <= '0;
    end else if (token_1) begin
      row_base <= window[63:32];
    end else if (data_pop_1) begin
      row_base <= row_base + 32'd512;
    end
  end

  assign advance_1 = consumed - start_1;
  assign count_1 = emit_1 ? advance_1[3:0] : 4'd0;

  // stage 2: subword of each output slot
  logic [63:0] word_2 [LANES];
  logic [5:0]  rank_2 [LANES];
  logic [3:0]  subword_2 [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_pick
    logic [15:0] reach;
    logic [15:0] pick;
    logic [63:0] word_pick;
    logic [6:0]  offset_pick;
    logic [3:0]  index_pick;
    logic [6:0]  rank_pick;

    always_comb begin
      for (int s = 0; s < 16; s++) begin
        reach[s] = $signed(distance_1[s+1]) > $signed(7'(j));
      end
      pick[0] = reach[0];
      for (int s = 1; s < 16; s++) begin
        pick[s] = reach[s] & ~reach[s-1];
      end
      word_pick = '0;
      offset_pick = '0;
      index_pick = '0;
      for (int s = 0; s < 16; s++) begin
        word_pick = word_pick | ({64{pick[s]}} & window[64*s +: 64]);
        offset_pick = offset_pick | ({7{pick[s]}} & distance_1[s]);
        index_pick = index_pick | ({4{pick[s]}} & 4'(s));
      end
      rank_pick = 7'(j) - offset_pick;
    end

    always_ff @(posedge clk) begin
      word_2[j] <= word_pick;
      rank_2[j] <= rank_pick[5:0];
      subword_2[j] <= index_pick;
    end
  end

  // control alongside the slot pipeline, the info field carries the row base
  // of an emission or the output address of a new job
  logic [4:0]  emit_stage;
  logic [4:0]  start_stage;
  logic [4:0]  end_stage;
  logic [3:0]  count_stage [5];
  logic [37:0] info_stage [5];

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_stage <= '0;
      start_stage <= '0;
      end_stage <= '0;
    end else begin
      emit_stage <= {emit_stage[3:0], emit_1};
      start_stage <= {start_stage[3:0], token_1};
      end_stage <= {end_stage[3:0], job_end_1};
    end
  end

  always_ff @(posedge clk) begin
    count_stage[0] <= count_1;
    info_stage[0] <= token_1 ? window[103:66] : {6'd0, row_base};
    for (int n = 1; n < 5; n++) begin
      count_stage[n] <= count_stage[n-1];
      info_stage[n] <= info_stage[n-1];
    end
  end

  // stages 3 to 6: position in the subword and row ID
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    rid_sel_lane u_lane (
      .clk      (clk),
      .word     (word_2[j]),
      .rank     (rank_2[j]),
      .subword  (subword_2[j]),
      .row_base (info_stage[3][31:0]),
      .row_id   (out_ids[32*j +: 32])
    );
  end

  assign out_emit = emit_stage[4];
  assign out_job_start = start_stage[4];
  assign out_job_end = end_stage[4];
  assign out_count = count_stage[4];
  assign out_info = info_stage[4];

endmodule
