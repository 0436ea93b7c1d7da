`timescale 1ns / 1ps

module rid_slice_tb;
  import rid_model_pkg::*;

  localparam int LANES = 12;

  logic clk;
  logic rst_n;
  logic [511:0] str_data;
  logic str_valid;
  wire str_ready;
  wire [32*LANES-1:0] dr_data;
  wire [LANES-1:0] dr_mask;
  wire [39:0] dr_addr;
  wire dr_last;
  wire dr_valid;
  logic dr_ready;
  logic qi_valid;
  wire qi_ready;
  logic [1:0] qi_op;
  logic [31:0] qi_arg;
  logic [7:0] qi_tag;
  wire qo_valid;
  wire [7:0] qo_tag;
  wire [31:0] qo_data;
  wire qo_err;
  logic test_mode;
  logic scan_en;
  logic [5:0] scan_in;
  wire [5:0] scan_out;

  rid_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .str_data(str_data),
    .str_valid(str_valid),
    .str_ready(str_ready),
    .dr_data(dr_data),
    .dr_mask(dr_mask),
    .dr_addr(dr_addr),
    .dr_last(dr_last),
    .dr_valid(dr_valid),
    .dr_ready(dr_ready),
    .qi_valid(qi_valid),
    .qi_ready(qi_ready),
    .qi_op(qi_op),
    .qi_arg(qi_arg),
    .qi_tag(qi_tag),
    .qo_valid(qo_valid),
    .qo_tag(qo_tag),
    .qo_data(qo_data),
    .qo_err(qo_err),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock

  real period_ns;
  bit clock_on;

  initial begin
    clk = 1'b0;
    period_ns = 0.714;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clock_on = 1'b1;
    forever begin
      #(period_ns / 2.0);
      if (clock_on || clk) clk = ~clk;
    end
  end

  // bench state

  rid_slice_model model;
  string test_name;
  int seed;
  int errors;
  longint cycle;
  longint watchdog;
  bit running;

  word_t stream_q[$];
  word_t stream_word;
  int stream_gap_pct;
  bit stream_took;
  bit rst_req;
  bit drop_req;

  int drain_mode;
  int drain_stall_pct;
  int drain_burst;
  bit drain_hold_prev;
  bit [LANES-1:0] hold_mask;
  bit [39:0] hold_addr;
  bit hold_last;
  bit [32*LANES-1:0] hold_data;

  rid_query query_q[$];
  rid_query presented;
  rid_query in_flight;
  int query_gap_pct;
  bit query_took;
  int unsigned tag_next;
  int queries_answered;
  int rank_latency_max;
  int rank_count;

  int low_run;
  int resets;
  int high_run;
  bit offer_check;

  longint window_start;
  longint window_end;
  longint window_ids;
  longint window_words;
  longint str_takes;
  longint str_low_run;
  int corrupt;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR edge %0d: %s", cycle + 1, text);
  endtask

  function automatic void clear_bench();
    stream_q.delete();
    query_q.delete();
    drop_req = 1'b1;
  endfunction

  // one edge: drive the inputs it samples, then account for its transfers

  event stepped;

  always @(negedge clk) begin
    if (running) step();
    ->stepped;
  end

  task automatic step();
    longint t;
    bit in_reset;
    bit quiet;
    t = cycle + 1;
    rst_n = rst_req;

    if (drop_req || stream_took) begin
      str_valid = 1'b0;
      stream_took = 1'b0;
    end
    if (!str_valid && stream_q.size() != 0 && ($urandom % 100) >= stream_gap_pct) begin
      str_valid = 1'b1;
      stream_word = stream_q.pop_front();
      str_data = stream_word;
    end
    if (!str_valid) str_data = {16{$urandom}};

    if (drop_req || query_took) begin
      qi_valid = 1'b0;
      query_took = 1'b0;
      presented = null;
    end
    drop_req = 1'b0;
    if (!qi_valid && query_q.size() != 0 && ($urandom % 100) >= query_gap_pct) begin
      presented = query_q.pop_front();
      qi_valid = 1'b1;
      qi_op = presented.op[1:0];
      qi_arg = presented.arg;
      qi_tag = tag_next[7:0];
      presented.tag = tag_next;
      tag_next = (tag_next + 1) % 256;
    end

    case (drain_mode)
      0: dr_ready = 1'b1;
      1: dr_ready = (($urandom % 100) >= drain_stall_pct);
      2: dr_ready = 1'b0;
      default: begin
        if (drain_burst == 0) begin
          dr_ready = ~dr_ready;
          drain_burst = dr_ready ? $urandom_range(40, 1) : $urandom_range(150, 1);
        end
        drain_burst--;
      end
    endcase

    // reset window
    in_reset = (rst_n === 1'b0);
    if (in_reset) begin
      low_run++;
      high_run = 0;
    end else begin
      high_run++;
    end
    quiet = (in_reset && low_run >= 2) || (!in_reset && high_run == 1 && low_run > 0);
    if (!in_reset && high_run == 1) low_run = 0;
    if (quiet) begin
      if (str_ready !== 1'b0) fail("str_ready not low in reset");
      if (qi_ready !== 1'b0) fail("qi_ready not low in reset");
      if (dr_valid !== 1'b0) fail("dr_valid not low in reset");
      if (qo_valid !== 1'b0) fail("qo_valid not low in reset");
    end
    if (in_reset) begin
      if (low_run == 1) begin
        resets++;
        model.reset_state(t);
        in_flight = null;
        drain_hold_prev = 0;
      end
      stream_took = 1'b0;
      query_took = 1'b0;
      cycle++;
      return;
    end
    if (high_run == 2 && offer_check) begin
      if (str_valid && str_ready !== 1'b1) fail("a word offered in the second cycle after reset is not taken");
      if (qi_valid && qi_ready !== 1'b1) fail("a query offered in the second cycle after reset is not taken");
      offer_check = 0;
    end

    // drain
    if (drain_hold_prev) begin
      if (dr_valid !== 1'b1) fail("dr_valid withdrawn before the chunk was taken");
      else if (dr_mask !== hold_mask || dr_addr !== hold_addr || dr_last !== hold_last)
        fail($sformatf("stalled chunk changed: mask %h addr %h last %0d, was mask %h addr %h last %0d", dr_mask,
                       dr_addr, dr_last, hold_mask, hold_addr, hold_last));
      else
        for (int i = 0; i < LANES; i++)
          if (hold_mask[i] && dr_data[32*i +: 32] !== hold_data[32*i +: 32])
            fail($sformatf("stalled chunk lane %0d changed", i));
    end
    drain_hold_prev = 1'b0;
    if (dr_valid === 1'b1) begin
      if ($isunknown({dr_mask, dr_addr, dr_last})) fail("chunk with unknown mask, address or dr_last");
      if (dr_ready) begin
        lanes_t data;
        bit [MAX_LANES-1:0] mask;
        string text;
        data = '0;
        data[32*LANES-1:0] = dr_data;
        mask = '0;
        mask[LANES-1:0] = dr_mask;
        if (corrupt == 1) data[31:0] = data[31:0] ^ 32'h1;
        text = model.check_chunk(data, mask, dr_addr, dr_last, t);
        if (text != "") fail(text);
        if (t >= window_start && t < window_end) window_ids += $countones(dr_mask);
      end else begin
        drain_hold_prev = 1'b1;
        hold_mask = dr_mask;
        hold_addr = dr_addr;
        hold_last = dr_last;
        hold_data = dr_data;
      end
    end else if (dr_valid !== 1'b0) begin
      fail("dr_valid unknown");
    end

    // query response
    if (qo_valid === 1'b1) begin
      if (in_flight == null) begin
        fail($sformatf("response tag %0d with no query in flight", qo_tag));
      end else begin
        string text;
        bit [31:0] data;
        data = qo_data;
        if (corrupt == 2) data = data + 1;
        if (qo_tag !== in_flight.tag[7:0]) fail($sformatf("response tag %0d, expected %0d", qo_tag, in_flight.tag));
        if ($isunknown({qo_err, qo_data}) && in_flight.op != OP_DONE) fail("response with unknown bits");
        text = model.check_query(in_flight, qo_err, data, t);
        if (text != "")
          fail($sformatf("query op %0d arg %0d taken at %0d: %s", in_flight.op, in_flight.arg, in_flight.take_edge,
                         text));
        if (in_flight.op == OP_RANK) begin
          if (t - in_flight.take_edge > rank_latency_max) rank_latency_max = t - in_flight.take_edge;
          if (t - in_flight.take_edge > 5)
            fail($sformatf("rank response %0d cycles after the query", t - in_flight.take_edge));
          rank_count++;
        end
        queries_answered++;
        in_flight = null;
      end
    end else if (qo_valid !== 1'b0) begin
      fail("qo_valid unknown");
    end

    // query request
    if (qi_ready === 1'b1 && in_flight != null) fail("qi_ready high while a query is in flight");
    if (qi_valid && qi_ready === 1'b1) begin
      rid_query q;
      q = presented;
      q.take_edge = t;
      model.note_query(q);
      in_flight = q;
      query_took = 1'b1;
    end

    // stream
    if (str_valid && str_ready === 1'b1) begin
      void'(model.take_word(stream_word, t));
      stream_took = 1'b1;
      str_takes++;
      if (t >= window_start && t < window_end) window_words++;
    end
    if (str_ready === 1'b1) str_low_run = 0;
    else str_low_run++;

    cycle++;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      finish_run();
    end
  endtask

  // job and query makers

  task automatic push_job(bit [3:0] opcode, bit dir_en, int count, int kind, int density = 500);
    bit [39:0] out_addr;
    out_addr = {$urandom, $urandom};
    if (($urandom % 4) == 0) out_addr[39:20] = '1;
    push_job_at(opcode, dir_en, count, kind, out_addr, density);
  endtask

  task automatic push_job_at(bit [3:0] opcode, bit dir_en, int count, int kind, bit [39:0] out_addr,
                             int density = 500);
    word_t cfg;
    bit [31:0] base_row;
    base_row = (($urandom % 4) == 0) ? 32'hffff_ffff - $urandom_range(4000, 0) : $urandom;
    cfg = config_word(opcode, dir_en, count[23:0], base_row, out_addr, {16{$urandom}});
    stream_q.push_back(cfg);
    for (int w = 0; w < count; w++) stream_q.push_back(make_word(kind, density));
  endtask

  function automatic word_t make_word(int kind, int density);
    case (kind)
      0: return rid_words::random_bits(500);
      1: return (($urandom % 5) == 0) ? word_t'(0) : rid_words::sparse(4);
      2: return word_t'(0);
      3: return '1;
      4: return rid_words::random_bits(density);
      5: return rid_words::odd_bits(29);
      default: begin
        case ($urandom % 6)
          0: return rid_words::random_bits(500);
          1: return word_t'(0);
          2: return '1;
          3: return rid_words::sparse(LANES);
          4: return rid_words::random_bits(30);
          default: return rid_words::sparse(3 * LANES);
        endcase
      end
    endcase
  endfunction

  task automatic push_query(int op, bit [31:0] arg);
    rid_query q;
    q = new();
    q.op = op;
    q.arg = arg;
    query_q.push_back(q);
  endtask

  function automatic bit [31:0] random_arg(int op);
    rid_dir d;
    int unsigned span;
    d = model.dirs[model.dirs.size() - 1];
    if (model.dirs.size() > 1 && ($urandom % 3) == 0) d = model.dirs[$urandom_range(model.dirs.size() - 1, 0)];
    span = (op == OP_RANK) ? d.pages : d.total();
    case ($urandom % 8)
      0: return span;
      1: return span + 1;
      2: return 32'hffff_ffff;
      3: return (span == 0) ? 0 : span - 1;
      default: return $urandom_range(span + 2, 0);
    endcase
  endfunction

  task automatic push_random_query();
    int op;
    op = $urandom % 8;
    if (op >= 4) op = $urandom % 2;
    push_query(op, (op <= OP_SELECT) ? random_arg(op) : $urandom);
  endtask

  task automatic queries_over_dir(int count);
    rid_dir d;
    d = model.dirs[model.dirs.size() - 1];
    push_query(OP_STATUS, $urandom);
    push_query(OP_RANK, 0);
    push_query(OP_RANK, d.pages);
    push_query(OP_SELECT, d.total());
    if (d.pages > 0) push_query(OP_RANK, d.pages - 1);
    if (d.total() > 0) begin
      push_query(OP_SELECT, 0);
      push_query(OP_SELECT, d.total() - 1);
    end
    for (int p = 1; p < d.pages && p < 20; p++) push_query(OP_RANK, p);
    for (int i = 0; i < count; i++) begin
      push_query(OP_RANK, $urandom_range(d.pages + 1, 0));
      push_query(OP_SELECT, $urandom_range(d.total() + 1, 0));
      if (d.pages > 1) begin
        int p;
        p = $urandom_range(d.pages - 1, 1);
        push_query(OP_SELECT, d.prefix[p]);
        if (d.prefix[p] > 0) push_query(OP_SELECT, d.prefix[p] - 1);
      end
    end
    push_query(OP_DONE, $urandom);
  endtask

  // first and last page of every step-th superblock, and the set bits at their edges
  task automatic queries_across_dir(int step);
    rid_dir d;
    d = model.dirs[model.dirs.size() - 1];
    for (int p = 0; p < d.pages; p += 8 * step) begin
      push_query(OP_RANK, p);
      if (p + 7 < d.pages) push_query(OP_RANK, p + 7);
      if (d.prefix[p] < d.total()) push_query(OP_SELECT, d.prefix[p]);
      if (d.prefix[p] > 0) push_query(OP_SELECT, d.prefix[p] - 1);
    end
  endtask

  // waiting

  task automatic wait_cycles(int n);
    repeat (n) @(stepped);
  endtask

  task automatic wait_stream_empty();
    while (stream_q.size() != 0 || str_valid) @(stepped);
  endtask

  task automatic wait_queries();
    while (query_q.size() != 0 || qi_valid || in_flight != null) @(stepped);
  endtask

  task automatic wait_idle();
    wait_stream_empty();
    while (!model.idle() || query_q.size() != 0 || qi_valid || in_flight != null) @(stepped);
  endtask

  task automatic settle();
    wait_idle();
    wait_cycles(SWAP_CYCLES + 8);
  endtask

  task automatic slice_reset(int length);
    clear_bench();
    rst_req = 1'b0;
    wait_cycles(length);
    rst_req = 1'b1;
  endtask

  // runs

  task automatic run_workload();
    drain_mode = 0;
    for (int j = 0; j < 3; j++) push_job(4'd1, j == 1, 64, 0);
    window_start = cycle + 300;
    window_end = cycle + 3800;
    while (cycle < window_end) begin
      if (query_q.size() == 0 && ($urandom % 50) == 0) push_random_query();
      @(stepped);
    end
    if (stream_q.size() == 0) fail("workload stream ran dry inside the window");
    settle();
    $display("FIGURE lane_fill_pct %0.2f", 100.0 * window_ids / (LANES * (window_end - window_start)));
  endtask

  task automatic run_sparse();
    drain_mode = 0;
    for (int j = 0; j < 4; j++) push_job(4'd1, j == 2, 350, 1);
    window_start = cycle + 100;
    window_end = cycle + 1300;
    while (cycle < window_end) @(stepped);
    if (stream_q.size() == 0) fail("sparse stream ran dry inside the window");
    settle();
    $display("FIGURE word_rate_pct %0.2f", 100.0 * window_words / (window_end - window_start));
  endtask

  task automatic run_query();
    int sizes[$] = '{1, 7, 8, 9, 0, 17, 100, 2048, 1500, 33, 513, 1030};
    drain_mode = 0;
    push_query(OP_RANK, 0);
    push_query(OP_RANK, 3);
    push_query(OP_SELECT, 0);
    push_query(OP_SELECT, 100);
    push_query(OP_STATUS, 0);
    push_query(OP_DONE, 0);
    wait_queries();
    foreach (sizes[i]) begin
      int kind;
      kind = (sizes[i] == 17) ? 3 : (sizes[i] >= 100) ? 1 : 6;
      push_job(4'd1, 1'b1, sizes[i], kind);
      settle();
      queries_over_dir((sizes[i] >= 100) ? 40 : 10);
      if (sizes[i] > 64) queries_across_dir(4);
      wait_queries();
    end
    $display("FIGURE rank_latency_cycles %0d", rank_latency_max);
    if (rank_count == 0) fail("no rank query answered");
  endtask

  task automatic run_backtoback();
    for (int phase = 0; phase < 3; phase++) begin
      drain_mode = phase == 0 ? 0 : phase == 1 ? 1 : 3;
      drain_stall_pct = 50;
      for (int j = 0; j < 40; j++) begin
        case ($urandom % 6)
          0: push_job(4'd1, 1'b0, 0, 5);
          1: push_job(4'd1, 1'b0, 1, 2);
          2: push_job(4'd1, ($urandom % 4) == 0, $urandom_range(3, 2), 5);
          default: push_job(4'd1, ($urandom % 4) == 0, 1, 5);
        endcase
      end
      for (int j = 0; j < 4; j++) push_job(4'd1, 1'b0, 1, 0);
      settle();
    end
  endtask

  task automatic run_swap();
    drain_mode = 0;
    push_job(4'd1, 1'b1, 40, 4, 300);
    settle();
    queries_over_dir(10);
    wait_queries();
    for (int round = 0; round < 2; round++) begin
      longint stop;
      push_job(4'd1, 1'b1, 60, 4, 15);
      push_job(4'd1, 1'b1, round == 0 ? 5 : 0, 4, 15);
      push_job(4'd1, 1'b0, 3, 0);
      stop = cycle + 400;
      while (cycle < stop) begin
        while (query_q.size() < 2) push_random_query();
        @(stepped);
      end
      query_q.delete();
      wait_queries();
      settle();
      queries_over_dir(10);
      for (int p = 0; p < 64; p++) push_query(OP_RANK, p);
      for (int k = 0; k < 20; k++) push_query(OP_SELECT, model.dirs[model.dirs.size() - 1].total() + k * 97);
      wait_queries();
    end
  endtask

  task automatic run_bankfull();
    for (int phase = 0; phase < 3; phase++) begin
      drain_mode = 2;
      case (phase)
        0: for (int j = 0; j < 2; j++) push_job(4'd1, 1'b0, 12, 0);
        1: for (int j = 0; j < 200; j++) push_job(4'd1, 1'b0, 1, 5);
        default: for (int j = 0; j < 6; j++) push_job(4'd1, 1'b0, $urandom_range(9, 4), 3);
      endcase
      str_low_run = 0;
      while (str_low_run < 150 && stream_q.size() != 0) wait_cycles(1);
      if (str_low_run < 150) fail("the stream drained although dr_ready was held low");
      if (model.ids_out != 0 && phase == 0) fail("chunks taken while dr_ready was low");
      drain_mode = (phase == 2) ? 3 : 0;
      settle();
    end
  endtask

  task automatic run_errors();
    drain_mode = 0;
    push_query(OP_STATUS, 0);
    push_job(4'd1, 1'b1, 12, 6);
    settle();
    queries_over_dir(5);
    wait_queries();
    for (int op = 0; op < 16; op++)
      if (op != 1) push_job(op[3:0], op[0], $urandom_range(4, 0), 6);
    push_job(4'd1, 1'b0, 5, 0);
    settle();
    push_query(OP_STATUS, 0);
    wait_queries();
    push_job(4'd1, 1'b1, 2049, 1);
    push_job(4'd1, 1'b0, 3, 0);
    settle();
    push_query(OP_STATUS, 0);
    queries_over_dir(5);
    wait_queries();
    push_job(4'd1, 1'b0, 2049, 1);
    push_job(4'd1, 1'b1, 9, 0);
    settle();
    queries_over_dir(5);
    for (int i = 0; i < 4; i++) push_query(OP_DONE, $urandom);
    wait_queries();
    slice_reset(4);
    push_query(OP_STATUS, 0);
    push_query(OP_RANK, 0);
    wait_queries();
  endtask

  task automatic run_reset();
    int lengths[$] = '{4, 4, 5, 4, 7, 4};
    drain_mode = 1;
    drain_stall_pct = 30;
    foreach (lengths[r]) begin
      for (int j = 0; j < 4; j++) push_job(4'd1, ($urandom % 2) == 1, $urandom_range(12, 0), 6);
      if (r == 2) push_job(4'd5, 1'b0, 2, 0);
      if (r == 4) begin
        drain_mode = 2;
        push_job(4'd1, 1'b0, 12, 0);
      end
      for (int i = 0; i < 10; i++) push_random_query();
      wait_cycles($urandom_range(300, 20));
      clear_bench();
      rst_req = 1'b0;
      drain_mode = 1;
      wait_cycles(lengths[r] - 1);
      push_job(4'd1, 1'b1, 3, 0);
      push_query(OP_RANK, 0);
      push_query(OP_STATUS, 0);
      wait_cycles(1);
      rst_req = 1'b1;
      offer_check = 1;
      wait_cycles(3);
      settle();
      queries_over_dir(3);
      wait_queries();
    end

    // resets inside a directory job and around its swap
    for (int r = 0; r < 10; r++) begin
      int offsets[$] = '{0, 1, 2, 3, 4, 6, 9, 40};
      int dirs_before;
      drain_mode = 1;
      push_job(4'd1, 1'b1, 30, 1);
      settle();
      dirs_before = model.dirs.size();
      push_job(4'd1, 1'b1, (r < 2) ? 150 : 20, 1);
      if (r % 3 == 2) push_job(4'd1, 1'b1, 10, 1);
      if (r % 2 == 1) for (int i = 0; i < 20; i++) push_random_query();
      if (r < 2) begin
        while (model.cur == null || model.cur.words_taken < 50 * (r + 1)) @(stepped);
      end else begin
        while (model.dirs.size() == dirs_before) @(stepped);
        wait_cycles(offsets[r - 2]);
      end
      clear_bench();
      rst_req = 1'b0;
      wait_cycles(3);
      push_query(OP_RANK, 0);
      push_query(OP_SELECT, 0);
      push_query(OP_STATUS, 0);
      push_query(OP_RANK, 1);
      push_query(OP_SELECT, 1);
      wait_cycles(1);
      rst_req = 1'b1;
      offer_check = 1;
      wait_queries();
      push_job(4'd1, 1'b1, 5 + r, 0);
      settle();
      queries_over_dir(3);
      wait_queries();
    end

    push_job(4'd1, 1'b0, 2, 0);
    wait_cycles(2);
    slice_reset(4);
    wait_cycles(1);
    slice_reset(4);
    push_job(4'd1, 1'b1, 4, 0);
    settle();
    queries_over_dir(3);
    wait_queries();
  endtask

  task automatic random_traffic(int cycles);
    longint stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      if (stream_q.size() < 4) begin
        int kind;
        kind = $urandom % 20;
        if (kind == 0) push_job(4'($urandom_range(15, 2)), $urandom % 2, $urandom_range(3, 0), 6);
        else if (kind == 1) push_job(4'd1, 1'b1, 0, 6);
        else push_job(4'd1, ($urandom % 3) == 0, $urandom_range(6, 0), 6);
      end
      if (query_q.size() < 2 && ($urandom % 4) == 0) push_random_query();
      if (($urandom % 500) == 0) drain_mode = $urandom % 4;
      if (drain_mode == 2 && ($urandom % 200) == 0) drain_mode = 0;
      if (($urandom % 2500) == 0) begin
        slice_reset(4 + $urandom % 3);
        offer_check = 1;
      end
      @(stepped);
    end
  endtask

  task automatic run_random();
    stream_gap_pct = 10;
    query_gap_pct = 20;
    drain_mode = 1;
    drain_stall_pct = 20;
    random_traffic(5000);
    drain_mode = 1;
    settle();
  endtask

  // modes change only while the clock is stopped, between a falling and a rising edge
  task automatic set_mode(bit test, bit shift);
    clock_on = 1'b0;
    #(2.25 * period_ns);
    test_mode = test;
    scan_en = shift;
    #(2.0 * period_ns);
    clock_on = 1'b1;
    @(stepped);
  endtask

  // capture mode keeps clk at the flops, so the slice must work as in func mode
  task automatic run_modes();
    drain_mode = 1;
    drain_stall_pct = 20;
    push_job(4'd1, 1'b1, 40, 0);
    push_job(4'd1, 1'b0, 20, 6);
    settle();
    queries_over_dir(5);
    wait_queries();

    // rows left in the banks across the mode change
    drain_mode = 2;
    push_job(4'd1, 1'b0, 3, 0);
    push_job(4'd1, 1'b1, 9, 5);
    wait_stream_empty();
    wait_cycles(40);
    set_mode(1'b1, 1'b0);
    drain_mode = 1;
    settle();
    queries_over_dir(10);
    wait_queries();

    // capture traffic
    stream_gap_pct = 10;
    query_gap_pct = 20;
    random_traffic(3000);
    drain_mode = 0;
    stream_gap_pct = 0;
    query_gap_pct = 0;
    settle();
    push_job(4'd1, 1'b1, 600, 1);
    push_job_at(4'd1, 1'b0, 8, 0, 40'hff_ffff_ff00);
    settle();
    queries_over_dir(20);
    queries_across_dir(8);
    wait_queries();
    push_job(4'd1, 1'b0, 30, 0);
    wait_cycles(12);
    slice_reset(4);
    offer_check = 1;
    push_query(OP_RANK, 0);
    push_query(OP_STATUS, 0);
    push_job(4'd1, 1'b1, 12, 6);
    settle();
    queries_over_dir(5);
    wait_queries();

    // back to func, with the directory built in capture mode
    set_mode(1'b0, 1'b0);
    queries_over_dir(10);
    wait_queries();
    push_job(4'd1, 1'b1, 20, 0);
    push_job(4'd1, 1'b0, 10, 6);
    settle();
    queries_over_dir(5);
    wait_queries();
  endtask

  // random-fill shift
  // every chain is about 2,330 flops long, so the measured cycles start once each flop has taken scan data
  int fill_cycles = 2500;
  localparam int SHIFT_CYCLES = 2000;

  task automatic drive_shift_inputs();
    scan_in = 6'($urandom);
    str_data = {16{$urandom}};
    qi_op = 2'($urandom);
    qi_arg = $urandom;
    qi_tag = 8'($urandom);
  endtask

  task automatic run_shiftfill();
    drain_mode = 0;
    push_job(4'd1, 1'b1, 40, 0);
    push_job(4'd1, 1'b0, 20, 6);
    settle();
    queries_over_dir(5);
    wait_queries();

    // the port registers hold scan data from the first pulse, so the bench stops checking them and offers nothing
    running = 1'b0;
    clear_bench();
    str_valid = 1'b0;
    qi_valid = 1'b0;
    dr_ready = 1'b0;
    set_mode(1'b1, 1'b1);
    for (int n = 0; n < fill_cycles + SHIFT_CYCLES; n++) begin
      if (n == fill_cycles) $display("FIGURE shift_fill_ns %0.1f", $realtime);
      drive_shift_inputs();
      // a four-state run of the netlist carries X until the chains are full
      if (n >= fill_cycles) begin
        if ($isunknown({str_ready, dr_valid, qi_ready, qo_valid, scan_out}))
          fail($sformatf("unknown ready, valid or scan output in shift cycle %0d", n));
        if (dr_valid && $isunknown({dr_mask, dr_addr, dr_last})) fail($sformatf("unknown chunk in shift cycle %0d", n));
        if (qo_valid && $isunknown({qo_tag, qo_data, qo_err})) fail($sformatf("unknown response in shift cycle %0d", n));
      end
      cycle++;
      @(stepped);
    end
    $display("FIGURE shift_end_ns %0.1f", $realtime);

    // back to func mode with the clock stopped, then the reset that the scan data needs
    rst_req = 1'b0;
    rst_n = 1'b0;
    str_data = '0;
    scan_in = '0;
    set_mode(1'b0, 1'b0);
    running = 1'b1;
    wait_cycles(3);
    push_job(4'd1, 1'b1, 3, 0);
    push_query(OP_RANK, 0);
    push_query(OP_STATUS, 0);
    wait_cycles(1);
    rst_req = 1'b1;
    offer_check = 1;
    wait_queries();
    settle();
    queries_over_dir(5);
    wait_queries();
    push_job(4'd1, 1'b1, 30, 0);
    push_job(4'd1, 1'b0, 12, 6);
    settle();
    queries_over_dir(10);
    wait_queries();
  endtask

  // end of run

  task automatic finish_run();
    string text;
    running = 1'b0;
    if (model.stuck_job(text)) fail(text);
    if (in_flight != null) fail($sformatf("query tag %0d never answered", in_flight.tag));
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d chunks, %0d IDs, %0d queries, %0d resets, %0d errors", test_name, model.chunks_out,
             model.ids_out, queries_answered, resets, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    rst_n = 1'b0;
    rst_req = 1'b0;
    drop_req = 1'b0;
    presented = null;
    str_valid = 1'b0;
    str_data = '0;
    dr_ready = 1'b0;
    qi_valid = 1'b0;
    qi_op = '0;
    qi_arg = '0;
    qi_tag = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    cycle = 0;
    running = 1'b0;
    stream_gap_pct = 0;
    stream_took = 1'b0;
    drain_mode = 0;
    drain_stall_pct = 0;
    drain_burst = 0;
    drain_hold_prev = 1'b0;
    query_gap_pct = 0;
    query_took = 1'b0;
    in_flight = null;
    tag_next = 0;
    queries_answered = 0;
    rank_latency_max = 0;
    rank_count = 0;
    low_run = 0;
    resets = 0;
    high_run = 0;
    offer_check = 0;
    window_start = 0;
    window_end = 0;
    window_ids = 0;
    window_words = 0;
    str_takes = 0;
    str_low_run = 0;
    corrupt = 0;
    seed = 1;
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("corrupt=%d", corrupt)) begin
    end
    if ($value$plusargs("fill_cycles=%d", fill_cycles)) begin
    end
    void'($urandom(seed));
    model = new(LANES);
    watchdog = (test_name == "query") ? 80000 : 40000;

    running = 1'b1;
    wait_cycles(6);
    rst_req = 1'b1;
    wait_cycles(3);

    case (test_name)
      "workload": run_workload();
      "sparse": run_sparse();
      "query": run_query();
      "backtoback": run_backtoback();
      "swap": run_swap();
      "bankfull": run_bankfull();
      "errors": run_errors();
      "reset": run_reset();
      "random": run_random();
      "modes": run_modes();
      "shiftfill": run_shiftfill();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    wait_cycles(60);
    finish_run();
  end

endmodule
