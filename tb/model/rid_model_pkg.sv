package rid_model_pkg;

  localparam int PAGE_ROWS = 512;
  localparam int DIR_MAX_PAGES = 2048;
  localparam int LINE_SLOTS = 16;
  localparam int MAX_LANES = 14;
  localparam int SWAP_CYCLES = 32;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam int OP_RANK = 0;
  localparam int OP_SELECT = 1;
  localparam int OP_STATUS = 2;
  localparam int OP_DONE = 3;

  // slices whose lines each write port may carry
  localparam bit [5:0] PORT_SLICES[4] = '{6'b000011, 6'b001111, 6'b111100, 6'b110000};

  typedef bit [511:0] word_t;
  typedef bit [39:0] addr_t;
  typedef bit [32*MAX_LANES-1:0] lanes_t;

  // stream words

  function automatic word_t config_word(bit [3:0] opcode, bit dir_en, bit [23:0] count,
                                        bit [31:0] base_row, bit [39:0] out_addr, word_t filler);
    word_t w;
    w = filler;
    w[3:0] = opcode;
    w[4] = dir_en;
    w[31:8] = count;
    w[63:32] = base_row;
    w[103:64] = out_addr;
    return w;
  endfunction

  // word makers are class methods, which the simulator keeps out of line
  class rid_words;
    static function word_t random_bits(int ones_per_thousand);
      word_t w;
      w = '0;
      if (ones_per_thousand >= 1000) return '1;
      if (ones_per_thousand == 500) begin
        for (int i = 0; i < 16; i++) w[32*i +: 32] = $urandom;
        return w;
      end
      for (int i = 0; i < PAGE_ROWS; i++)
        if (($urandom % 1000) < ones_per_thousand) w[i] = 1'b1;
      return w;
    endfunction

    static function word_t sparse(int max_bits);
      word_t w;
      int bits;
      w = '0;
      bits = $urandom_range(max_bits, 0);
      for (int i = 0; i < bits; i++) w[$urandom_range(PAGE_ROWS - 1, 0)] = 1'b1;
      return w;
    endfunction

    static function word_t odd_bits(int most);
      word_t w;
      int target;
      w = '0;
      target = 2 * $urandom_range((most - 1) / 2, 0) + 1;
      while ($countones(w) < target) w[$urandom_range(PAGE_ROWS - 1, 0)] = 1'b1;
      return w;
    endfunction

    static function word_t exact(int bits);
      word_t w;
      w = '0;
      while ($countones(w) < bits) w[$urandom_range(PAGE_ROWS - 1, 0)] = 1'b1;
      return w;
    endfunction
  endclass

  // directory of one job

  class rid_dir;
    int unsigned pages;
    int unsigned prefix[$];
    longint end_edge;
    longint seen_edge;
    int seq;

    function new();
      pages = 0;
      prefix = {0};
      end_edge = -NEVER;
      seen_edge = NEVER;
      seq = -1;
    endfunction

    function int unsigned total();
      return prefix[pages];
    endfunction

    function void answer(int op, bit [31:0] arg, output bit err, output bit [31:0] data);
      err = 1'b1;
      data = '0;
      if (op == OP_RANK) begin
        if (arg < pages) begin
          err = 1'b0;
          data = prefix[arg];
        end
      end else if (op == OP_SELECT) begin
        if (arg < total()) begin
          int lo;
          int hi;
          lo = 0;
          hi = pages - 1;
          while (lo < hi) begin
            int mid;
            mid = (lo + hi) / 2;
            if (prefix[mid + 1] > arg) hi = mid;
            else lo = mid + 1;
          end
          err = 1'b0;
          data = lo;
        end
      end
    endfunction
  endclass

  // one job of one slice

  class rid_job;
    int seq;
    bit [3:0] opcode;
    bit dir_en;
    int unsigned count;
    bit [31:0] base_row;
    addr_t out_addr;
    bit dropped;
    bit bad_opcode;
    bit bad_count;
    int unsigned words_taken;
    bit finished;
    longint cfg_edge;
    longint end_edge;
    bit [31:0] ids[$];
    int unsigned page_ones[$];

    int next_row;
    bit await_empty;
    bit chunk_seen;

    int line_cursor;
    int line_open_count;
    addr_t line_addr;
    bit [15:0] line_strb;
    bit [31:0] line_data[16];
    int lines_open;
    int lines_total;
    bit complete;
    longint complete_edge;
    longint first_line_edge;

    function new(int seq_value, word_t cfg, longint at);
      seq = seq_value;
      opcode = cfg[3:0];
      dir_en = cfg[4];
      count = cfg[31:8];
      base_row = cfg[63:32];
      out_addr = {cfg[103:66], 2'b00};
      bad_opcode = (opcode != 4'd1);
      bad_count = dir_en && (count > DIR_MAX_PAGES);
      dropped = bad_opcode || bad_count;
      words_taken = 0;
      finished = 0;
      cfg_edge = at;
      end_edge = NEVER;
      next_row = 0;
      await_empty = 0;
      chunk_seen = 0;
      line_cursor = 0;
      line_open_count = 0;
      line_strb = '0;
      lines_open = 0;
      lines_total = 0;
      complete = 0;
      complete_edge = NEVER;
      first_line_edge = NEVER;
    endfunction

    function void add_data(word_t w);
      bit [31:0] row;
      words_taken++;
      if (dropped) return;
      row = base_row + 32'(PAGE_ROWS) * (words_taken - 1);
      for (int i = 0; i < PAGE_ROWS; i++)
        if (w[i]) ids.push_back(row + 32'(i));
      page_ones.push_back($countones(w));
    endfunction

    function addr_t id_addr(int n);
      return out_addr + 40'(4) * 40'(n);
    endfunction

    function rid_dir make_dir();
      rid_dir d;
      d = new();
      d.pages = page_ones.size();
      foreach (page_ones[p]) d.prefix.push_back(d.prefix[p] + page_ones[p]);
      d.end_edge = end_edge;
      d.seq = seq;
      return d;
    endfunction
  endclass

  class rid_line;
    rid_job job;
    int slice;
    int index;
    addr_t addr;
    bit [15:0] strb;
    bit [31:0] data[16];
    int port;
    longint accept_edge;
  endclass

  class rid_line_set;
    rid_line items[$];
  endclass

  class rid_query;
    int tag;
    int slice;
    int op;
    bit [31:0] arg;
    longint take_edge;
    longint visible_edge;
    bit must_bad_opcode;
    bit must_bad_count;
    int mono_floor;
    bit window_ok;
    bit done_exact;
    int unsigned done_floor;
    int unsigned done_now;
    int dir_index;
  endclass

  // slice behaviour seen at its ports

  class rid_slice_model;
    int lanes;
    int slice;
    bit top_level;
    int next_seq;
    rid_job jobs[$];
    rid_job pend[$];
    rid_job cur;
    rid_dir dirs[$];
    int last_used;
    longint prev_answer_edge;
    longint last_take_edge;
    int max_seq_output;
    longint bad_opcode_edges[$];
    int bad_opcode_seqs[$];
    longint bad_count_edges[$];
    int bad_count_seqs[$];
    longint maybe_count_edges[$];
    int unsigned ids_out;
    int chunks_out;
    int jobs_done;
    int unsigned done_count;
    int done_ptr;

    function new(int lanes_value, int slice_value = 0);
      lanes = lanes_value;
      slice = slice_value;
      top_level = 0;
      reset_state(0);
    endfunction

    function void reset_state(longint at);
      rid_dir none;
      next_seq = 0;
      jobs.delete();
      pend.delete();
      cur = null;
      dirs.delete();
      none = new();
      none.seen_edge = -NEVER;
      dirs.push_back(none);
      last_used = 0;
      prev_answer_edge = -NEVER;
      last_take_edge = at;
      max_seq_output = -1;
      bad_opcode_edges.delete();
      bad_opcode_seqs.delete();
      bad_count_edges.delete();
      bad_count_seqs.delete();
      maybe_count_edges.delete();
      done_count = 0;
      done_ptr = 0;
    endfunction

    // stream side

    function rid_job take_word(word_t w, longint at);
      rid_job j;
      last_take_edge = at;
      if (cur == null) begin
        j = new(next_seq, w, at);
        next_seq++;
        jobs.push_back(j);
        if (j.bad_opcode) begin
          bad_opcode_edges.push_back(at);
          bad_opcode_seqs.push_back(j.seq);
          if (j.dir_en && j.count > DIR_MAX_PAGES) maybe_count_edges.push_back(at);
        end else if (j.bad_count) begin
          bad_count_edges.push_back(at);
          bad_count_seqs.push_back(j.seq);
        end
        if (!j.dropped) pend.push_back(j);
        if (j.count == 0) finish(j, at);
        else cur = j;
        return j;
      end
      j = cur;
      j.add_data(w);
      if (j.words_taken == j.count) begin
        finish(j, at);
        cur = null;
      end
      return j;
    endfunction

    function void finish(rid_job j, longint at);
      j.finished = 1;
      j.end_edge = at;
      if (!j.dropped && j.dir_en) dirs.push_back(j.make_dir());
    endfunction

    function bit idle();
      if (top_level) return (cur == null) && (done_ptr == jobs.size());
      return (cur == null) && (pend.size() == 0);
    endfunction

    // drain side

    function string check_chunk(lanes_t data, bit [MAX_LANES-1:0] mask, addr_t addr, bit last, longint at);
      rid_job j;
      int n;
      int k;
      int first;
      bit last_row;
      if (pend.size() == 0)
        return $sformatf("chunk with no job owed: mask %h addr %h last %0d", mask, addr, last);
      j = pend[0];
      n = j.ids.size();
      first = lanes * j.next_row;
      if (mask == '0) begin
        if (!last) return $sformatf("job %0d: empty mask without dr_last", j.seq);
        if (!j.finished) return $sformatf("job %0d: empty last chunk limit its words were all taken", j.seq);
        if (n == 0) begin
          if (addr !== j.out_addr)
            return $sformatf("job %0d: empty job chunk at %h, expected %h", j.seq, addr, j.out_addr);
        end else begin
          if (!j.await_empty)
            return $sformatf("job %0d: empty last chunk while rows %0d of %0d are owed", j.seq, j.next_row,
                             (n + lanes - 1) / lanes);
          if (addr !== j.id_addr(n))
            return $sformatf("job %0d: empty last chunk at %h, expected %h", j.seq, addr, j.id_addr(n));
        end
        retire(j, at);
        return "";
      end
      if (j.await_empty)
        return $sformatf("job %0d: chunk with mask %h after its last row, expected an empty last chunk", j.seq, mask);
      k = $countones(mask);
      if (mask != ((MAX_LANES)'(1) << k) - 1)
        return $sformatf("job %0d row %0d: mask %h does not start at lane 0", j.seq, j.next_row, mask);
      if (k > lanes) return $sformatf("job %0d: mask %h wider than %0d lanes", j.seq, mask, lanes);
      if (first + k > n)
        return $sformatf("job %0d row %0d: %0d IDs in the chunk, only %0d of the job known", j.seq, j.next_row, k,
                         n - first);
      last_row = j.finished && (first + k == n);
      if (k < lanes && !last_row)
        return $sformatf("job %0d row %0d: partial mask %h on a row that is not the last", j.seq, j.next_row, mask);
      if (addr !== j.id_addr(first))
        return $sformatf("job %0d row %0d: dr_addr %h, expected %h", j.seq, j.next_row, addr, j.id_addr(first));
      for (int i = 0; i < k; i++)
        if (data[32*i +: 32] !== j.ids[first + i])
          return $sformatf("job %0d row %0d lane %0d: ID %h, expected %h", j.seq, j.next_row, i, data[32*i +: 32],
                           j.ids[first + i]);
      if (last && !last_row)
        return $sformatf("job %0d row %0d: dr_last on a row that is not the last", j.seq, j.next_row);
      ids_out += k;
      chunks_out++;
      j.chunk_seen = 1;
      if (j.seq > max_seq_output) max_seq_output = j.seq;
      j.next_row++;
      if (last) retire(j, at);
      else if (last_row) j.await_empty = 1;
      return "";
    endfunction

    function void retire(rid_job j, longint at);
      void'(pend.pop_front());
      if (j.seq > max_seq_output) max_seq_output = j.seq;
      j.complete = 1;
      j.complete_edge = at;
      jobs_done++;
    endfunction

    function bit stuck_job(output string text);
      if (cur != null) begin
        text = $sformatf("job %0d still takes words (%0d of %0d)", cur.seq, cur.words_taken, cur.count);
        return 1;
      end
      if (pend.size() != 0) begin
        text = $sformatf("job %0d owes chunks from row %0d (%0d IDs, await_empty %0d)", pend[0].seq,
                         pend[0].next_row, pend[0].ids.size(), pend[0].await_empty);
        return 1;
      end
      text = "";
      return 0;
    endfunction

    // queries

    function int dir_for_end(longint take_edge);
      int hi;
      hi = 0;
      foreach (dirs[i]) if (dirs[i].end_edge <= take_edge) hi = i;
      return hi;
    endfunction

    function void note_query(rid_query q);
      bit quiet;
      quiet = idle() && (last_take_edge + 128 <= q.take_edge);
      q.must_bad_opcode = 0;
      q.must_bad_count = 0;
      foreach (bad_opcode_seqs[i])
        if (max_seq_output > bad_opcode_seqs[i] || (quiet && bad_opcode_edges[i] <= last_take_edge))
          q.must_bad_opcode = 1;
      foreach (bad_count_seqs[i])
        if (max_seq_output > bad_count_seqs[i] || (quiet && bad_count_edges[i] <= last_take_edge))
          q.must_bad_count = 1;
    endfunction

    function bit sticky_may(longint edges[$], longint limit);
      foreach (edges[i]) if (edges[i] < limit) return 1;
      return 0;
    endfunction

    function string check_status(rid_dir d, rid_query q, bit err, bit [31:0] data, longint resp_edge);
      bit may_opcode;
      bit may_count;
      if (err) return "status answered with qo_err";
      if (data[11:0] != d.pages[11:0]) return $sformatf("status page count %0d, expected %0d", data[11:0], d.pages);
      if (data[15:12] != 0 || data[31:18] != 0) return $sformatf("status reserved bits set: %h", data);
      may_opcode = sticky_may(bad_opcode_edges, resp_edge);
      may_count = sticky_may(bad_count_edges, resp_edge) || sticky_may(maybe_count_edges, resp_edge);
      if (data[16] && !may_opcode) return "status bit 16 set with no unknown opcode since reset";
      if (!data[16] && q.must_bad_opcode) return "status bit 16 clear after an unknown opcode";
      if (data[17] && !may_count) return "status bit 17 set with no oversized directory job since reset";
      if (!data[17] && q.must_bad_count) return "status bit 17 clear after an oversized directory job";
      return "";
    endfunction

    // the slice answers from one directory in [lo, hi]
    function string check_answer(rid_query q, int lo, int hi, bit err, bit [31:0] data, longint resp_edge,
                                 output int used);
      string first_miss;
      used = -1;
      first_miss = "";
      if (q.op == OP_DONE) begin
        if (!err) return "operation 3 answered without qo_err";
        return "";
      end
      for (int i = lo; i <= hi; i++) begin
        string miss;
        if (q.op == OP_STATUS) begin
          miss = check_status(dirs[i], q, err, data, resp_edge);
        end else begin
          bit exp_err;
          bit [31:0] exp_data;
          dirs[i].answer(q.op, q.arg, exp_err, exp_data);
          miss = "";
          if (err !== exp_err || data !== exp_data)
            miss = $sformatf("got err %0d data %0d, directory %0d (pages %0d, total %0d) gives err %0d data %0d", err,
                             data, i, dirs[i].pages, dirs[i].total(), exp_err, exp_data);
        end
        if (miss == "") begin
          used = i;
          return "";
        end
        if (first_miss == "") first_miss = miss;
      end
      return $sformatf("%s%s", first_miss, (hi > lo) ? $sformatf(" (directories %0d to %0d allowed)", lo, hi) : "");
    endfunction

    function string check_query(rid_query q, bit err, bit [31:0] data, longint resp_edge);
      int lo;
      int hi;
      int used;
      string text;
      hi = dir_for_end(q.take_edge);
      lo = 0;
      foreach (dirs[i]) begin
        longint from;
        from = (dirs[i].end_edge > prev_answer_edge) ? dirs[i].end_edge : prev_answer_edge;
        if (from + SWAP_CYCLES <= q.take_edge) lo = i;
      end
      if (q.op != OP_DONE && last_used > lo) lo = last_used;
      text = check_answer(q, lo, hi, err, data, resp_edge, used);
      prev_answer_edge = resp_edge;
      if (used > last_used) last_used = used;
      return text;
    endfunction
  endclass

  // write-port memory of the top

  class rid_top_model;
    int lanes;
    rid_slice_model slices[6];
    rid_line_set lines[addr_t];
    bit [31:0] memory[addr_t];
    int unsigned lines_owed;
    longint ids_written;
    longint lines_written;
    int last_slice;

    // every line of each slice in the order it leaves the slice
    rid_line_set made[6];

    function new(int lanes_value);
      lanes = lanes_value;
      foreach (slices[s]) begin
        rid_slice_model m;
        m = new(lanes, s);
        m.top_level = 1;
        slices[s] = m;
        made[s] = new();
      end
      lines_owed = 0;
    endfunction

    function void reset_state(longint at);
      foreach (slices[s]) slices[s].reset_state(at);
      foreach (made[s]) made[s] = new();
      lines.delete();
      lines_owed = 0;
    endfunction

    function rid_job take_word(int s, word_t w, longint at);
      rid_job j;
      j = slices[s].take_word(w, at);
      if (!j.dropped) build_lines(s, j);
      update_done(s, at);
      return j;
    endfunction

    function void build_lines(int s, rid_job j);
      while (j.line_cursor < j.ids.size()) begin
        addr_t a;
        int slot;
        a = j.id_addr(j.line_cursor);
        slot = a[5:2];
        if (j.line_open_count == 0) begin
          j.line_addr = {a[39:6], 6'b0};
          j.line_strb = '0;
        end
        j.line_strb[slot] = 1'b1;
        j.line_data[slot] = j.ids[j.line_cursor];
        j.line_open_count++;
        j.line_cursor++;
        if (slot == LINE_SLOTS - 1) close_line(s, j);
      end
      if (j.finished && j.line_open_count != 0) close_line(s, j);
    endfunction

    function void close_line(int s, rid_job j);
      rid_line_set set;
      rid_line_set order;
      rid_line l;
      l = new();
      l.job = j;
      l.slice = s;
      // the simulator loses a push onto made[s].items made in place, so it goes through a handle
      order = made[s];
      l.index = order.items.size();
      l.port = -1;
      l.accept_edge = NEVER;
      order.items.push_back(l);
      l.addr = j.line_addr;
      l.strb = j.line_strb;
      l.data = j.line_data;
      if (!lines.exists(l.addr)) lines[l.addr] = new();
      set = lines[l.addr];
      set.items.push_back(l);
      j.lines_open++;
      j.lines_total++;
      j.line_open_count = 0;
      lines_owed++;
    endfunction

    function void update_done(int s, longint at);
      rid_slice_model m;
      m = slices[s];
      while (m.done_ptr < m.jobs.size()) begin
        rid_job j;
        j = m.jobs[m.done_ptr];
        if (!j.dropped) begin
          if (!(j.finished && j.lines_open == 0)) break;
          j.complete = 1;
          j.complete_edge = at;
          m.done_count++;
        end
        m.done_ptr++;
      end
    endfunction

    // a port that does not serve the line's slice is an error, but the line is still booked once
    function string write_line(addr_t addr, bit [15:0] strb, bit [511:0] data, longint at, int port = -1);
      string nearest;
      rid_line_set set;
      int stray;
      if (addr[5:0] != 0) return $sformatf("line address %h is not 64-byte aligned", addr);
      if (!lines.exists(addr)) return $sformatf("line at %h strb %h owed by no job", addr, strb);
      set = lines[addr];
      nearest = "";
      stray = -1;
      foreach (set.items[i]) begin
        rid_line l;
        bit same;
        l = set.items[i];
        same = (l.strb == strb);
        for (int k = 0; k < LINE_SLOTS; k++)
          if (same && strb[k] && data[32*k +: 32] !== l.data[k]) begin
            if (nearest == "")
              nearest = $sformatf("slot %0d holds %h, slice %0d job %0d owes %h", k, data[32*k +: 32], l.slice,
                               l.job.seq, l.data[k]);
            same = 0;
          end
        if (!same && nearest == "")
          nearest = $sformatf("strb %h, slice %0d job %0d owes strb %h", strb, l.slice, l.job.seq, l.strb);
        if (same && port >= 0 && !PORT_SLICES[port][l.slice]) begin
          if (stray < 0) stray = i;
          same = 0;
        end
        if (same) begin
          accept_line(l, i, at, port);
          return "";
        end
      end
      if (stray >= 0) begin
        rid_line l;
        l = set.items[stray];
        accept_line(l, stray, at, port);
        return $sformatf("line at %h of slice %0d job %0d left on wp%0d, which does not serve slice %0d", addr,
                         l.slice, l.job.seq, port, l.slice);
      end
      return $sformatf("line at %h does not match: %s", addr, nearest);
    endfunction

    function void accept_line(rid_line l, int index, longint at, int port);
      rid_slice_model m;
      rid_line_set set;
      rid_job j;
      m = slices[l.slice];
      j = l.job;
      last_slice = l.slice;
      l.port = port;
      l.accept_edge = at;
      for (int k = 0; k < LINE_SLOTS; k++)
        if (l.strb[k]) memory[l.addr + 40'(4 * k)] = l.data[k];
      set = lines[l.addr];
      set.items.delete(index);
      if (set.items.size() == 0) lines.delete(l.addr);
      j.lines_open--;
      lines_owed--;
      lines_written++;
      ids_written += $countones(l.strb);
      if (j.first_line_edge == NEVER) j.first_line_edge = at;
      foreach (m.dirs[i]) begin
        rid_dir d;
        d = m.dirs[i];
        if (d.seq >= 0 && d.seq < j.seq && d.seen_edge == NEVER) d.seen_edge = at;
      end
      if (j.seq > m.max_seq_output) m.max_seq_output = j.seq;
      update_done(l.slice, at);
    endfunction

    function string check_memory(rid_job j);
      foreach (j.ids[n]) begin
        addr_t a;
        a = j.id_addr(n);
        if (!memory.exists(a)) return $sformatf("memory at %h never written", a);
        if (memory[a] != j.ids[n]) return $sformatf("memory at %h holds %h, job %0d wrote %h last", a, memory[a], j.seq, j.ids[n]);
      end
      return "";
    endfunction

    function string first_owed();
      foreach (lines[a]) begin
        rid_line_set set;
        rid_line l;
        set = lines[a];
        l = set.items[0];
        return $sformatf("slice %0d job %0d line %h strb %h", l.slice, l.job.seq, l.addr, l.strb);
      end
      return "";
    endfunction

    // a DONE answer that counts job j shows that the slice ended it
    function void note_done(int s, int unsigned count, longint at);
      rid_slice_model m;
      int unsigned counted;
      m = slices[s];
      counted = 0;
      foreach (m.jobs[i]) begin
        if (!m.jobs[i].dropped) counted++;
        if (counted > count) break;
        foreach (m.dirs[k]) begin
          rid_dir d;
          d = m.dirs[k];
          if (d.seq == m.jobs[i].seq && d.seen_edge == NEVER) d.seen_edge = at;
        end
      end
    endfunction
  endclass

endpackage
