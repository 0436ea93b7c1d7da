`timescale 1ns / 1ps

module bochnia_rid_tb;
  import rid_model_pkg::*;

  class word_queue;
    word_t words[$];
  endclass

  localparam int LANES = 12;
  localparam int STREAMS = 6;
  localparam int PORTS = 4;
  localparam int PORT_IDS = (6 * LANES < 64) ? 6 * LANES : 64;
  localparam int RESET_CYCLES = 12;
  localparam int STALL_CYCLES = 3000;
  localparam real WORD_RATE_MIN = 98.0;

  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [41:0] scan_in;
  wire [41:0] scan_out;
  logic [511:0] str_data[STREAMS];
  logic str_valid[STREAMS];
  wire str_ready[STREAMS];
  wire [511:0] wp_data[PORTS];
  wire [39:0] wp_addr[PORTS];
  wire [15:0] wp_strb[PORTS];
  wire wp_valid[PORTS];
  logic wp_ready[PORTS];
  logic q_req_valid;
  wire q_req_ready;
  logic [2:0] q_req_slice;
  logic [1:0] q_req_op;
  logic [31:0] q_req_arg;
  logic [7:0] q_req_tag;
  wire q_rsp_valid;
  logic q_rsp_ready;
  wire [7:0] q_rsp_tag;
  wire [31:0] q_rsp_data;
  wire q_rsp_err;

  bochnia_rid dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .str0_data(str_data[0]),
    .str0_valid(str_valid[0]),
    .str0_ready(str_ready[0]),
    .str1_data(str_data[1]),
    .str1_valid(str_valid[1]),
    .str1_ready(str_ready[1]),
    .str2_data(str_data[2]),
    .str2_valid(str_valid[2]),
    .str2_ready(str_ready[2]),
    .str3_data(str_data[3]),
    .str3_valid(str_valid[3]),
    .str3_ready(str_ready[3]),
    .str4_data(str_data[4]),
    .str4_valid(str_valid[4]),
    .str4_ready(str_ready[4]),
    .str5_data(str_data[5]),
    .str5_valid(str_valid[5]),
    .str5_ready(str_ready[5]),
    .wp0_data(wp_data[0]),
    .wp0_addr(wp_addr[0]),
    .wp0_strb(wp_strb[0]),
    .wp0_valid(wp_valid[0]),
    .wp0_ready(wp_ready[0]),
    .wp1_data(wp_data[1]),
    .wp1_addr(wp_addr[1]),
    .wp1_strb(wp_strb[1]),
    .wp1_valid(wp_valid[1]),
    .wp1_ready(wp_ready[1]),
    .wp2_data(wp_data[2]),
    .wp2_addr(wp_addr[2]),
    .wp2_strb(wp_strb[2]),
    .wp2_valid(wp_valid[2]),
    .wp2_ready(wp_ready[2]),
    .wp3_data(wp_data[3]),
    .wp3_addr(wp_addr[3]),
    .wp3_strb(wp_strb[3]),
    .wp3_valid(wp_valid[3]),
    .wp3_ready(wp_ready[3]),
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
    .q_rsp_err(q_rsp_err)
  );

  // clocks

  real period_ns;
  real scan_period_ns;
  bit clk_on;
  bit scan_on;
  bit scan_follow;

  initial begin
    clk = 1'b0;
    period_ns = 0.714;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      if (clk_on || clk) clk = ~clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    scan_period_ns = 10.0;
    forever begin
      #(scan_period_ns / 2.0);
      if (!scan_follow && (scan_on || scan_clk)) scan_clk = ~scan_clk;
    end
  end

  // in the stagger run scan_clk follows clk at a phase drawn for each edge and away from both clk edges,
  // so the group-0 pulse is the third rising clk edge after each scan_clk rise
  function automatic real follow_phase();
    real phase;
    phase = 0.1 + 0.3 * ($urandom % 1000) / 1000.0;
    return ($urandom % 2) ? phase : phase + 0.5;
  endfunction

  initial begin
    scan_follow = 1'b0;
    forever begin
      real phase;
      real next;
      wait (scan_follow);
      phase = follow_phase();
      while (scan_follow) begin
        @(posedge clk);
        #(phase * period_ns);
        scan_clk = 1'b1;
        next = follow_phase();
        repeat (7) @(posedge clk);
        #(follow_phase() * period_ns);
        scan_clk = 1'b0;
        shift_scan_ports();
        repeat ((next >= phase) ? 6 : 7) @(posedge clk);
        phase = next;
      end
    end
  end

  // bench state

  rid_top_model model;
  string test_name;
  int seed;
  int errors;
  longint cycle;
  longint watchdog;
  bit running;
  int corrupt;

  word_queue stream_q[STREAMS];
  word_t stream_word[STREAMS];
  bit stream_took[STREAMS];
  int stream_gap_pct;
  longint window_words[STREAMS];

  int wp_mode[PORTS];
  int wp_stall_pct;
  int wp_burst[PORTS];
  bit wp_hold[PORTS];
  bit [39:0] wp_hold_addr[PORTS];
  bit [15:0] wp_hold_strb[PORTS];
  bit [511:0] wp_hold_data[PORTS];

  rid_query query_q[$];
  rid_query presented;
  bit query_took;
  int query_gap_pct;
  rid_query owed[int];
  int tag_next;
  int rsp_mode;
  int rsp_stall_pct;
  bit rsp_hold;
  bit [7:0] rsp_hold_tag;
  bit [31:0] rsp_hold_data;
  bit rsp_hold_err;
  int answered;

  int dir_owed[STREAMS];
  longint dir_last_visible[STREAMS];
  int dir_floor[STREAMS];
  int unsigned done_floor[STREAMS];

  int reset_req;
  // where rst_n falls, as a fraction of the period after a rising clk edge, or drawn when negative
  real reset_phase;
  int resets;
  int owed_max;
  longint request_blocked;
  longint reset_fall;
  longint reset_rise;
  bit ready_seen[STREAMS + 1];
  bit drop_req;
  longint checks_from;

  longint window_start;
  longint window_end;
  longint window_ids;

  // lines of one middle slice running alone, by inner port and edge parity
  int alone_slice;
  int alone_lines[PORTS][2];

  // the steps run ahead of edge cycle + 1, and the rising-edge monitor names its own edge
  task automatic fail(string text, longint at = -1);
    errors++;
    if (errors <= 20) $display("ERROR edge %0d: %s", (at < 0) ? cycle + 1 : at, text);
  endtask

  function automatic void clear_traffic();
    foreach (stream_q[s]) begin
      word_queue target;
      target = stream_q[s];
      target.words.delete();
    end
    query_q.delete();
    drop_req = 1'b1;
  endfunction

  function automatic void clear_books(longint t);
    model.reset_state(t);
    owed.delete();
    rsp_hold = 1'b0;
    foreach (wp_hold[p]) wp_hold[p] = 1'b0;
    foreach (dir_owed[s]) begin
      dir_owed[s] = 0;
      dir_last_visible[s] = -NEVER;
      dir_floor[s] = 0;
      done_floor[s] = 0;
    end
  endfunction

  // one clk edge: drive the inputs it samples, then account for its transfers

  event stepped;

  // in capture mode every flop runs on scan_clk, so the bench steps on it
  bit capture_steps;

  // in shift mode the bench steps once per scan_clk period, ahead of the group-0 pulse
  bit shift_steps;
  longint clk_rises;
  longint scan_rise_mark;

  always @(negedge clk) begin
    if (shift_steps) begin
      if (clk_rises == scan_rise_mark + 2) begin
        if (running) step();
        ->stepped;
      end
    end else if (!capture_steps) begin
      if (running) step();
      ->stepped;
    end
  end

  always @(negedge scan_clk) begin
    if (capture_steps) begin
      if (running) step();
      ->stepped;
    end
  end

  task automatic step();
    longint t;
    bit in_reset;
    bit hold_inputs;
    t = cycle + 1;
    hold_inputs = 1'b0;

    if (reset_req > 0) begin
      real offset;
      longint base;
      int length;
      bit was_high;
      if (reset_phase >= 0.0)
        offset = period_ns * ((reset_phase < 0.5) ? reset_phase + 0.5 : reset_phase - 0.5);
      else
        offset = period_ns * (($urandom % 2) ? 0.05 + 0.4 * ($urandom % 1000) / 1000.0
                                              : 0.55 + 0.4 * ($urandom % 1000) / 1000.0);
      base = (offset < period_ns / 2.0) ? t : t + 1;
      length = reset_req;
      was_high = (rst_n === 1'b1);
      if (was_high) reset_fall = base;
      reset_rise = base + length;
      fork
        drive_reset(offset, length);
      join_none
      reset_req = 0;
      resets++;
      hold_inputs = 1'b1;
    end
    in_reset = (t >= reset_fall && t < reset_rise);
    if (t == reset_fall) clear_books(t);

    // flops hold scan data, so nothing is offered, taken or checked
    if (t < checks_from) begin
      foreach (str_valid[s]) begin
        str_valid[s] = 1'b0;
        stream_took[s] = 1'b0;
      end
      q_req_valid = 1'b0;
      query_took = 1'b0;
      presented = null;
      foreach (wp_ready[p]) wp_ready[p] = 1'b0;
      q_rsp_ready = 1'b0;
      foreach (ready_seen[i]) ready_seen[i] = 1'b0;
      cycle++;
      return;
    end

    // inputs
    foreach (str_valid[s]) begin
      if (drop_req || hold_inputs || stream_took[s]) begin
        str_valid[s] = 1'b0;
        stream_took[s] = 1'b0;
      end
      if (!hold_inputs && !str_valid[s] && stream_q[s].words.size() != 0 && ($urandom % 100) >= stream_gap_pct) begin
        word_queue source;
        source = stream_q[s];
        stream_word[s] = source.words.pop_front();
        str_valid[s] = 1'b1;
        str_data[s] = stream_word[s];
      end
    end
    if (drop_req || hold_inputs || query_took) begin
      q_req_valid = 1'b0;
      query_took = 1'b0;
      presented = null;
    end
    drop_req = 1'b0;
    if (!hold_inputs && !q_req_valid && query_q.size() != 0 && ($urandom % 100) >= query_gap_pct) begin
      int tries;
      tries = 0;
      while (owed.exists(tag_next) && tries < 256) begin
        tag_next = (tag_next + 1) % 256;
        tries++;
      end
      if (!owed.exists(tag_next)) begin
        presented = query_q.pop_front();
        presented.tag = tag_next;
        tag_next = (tag_next + 1) % 256;
        q_req_valid = 1'b1;
        q_req_slice = presented.slice[2:0];
        q_req_op = presented.op[1:0];
        q_req_arg = presented.arg;
        q_req_tag = presented.tag[7:0];
      end
    end
    foreach (wp_ready[p]) begin
      case (wp_mode[p])
        0: wp_ready[p] = 1'b1;
        1: wp_ready[p] = (($urandom % 100) >= wp_stall_pct);
        2: wp_ready[p] = 1'b0;
        default: begin
          if (wp_burst[p] <= 0) begin
            wp_ready[p] = ~wp_ready[p];
            wp_burst[p] = wp_ready[p] ? $urandom_range(60, 1) : $urandom_range(200, 1);
          end
          wp_burst[p]--;
        end
      endcase
    end
    case (rsp_mode)
      0: q_rsp_ready = 1'b1;
      1: q_rsp_ready = (($urandom % 100) >= rsp_stall_pct);
      default: q_rsp_ready = 1'b0;
    endcase

    // reset window, whose ports the edge monitor below checks
    if (in_reset) begin
      foreach (ready_seen[i]) ready_seen[i] = 1'b0;
      cycle++;
      return;
    end
    if (t >= reset_rise && t < reset_rise + RESET_CYCLES) begin
      foreach (str_ready[s]) if (str_ready[s] === 1'b1) ready_seen[s] = 1'b1;
      if (q_req_ready === 1'b1) ready_seen[STREAMS] = 1'b1;
    end
    if (t == reset_rise + RESET_CYCLES - 1 && test_mode == 1'b0) begin
      foreach (ready_seen[i])
        if (!ready_seen[i])
          fail($sformatf("%s not ready within %0d cycles of reset", i == STREAMS ? "q_req" : $sformatf("str%0d", i),
                         RESET_CYCLES));
    end

    // responses, judged when first seen
    if (rsp_hold) begin
      if (q_rsp_valid !== 1'b1) fail("q_rsp_valid withdrawn before the response was taken");
      else if (q_rsp_tag !== rsp_hold_tag || q_rsp_data !== rsp_hold_data || q_rsp_err !== rsp_hold_err)
        fail("stalled response changed");
    end
    if (q_rsp_valid === 1'b1) begin
      if (!rsp_hold) judge_response(t);
      if (q_rsp_ready) begin
        if (owed.exists(q_rsp_tag)) owed.delete(q_rsp_tag);
        answered++;
        rsp_hold = 1'b0;
      end else begin
        rsp_hold = 1'b1;
        rsp_hold_tag = q_rsp_tag;
        rsp_hold_data = q_rsp_data;
        rsp_hold_err = q_rsp_err;
      end
    end else begin
      if (q_rsp_valid !== 1'b0) fail("q_rsp_valid unknown");
      rsp_hold = 1'b0;
    end

    // write ports
    foreach (wp_valid[p]) begin
      if (wp_hold[p]) begin
        if (wp_valid[p] !== 1'b1) fail($sformatf("wp%0d_valid withdrawn before the line was taken", p));
        else if (wp_addr[p] !== wp_hold_addr[p] || wp_strb[p] !== wp_hold_strb[p])
          fail($sformatf("wp%0d stalled line changed address or strobes", p));
        else
          for (int k = 0; k < LINE_SLOTS; k++)
            if (wp_hold_strb[p][k] && wp_data[p][32*k +: 32] !== wp_hold_data[p][32*k +: 32])
              fail($sformatf("wp%0d stalled line slot %0d changed", p, k));
      end
      wp_hold[p] = 1'b0;
      if (wp_valid[p] === 1'b1) begin
        if (wp_ready[p]) begin
          string text;
          bit [511:0] data;
          data = wp_data[p];
          if (corrupt == 1) data[31:0] = data[31:0] + 1;
          if (test_mode && scan_en) data = owed_ids(wp_addr[p], wp_strb[p], data);
          if ($isunknown({wp_addr[p], wp_strb[p]})) fail($sformatf("wp%0d line with unknown address or strobes", p));
          text = model.write_line(wp_addr[p], wp_strb[p], data, t, p);
          if (text != "") fail($sformatf("wp%0d: %s", p, text));
          else if (model.last_slice == alone_slice) alone_lines[p][t % 2]++;
          if (t >= window_start && t < window_end) window_ids += $countones(wp_strb[p]);
        end else begin
          wp_hold[p] = 1'b1;
          wp_hold_addr[p] = wp_addr[p];
          wp_hold_strb[p] = wp_strb[p];
          wp_hold_data[p] = wp_data[p];
        end
      end else if (wp_valid[p] !== 1'b0) begin
        fail($sformatf("wp%0d_valid unknown", p));
      end
    end

    // requests
    if (owed.size() > owed_max) owed_max = owed.size();
    if (q_req_valid && q_req_ready !== 1'b1 && !q_rsp_ready) request_blocked++;
    if (q_req_valid && q_req_ready === 1'b1) begin
      take_query(presented, t);
      query_took = 1'b1;
    end

    // streams
    foreach (str_valid[s]) begin
      if (str_valid[s] && str_ready[s] === 1'b1) begin
        void'(model.take_word(s, stream_word[s], t));
        stream_took[s] = 1'b1;
        if (t >= window_start && t < window_end) window_words[s]++;
      end
    end

    cycle++;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      finish_run();
    end
  endtask

  // rst_n falls between clk edges and stays low for length cycles
  task automatic drive_reset(real offset, int length);
    #(offset);
    rst_n = 1'b0;
    #(period_ns * length);
    rst_n = 1'b1;
  endtask

  // closed ports in reset

  int reset_edge;
  longint reset_edges;
  longint open_edges;
  bit [3:0] open_before;
  bit [3:0] open_at_fall;

  // stream ready, request ready, line valid and response valid, each where any of its ports is high
  function automatic bit [3:0] open_ports();
    bit [3:0] open;
    open = '0;
    foreach (str_ready[s]) if (str_ready[s] === 1'b1) open[0] = 1'b1;
    open[1] = (q_req_ready === 1'b1);
    foreach (wp_valid[p]) if (wp_valid[p] === 1'b1) open[2] = 1'b1;
    open[3] = (q_rsp_valid === 1'b1);
    return open;
  endfunction

  function automatic string port_kinds(bit [3:0] kinds);
    string names[4] = '{"stream ready", "request ready", "line valid", "response valid"};
    string text;
    text = "";
    foreach (names[k])
      if (kinds[k]) text = (text == "") ? names[k] : {text, ", ", names[k]};
    return (text == "") ? "none" : text;
  endfunction

  task automatic check_closed(string when, longint at);
    foreach (str_ready[s]) if (str_ready[s] !== 1'b0) fail($sformatf("str%0d_ready %b %s", s, str_ready[s], when), at);
    if (q_req_ready !== 1'b0) fail($sformatf("q_req_ready %b %s", q_req_ready, when), at);
    foreach (wp_valid[p]) if (wp_valid[p] !== 1'b0) fail($sformatf("wp%0d_valid %b %s", p, wp_valid[p], when), at);
    if (q_rsp_valid !== 1'b0) fail($sformatf("q_rsp_valid %b %s", q_rsp_valid, when), at);
  endtask

  // every rising clk edge that samples rst_n low in func mode must find the ports closed, except while the flops
  // hold scan data (before checks_from)
  // in two states the reset synchronizer may start low, so the registers that it clears see no falling edge and keep
  // their start values up to the first clk edge: the power-up reset is judged here from its second edge, and from
  // its first in the four-state testbench
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edge++;
      if (reset_edge == 1) open_at_fall |= open_before;
      if (test_mode === 1'b0 && cycle >= 1 && cycle >= checks_from) begin
        reset_edges++;
        if (open_ports() != '0) open_edges++;
        check_closed($sformatf("at rising edge %0d with rst_n low", reset_edge), cycle);
      end
    end else begin
      reset_edge = 0;
    end
    open_before = open_ports();
  end

  // shift and scan port checks

  // the SRAMs are idle in shift mode, so a line's IDs are taken from the owed line of its address and strobes,
  // and only its address, strobes, port and order are judged
  function automatic bit [511:0] owed_ids(bit [39:0] addr, bit [15:0] strb, bit [511:0] data);
    rid_line_set set;
    if (!model.lines.exists(addr)) return data;
    set = model.lines[addr];
    foreach (set.items[i]) begin
      rid_line l;
      l = set.items[i];
      if (l.strb == strb) begin
        for (int k = 0; k < LINE_SLOTS; k++) data[32*k +: 32] = l.data[k];
        return data;
      end
    end
    return data;
  endfunction

  localparam int OUTPUT_BITS = STREAMS + PORTS * (512 + 40 + 16 + 1) + 2 + 8 + 32 + 1;

  bit edge_checks;
  logic [OUTPUT_BITS-1:0] last_outputs;
  int pulse_changes;
  bit scan_checks;
  logic [41:0] scan_sampled[2];
  bit scan_shifted[2];
  int scan_compares;
  bit zero_checks;
  bit zero_armed;

  // top outputs but scan_out
  function automatic logic [OUTPUT_BITS-1:0] top_outputs();
    logic [OUTPUT_BITS-1:0] all;
    all = {q_req_ready, q_rsp_valid, q_rsp_tag, q_rsp_data, q_rsp_err};
    foreach (str_ready[s]) all = {all, str_ready[s]};
    foreach (wp_valid[p]) all = {all, wp_valid[p], wp_strb[p], wp_addr[p], wp_data[p]};
    return all;
  endfunction

  // a change seen a quarter period after a clk edge belongs to that edge
  always @(clk) begin
    longint since_scan;
    bit at_pulse;
    if (clk) clk_rises++;
    since_scan = clk_rises - scan_rise_mark;
    at_pulse = clk && since_scan == 3;
    if (edge_checks) begin
      #(period_ns / 4.0);
      if (top_outputs() !== last_outputs) begin
        if (at_pulse) pulse_changes++;
        else if (clk) fail($sformatf("top outputs changed at rising clk edge %0d after scan_clk rose, not at the group-0 pulse",
                                     since_scan));
        else fail($sformatf("top outputs changed at a falling clk edge, %0d rising edges after scan_clk rose", since_scan));
      end
      last_outputs = top_outputs();
    end
  end

  always @(posedge scan_clk) begin
    scan_rise_mark = clk_rises;
    scan_sampled[1] = scan_sampled[0];
    scan_sampled[0] = scan_in;
    scan_shifted[1] = scan_shifted[0];
    scan_shifted[0] = (scan_en === 1'b1);
    zero_armed = (scan_en === 1'b0);
  end

  // scan_out is loaded with 0 at each scan_clk edge while scan_en is low
  always @(negedge scan_clk) begin
    if (zero_checks && zero_armed && scan_out !== '0) fail($sformatf("scan_out %h with scan_en low", scan_out));
  end

  // the top's chains have no flops in RTL and the slices tie their scan outputs low
  task automatic shift_scan_ports();
    if (scan_checks && scan_shifted[0] && scan_shifted[1]) begin
      scan_compares++;
      if (scan_out[5:0] !== scan_sampled[1][5:0])
        fail($sformatf("scan_out[5:0] %b, scan_in[5:0] was %b two scan_clk edges before", scan_out[5:0],
                       scan_sampled[1][5:0]));
      if (scan_out[41:6] !== '0) fail($sformatf("scan_out[41:6] %h while the slices drive 0", scan_out[41:6]));
    end
    scan_in = {$urandom, $urandom};
  endtask

  // queries

  task automatic take_query(rid_query q, longint t);
    int s;
    s = q.slice;
    q.take_edge = t;
    if (s < STREAMS && q.op != OP_DONE) begin
      q.window_ok = (dir_owed[s] == 0) && (dir_last_visible[s] + SWAP_CYCLES <= t);
      foreach (owed[tag]) begin
        rid_query other;
        other = owed[tag];
        if (other.slice == s && other.op != OP_DONE) other.window_ok = 0;
      end
      dir_owed[s]++;
      q.mono_floor = dir_floor[s];
      model.slices[s].note_query(q);
    end
    if (s < STREAMS && q.op == OP_DONE) begin
      rid_slice_model m;
      m = model.slices[s];
      q.done_floor = done_floor[s];
      q.done_now = m.done_count;
      q.done_exact = m.idle() && (m.last_take_edge + 256 <= t);
      foreach (m.jobs[i]) if (m.jobs[i].complete_edge + 256 > t) q.done_exact = 0;
    end
    if (owed.exists(q.tag)) fail($sformatf("tag %0d reused while owed", q.tag));
    owed[q.tag] = q;
  endtask

  task automatic judge_response(longint v);
    rid_query q;
    int s;
    bit [31:0] data;
    data = q_rsp_data;
    if (corrupt == 2) data = data ^ 32'h4;
    if (!owed.exists(q_rsp_tag)) begin
      fail($sformatf("response with tag %0d that is not owed", q_rsp_tag));
      return;
    end
    q = owed[q_rsp_tag];
    s = q.slice;

    // rank and select read the directory SRAMs, which are idle in shift mode, so only the tag is judged there
    if (s < STREAMS && (q.op == OP_RANK || q.op == OP_SELECT) && test_mode && scan_en) begin
      dir_owed[s]--;
      dir_last_visible[s] = v;
      return;
    end
    if ($isunknown({q_rsp_err, q_rsp_data})) fail($sformatf("response tag %0d has unknown bits", q.tag));
    if (s >= STREAMS) begin
      if (q_rsp_err !== 1'b1 || data !== 0)
        fail($sformatf("slice %0d request answered err %0d data %0d", s, q_rsp_err, data));
      return;
    end
    if (q.op == OP_DONE) begin
      rid_slice_model m;
      m = model.slices[s];
      if (q_rsp_err !== 1'b0) fail($sformatf("DONE of slice %0d answered with q_rsp_err", s));
      if (data > m.done_count)
        fail($sformatf("DONE of slice %0d counts %0d jobs, only %0d have all lines accepted", s, data, m.done_count));
      if (data < q.done_floor)
        fail($sformatf("DONE of slice %0d counts %0d jobs, an earlier answer counted %0d", s, data, q.done_floor));
      if (q.done_exact && data != q.done_now)
        fail($sformatf("DONE of slice %0d counts %0d jobs of %0d when idle", s, data, q.done_now));
      model.note_done(s, data, v);
      if (data > done_floor[s]) done_floor[s] = data;
      return;
    end
    begin
      rid_slice_model m;
      int lo;
      int hi;
      int used;
      string text;
      m = model.slices[s];
      hi = 0;
      lo = 0;
      foreach (m.dirs[i]) begin
        if (m.dirs[i].end_edge < v) hi = i;
        if (q.window_ok && m.dirs[i].seen_edge + SWAP_CYCLES <= q.take_edge) lo = i;
      end
      if (q.mono_floor > lo) lo = q.mono_floor;
      text = m.check_answer(q, lo, hi, q_rsp_err, data, v, used);
      if (text != "")
        fail($sformatf("slice %0d op %0d arg %0d tag %0d taken at %0d: %s", s, q.op, q.arg, q.tag, q.take_edge, text));
      if (used > dir_floor[s]) dir_floor[s] = used;
      dir_owed[s]--;
      dir_last_visible[s] = v;
    end
  endtask

  // job and query makers

  task automatic push_job(int s, bit [3:0] opcode, bit dir_en, int count, int kind, bit aligned = 0,
                          bit [39:0] addr = 0);
    word_t cfg;
    bit [31:0] base_row;
    bit [39:0] out_addr;
    word_queue target;
    out_addr = (addr != 0) ? addr : {$urandom, $urandom};
    if (aligned) out_addr[5:0] = 0;
    base_row = (($urandom % 4) == 0) ? 32'hffff_ffff - $urandom_range(4000, 0) : $urandom;
    cfg = config_word(opcode, dir_en, count[23:0], base_row, out_addr, {16{$urandom}});
    target = stream_q[s];
    target.words.push_back(cfg);
    for (int w = 0; w < count; w++) begin
      word_t word;
      word = make_word(kind);
      target.words.push_back(word);
    end
  endtask

  function automatic word_t make_word(int kind);
    case (kind)
      0: return rid_words::random_bits(500);
      1: return (($urandom % 5) == 0) ? word_t'(0) : rid_words::sparse(4);
      2: return word_t'(0);
      4: return rid_words::exact(LANES);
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

  task automatic push_query(int s, int op, bit [31:0] arg);
    rid_query q;
    q = new();
    q.slice = s;
    q.op = op;
    q.arg = arg;
    query_q.push_back(q);
  endtask

  task automatic push_random_query();
    int s;
    int op;
    rid_dir d;
    int unsigned span;
    s = $urandom % 8;
    op = $urandom % 4;
    if (s >= STREAMS) begin
      push_query(s, op, $urandom);
      return;
    end
    d = model.slices[s].dirs[model.slices[s].dirs.size() - 1];
    span = (op == OP_RANK) ? d.pages : d.total();
    push_query(s, op, (op > OP_SELECT) ? $urandom : (($urandom % 6) == 0) ? span : $urandom_range(span + 1, 0));
  endtask

  // waiting

  task automatic wait_cycles(int n);
    repeat (n) @(stepped);
  endtask

  function automatic bit streams_busy();
    foreach (stream_q[s]) if (stream_q[s].words.size() != 0 || str_valid[s]) return 1;
    return 0;
  endfunction

  function automatic bit model_busy();
    foreach (model.slices[s]) if (!model.slices[s].idle()) return 1;
    return model.lines_owed != 0;
  endfunction

  task automatic wait_queries();
    while (query_q.size() != 0 || q_req_valid || owed.size() != 0) @(stepped);
  endtask

  task automatic wait_idle();
    while (streams_busy() || model_busy() || query_q.size() != 0 || q_req_valid || owed.size() != 0) @(stepped);
  endtask

  task automatic settle();
    wait_idle();
    wait_cycles(2 * SWAP_CYCLES);
  endtask

  task automatic top_reset(int length);
    clear_traffic();
    reset_req = length;
    wait_cycles(1);
  endtask

  task automatic set_ports(int mode);
    foreach (wp_mode[p]) wp_mode[p] = mode;
  endtask

  task automatic check_done_all();
    wait_idle();
    wait_cycles(260);
    for (int s = 0; s < STREAMS; s++) push_query(s, OP_DONE, 0);
    wait_queries();
  endtask

  // runs

  task automatic run_workload();
    set_ports(0);
    for (int s = 0; s < STREAMS; s++)
      for (int j = 0; j < 5; j++) push_job(s, 4'd1, j == 1, 40, 0, 1);
    window_start = cycle + 300;
    window_end = cycle + 3300;
    while (cycle < window_end) begin
      if (query_q.size() == 0 && ($urandom % 40) == 0) push_random_query();
      wait_cycles(1);
    end
    foreach (stream_q[s]) if (stream_q[s].words.size() == 0) fail($sformatf("stream %0d ran dry inside the window", s));
    settle();
    $display("FIGURE port_fill_pct %0.2f", 100.0 * window_ids / (PORT_IDS * (window_end - window_start)));
  endtask

  task automatic run_sparse();
    real worst;
    set_ports(0);
    for (int s = 0; s < STREAMS; s++)
      for (int j = 0; j < 4; j++) push_job(s, 4'd1, j == 2, 350, 1);
    window_start = cycle + 150;
    window_end = cycle + 1250;
    while (cycle < window_end) wait_cycles(1);
    settle();
    worst = 100.0;
    foreach (window_words[s]) begin
      real rate;
      rate = 100.0 * window_words[s] / (window_end - window_start);
      if (rate < worst) worst = rate;
    end
    $display("FIGURE word_rate_pct %0.2f", worst);
  endtask

  task automatic run_query();
    rid_job a;
    rid_job b;
    rid_job c;
    rid_job d;
    bit [39:0] shared_addr;
    int first0;
    int first1;
    set_ports(0);
    for (int s = 0; s < 8; s++) begin
      push_query(s, OP_RANK, 0);
      push_query(s, OP_STATUS, 0);
      push_query(s, OP_DONE, 0);
    end
    wait_queries();
    for (int s = 0; s < STREAMS; s++) begin
      push_job(s, 4'd1, 1'b1, 5 + 7 * s, 3);
      push_job(s, 4'd1, 1'b0, 1, 0);
    end
    settle();

    // responses collide while q_rsp_ready is held low
    for (int round = 0; round < 3; round++) begin
      longint stop;
      rsp_mode = 2;
      stop = cycle + 250;
      while (cycle < stop) begin
        while (query_q.size() < 2) begin
          push_query(cycle % STREAMS, OP_RANK, $urandom_range(40, 0));
          if (($urandom % 4) == 0) push_random_query();
        end
        wait_cycles(1);
      end
      rsp_mode = round == 2 ? 1 : 0;
      rsp_stall_pct = 50;
      stop = cycle + 60;
      while (cycle < stop) begin
        if (query_q.size() < 2) push_random_query();
        wait_cycles(1);
      end
    end
    query_q.delete();
    rsp_mode = 0;
    wait_queries();

    // DONE orders two jobs that write one address
    shared_addr = {$urandom, $urandom} & ~40'h3f;
    wp_mode[0] = 2;
    first0 = model.slices[0].jobs.size();
    first1 = model.slices[1].jobs.size();
    push_job(0, 4'd1, 1'b0, 6, 0, 1, shared_addr);
    push_job(0, 4'd1, 1'b0, 6, 0, 1, shared_addr);
    push_job(1, 4'd1, 1'b0, 6, 0, 1, shared_addr);
    while (model.slices[0].jobs.size() < first0 + 2 || model.slices[1].jobs.size() < first1 + 1) wait_cycles(1);
    a = model.slices[0].jobs[first0];
    b = model.slices[0].jobs[first0 + 1];
    c = model.slices[1].jobs[first1];
    for (int i = 0; i < 400; i++) begin
      if (query_q.size() == 0 && owed.size() < 4) begin
        push_query(0, OP_DONE, 0);
        push_query(1, OP_DONE, 0);
      end
      wait_cycles(1);
    end
    wp_mode[0] = 0;
    while (!(a.complete && b.complete && c.complete)) begin
      if (query_q.size() == 0 && owed.size() < 4) push_query(0, OP_DONE, 0);
      wait_cycles(1);
    end
    wait_queries();
    push_query(0, OP_DONE, 0);
    push_query(1, OP_DONE, 0);
    wait_queries();
    if (done_floor[0] < model.slices[0].done_count || done_floor[1] < model.slices[1].done_count)
      fail("DONE did not count the jobs on the shared address");
    push_job(2, 4'd1, 1'b0, 6, 0, 1, shared_addr);
    settle();
    d = model.slices[2].jobs[model.slices[2].jobs.size() - 1];
    begin
      string text;
      text = model.check_memory(d);
      if (text != "") fail($sformatf("job issued after DONE counted the others: %s", text));
    end

    for (int i = 0; i < 200; i++) push_random_query();
    wait_queries();
  endtask

  task automatic run_reset();
    set_ports(1);
    wp_stall_pct = 30;
    for (int r = 0; r < 4; r++) begin
      longint stop;
      stop = cycle + $urandom_range(500, 150);
      while (cycle < stop) begin
        for (int s = 0; s < STREAMS; s++)
          if (stream_q[s].words.size() < 3) push_job(s, 4'd1, ($urandom % 3) == 0, $urandom_range(4, 0), 3);
        if (query_q.size() < 2) push_random_query();
        wait_cycles(1);
      end
      top_reset(RESET_CYCLES);
      while (cycle < reset_rise + 40) begin
        for (int s = 0; s < STREAMS; s++)
          if (stream_q[s].words.size() < 3) push_job(s, 4'd1, ($urandom % 3) == 0, $urandom_range(4, 0), 3);
        if (query_q.size() < 2) push_random_query();
        wait_cycles(1);
      end
    end
    settle();
    for (int s = 0; s < STREAMS; s++) push_job(s, 4'd1, 1'b1, 3, 0);
    settle();
    for (int i = 0; i < 30; i++) push_random_query();
    wait_queries();
  endtask

  // resets under traffic on every port, with rst_n falling at set phases of clk and once while clk is stopped

  task automatic keep_busy(bit queries = 1'b1);
    for (int s = 0; s < STREAMS; s++)
      if (stream_q[s].words.size() < 3)
        push_job(s, 4'd1, ($urandom % 3) == 0, $urandom_range(6, 1), 3, $urandom % 2);
    if (queries && query_q.size() < 2) push_random_query();
    wait_cycles(1);
  endtask

  // one write port and the response port keep what they offer until every kind of port is open, so that
  // the reset that follows has a line, a response and both readies to close
  // one port alone is held, to avoid stopping every stream, and the response only with at most two owed,
  // to avoid filling the response buffer and closing q_req_ready
  task automatic wait_open(int cycles);
    int held;
    repeat (cycles) keep_busy();
    held = -1;
    rsp_mode = 0;
    for (int i = 0; i < 300; i++) begin
      if (open_ports() == 4'b1111 && held >= 0 && wp_valid[held] === 1'b1 && rsp_mode == 2) break;
      foreach (wp_valid[p])
        if (held < 0 && wp_valid[p] === 1'b1) begin
          held = p;
          wp_mode[p] = 2;
        end
      if (q_rsp_valid === 1'b1 && owed.size() <= 2) rsp_mode = 2;
      keep_busy(rsp_mode != 2 && owed.size() < 2);
    end
  endtask

  bit [3:0] stopped_open;

  task automatic stopped_reset(int length);
    clear_traffic();
    wait_cycles(1);
    clk_on = 1'b0;
    #(4.0 * period_ns);

    // the edge whose step ran last comes first after the restart
    rst_n = 1'b0;
    clear_books(cycle);
    reset_fall = cycle;
    reset_rise = cycle + length;
    resets++;
    #(2.0 * period_ns);
    stopped_open = open_ports();
    check_closed("with rst_n low and clk stopped", cycle);
    clk_on = 1'b1;
    repeat (length) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic run_portreset();
    real phases[6] = '{0.01, 0.25, 0.47, 0.53, 0.75, 0.99};
    bit [3:0] opened;
    opened = '0;
    set_ports(1);
    wp_stall_pct = 30;
    rsp_mode = 1;
    rsp_stall_pct = 40;
    for (int r = 0; r <= $size(phases); r++) begin
      longint edges_from;
      longint open_from;
      wait_open($urandom_range(300, 150));
      open_at_fall = '0;
      edges_from = reset_edges;
      open_from = open_edges;
      if (r < $size(phases)) begin
        reset_phase = phases[r];
        top_reset(RESET_CYCLES + $urandom % 3);
        reset_phase = -1.0;
      end else begin
        stopped_reset(RESET_CYCLES);
      end
      set_ports(1);
      rsp_mode = 1;
      while (cycle < reset_rise + 40) keep_busy();
      $display("reset %0d, %s: open before it %s, open at %0d of %0d edges with rst_n low", r,
               (r < $size(phases)) ? $sformatf("rst_n falling %0.2f of a period after a rising edge", phases[r])
                                   : $sformatf("rst_n falling while clk is stopped (open then %s)",
                                               port_kinds(stopped_open)),
               port_kinds(open_at_fall), open_edges - open_from, reset_edges - edges_from);
      opened |= open_at_fall;
    end
    $display("portreset: %0d rising edges checked with rst_n low, %0d with a port open", reset_edges, open_edges);
    if (opened != 4'b1111) fail($sformatf("no reset found these ports open before it: %s", port_kinds(~opened)));

    set_ports(0);
    rsp_mode = 0;
    settle();
    for (int s = 0; s < STREAMS; s++) push_job(s, 4'd1, 1'b1, 3, 0);
    settle();
    for (int i = 0; i < 30; i++) push_random_query();
    wait_queries();
  endtask

  // shift moves scan data through every port register and along chains whose length only the layout sets,
  // so the ports and scan_out are checked in capture only
  task automatic scan_phase(int periods, bit capture);
    for (int k = 0; k < periods; k++) begin
      @(negedge scan_clk);
      if (capture) begin
        foreach (wp_valid[p]) if (wp_valid[p] !== 1'b0) fail($sformatf("wp%0d_valid high in capture mode", p));
        if (q_rsp_valid !== 1'b0) fail("q_rsp_valid high in capture mode");
      end
      scan_in = {$urandom, $urandom};
    end
  endtask

  task automatic stop_clocks();
    clk_on = 1'b0;
    scan_on = 1'b0;
    #(2 * scan_period_ns);
  endtask

  task automatic mode_traffic(int cycles);
    longint stop;
    stream_gap_pct = 10;
    query_gap_pct = 20;
    set_ports(1);
    wp_stall_pct = 30;
    rsp_mode = 1;
    rsp_stall_pct = 30;
    for (int s = 0; s < STREAMS; s++) push_job(s, 4'd1, 1'b1, 20, 0, $urandom % 2);
    stop = cycle + cycles;
    while (cycle < stop) begin
      for (int s = 0; s < STREAMS; s++)
        if (stream_q[s].words.size() < 3)
          push_job(s, 4'd1, ($urandom % 3) == 0, $urandom_range(6, 0), 3, $urandom % 2);
      if (query_q.size() < 2 && ($urandom % 3) == 0) push_random_query();
      wait_cycles(1);
    end
    stream_gap_pct = 0;
    query_gap_pct = 0;
    set_ports(0);
    rsp_mode = 0;
    settle();
    for (int s = 0; s < STREAMS; s++) begin
      push_query(s, OP_STATUS, 0);
      push_query(s, OP_RANK, 0);
      push_query(s, OP_SELECT, 0);
    end
    for (int i = 0; i < 30; i++) push_random_query();
    check_done_all();
  endtask

  task automatic run_modes();
    zero_checks = 1'b1;
    scan_on = 1'b1;
    set_ports(0);
    for (int s = 0; s < STREAMS; s++) push_job(s, 4'd1, 1'b1, 4, 0);
    settle();

    // capture mode carries traffic on scan_clk alone
    stop_clocks();
    test_mode = 1'b1;
    scan_en = 1'b0;
    capture_steps = 1'b1;
    #(scan_period_ns);
    scan_on = 1'b1;
    mode_traffic(1500);
    stop_clocks();
    capture_steps = 1'b0;
    #(scan_period_ns);
    scan_on = 1'b1;
    scan_phase(20, 1'b1);

    // shift, checks off until the reset after it
    checks_from = NEVER;
    stop_clocks();
    scan_en = 1'b1;
    #(scan_period_ns);
    clk_on = 1'b1;
    scan_on = 1'b1;
    scan_phase(40, 1'b0);

    // back to func under reset
    // rst_n falls while the clocks are stopped, so the first clk edge after the restart is edge cycle
    stop_clocks();
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    clear_traffic();
    clear_books(cycle + 1);
    reset_fall = cycle;
    reset_rise = cycle + RESET_CYCLES;
    checks_from = reset_rise;
    resets++;
    #(scan_period_ns);
    clk_on = 1'b1;
    scan_on = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // release ahead of the falling edge, where the first offer is driven
    #(period_ns * (0.05 + 0.4 * ($urandom % 1000) / 1000.0));
    rst_n = 1'b1;
    wait_cycles(RESET_CYCLES + 20);
    for (int s = 0; s < STREAMS; s++) push_job(s, 4'd1, 1'b1, 6, 3);
    settle();
    for (int i = 0; i < 40; i++) push_random_query();
    wait_queries();
  endtask

  // shift mode at RTL, which has no scan multiplexers, so each group's pulse moves its flops one functional step
  task automatic run_stagger();
    stop_clocks();
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift_steps = 1'b1;
    scan_rise_mark = -NEVER;
    last_outputs = top_outputs();
    edge_checks = 1'b1;
    scan_checks = 1'b1;
    watchdog = cycle + 3000;
    #(scan_period_ns);
    clk_on = 1'b1;
    scan_follow = 1'b1;
    mode_traffic(800);
    $display("stagger: %0d group-0 pulses changed the outputs, %0d scan_out compares", pulse_changes, scan_compares);
    if (pulse_changes == 0) fail("no top output changed at a group-0 pulse");
    if (scan_compares == 0) fail("scan_out never compared");
  endtask

  task automatic run_random();
    longint stop;
    stream_gap_pct = 10;
    query_gap_pct = 30;
    set_ports(3);
    rsp_mode = 1;
    rsp_stall_pct = 30;
    wp_stall_pct = 40;
    stop = cycle + 4000;
    while (cycle < stop) begin
      for (int s = 0; s < STREAMS; s++)
        if (stream_q[s].words.size() < 3) begin
          int kind;
          kind = $urandom % 25;
          if (kind == 0) push_job(s, 4'($urandom_range(15, 2)), $urandom % 2, $urandom_range(3, 0), 3);
          else if (kind == 1) push_job(s, 4'd1, 1'b1, 0, 3);
          else if (kind == 2) push_job(s, 4'd1, 1'b0, 4, 3, 1, 40'hff_ffff_ffc0);
          else push_job(s, 4'd1, ($urandom % 3) == 0, $urandom_range(5, 0), 3, $urandom % 2);
        end
      if (query_q.size() < 2 && ($urandom % 3) == 0) push_random_query();
      if (($urandom % 400) == 0) wp_mode[$urandom % PORTS] = $urandom % 4;
      if (($urandom % 600) == 0) rsp_mode = $urandom % 3;
      if (rsp_mode == 2 && ($urandom % 150) == 0) rsp_mode = 1;
      if (($urandom % 2000) == 0) top_reset(RESET_CYCLES + $urandom % 4);
      wait_cycles(1);
    end
    set_ports(1);
    rsp_mode = 1;
    settle();
  endtask

  // one port stalls for a long time under traffic on all six streams, then is released
  // a slice whose oldest line is held in the port makes 15 more entries, lines or jobs without IDs, and then stops
  // the other slices go on
  task automatic run_portdown();
    int down;
    longint stall_start;
    longint stall_end;
    longint quiet_start;
    longint release_edge;
    longint last_take[STREAMS];
    int unsigned done_quiet[STREAMS];
    int unsigned done_end[STREAMS];
    down = 0;
    if ($value$plusargs("port=%d", down)) begin
    end
    set_ports(0);
    stall_start = cycle + 300;
    stall_end = stall_start + STALL_CYCLES;
    quiet_start = stall_end - 1000;
    window_start = stall_start + 200;
    window_end = stall_end;
    // long jobs without directories keep every stream at its full word rate unless a port slows it
    while (cycle < stall_end) begin
      if (cycle == stall_start) wp_mode[down] = 2;
      if (cycle == quiet_start) foreach (done_quiet[s]) done_quiet[s] = model.slices[s].done_count;
      for (int s = 0; s < STREAMS; s++)
        if (stream_q[s].words.size() < 3)
          push_job(s, 4'd1, 1'b0, (($urandom % 10) == 0) ? 0 : $urandom_range(300, 100), 1, $urandom % 2);
      if (query_q.size() < 2 && ($urandom % 4) == 0) push_random_query();
      wait_cycles(1);
    end
    if (!wp_hold[down]) fail($sformatf("wp%0d held no line at the end of its stall", down));
    foreach (last_take[s]) begin
      last_take[s] = model.slices[s].last_take_edge;
      done_end[s] = model.slices[s].done_count;
    end
    wp_mode[down] = 0;
    release_edge = cycle + 1;
    settle();

    // served slices
    for (int s = 0; s < STREAMS; s++) begin
      int first;
      int left;
      int beyond;
      int late;
      int quiet_lines;
      int no_ids;
      int entries;
      int next_line;
      bit held[int];
      rid_line made[$];
      rid_job jobs[$];
      if (!PORT_SLICES[down][s]) continue;
      // the held line is taken at the release edge and the one behind it at the next
      made = model.made[s].items;
      first = -1;
      foreach (made[i]) begin
        rid_line l;
        l = made[i];
        if (l.port == down && (l.accept_edge == release_edge || l.accept_edge == release_edge + 1)) begin
          held[l.index] = 1'b1;
          if (first < 0) first = l.index;
        end
      end
      if (first < 0) begin
        quiet_lines = 0;
        foreach (made[i])
          if (made[i].accept_edge >= quiet_start && made[i].accept_edge < release_edge) quiet_lines++;
        $display("slice %0d: no line held in wp%0d, %0d lines and %0d jobs done in the last 1000 cycles of the stall",
                 s, down, quiet_lines, done_end[s] - done_quiet[s]);
        if (quiet_lines == 0 || done_end[s] == done_quiet[s] || last_take[s] < quiet_start)
          fail($sformatf("slice %0d has no line in stalled wp%0d but stopped: %0d lines, %0d jobs done, last word at %0d",
                         s, down, quiet_lines, done_end[s] - done_quiet[s], last_take[s]));
        continue;
      end
      late = 0;
      foreach (made[i])
        if (i < first && !held.exists(i) && made[i].accept_edge >= release_edge) late++;

      // the pins do not show when a job without IDs takes its entry, and a taken one may still wait behind a full window
      // so the entries behind the held line are walked in job order, and exactly the first 15 must be made
      left = 0;
      beyond = 0;
      no_ids = 0;
      entries = 0;
      next_line = first + 1;
      jobs = model.slices[s].jobs;
      foreach (jobs[j]) begin
        rid_job job;
        job = jobs[j];
        if (job.dropped || job.seq < made[first].job.seq) continue;
        if (job.seq > made[first].job.seq && job.ids.size() == 0) begin
          if (entries < 15 && job.end_edge <= last_take[s]) no_ids++;
          entries++;
        end
        while (next_line < made.size() && made[next_line].job == job) begin
          bit gone;
          gone = held.exists(next_line) || made[next_line].accept_edge < release_edge;
          if (entries < 15 && gone) left++;
          else if (entries >= 15 && gone) beyond++;
          entries++;
          next_line++;
        end
      end
      $display("slice %0d: %0d lines held in wp%0d, %0d more left and %0d jobs without IDs ended behind them during the stall, last word at %0d",
               s, held.size(), down, left + beyond, no_ids, last_take[s]);
      if (late != 0)
        fail($sformatf("slice %0d: %0d lines older than its line held in wp%0d were not written during the stall", s,
                       late, down));
      if (left + no_ids != 15)
        fail($sformatf("slice %0d: %0d lines left and %0d jobs without IDs ended among the 15 entries behind its line held in wp%0d",
                       s, left, no_ids, down));
      if (beyond != 0)
        fail($sformatf("slice %0d: %0d lines past its 16-entry limit left while its oldest waited in wp%0d", s, beyond,
                       down));
      if (last_take[s] >= quiet_start)
        fail($sformatf("slice %0d still took stream words at edge %0d, with its oldest line held in wp%0d", s,
                       last_take[s], down));
    end

    // slices the port does not serve keep their word rate
    begin
      real worst;
      worst = 100.0;
      for (int s = 0; s < STREAMS; s++) begin
        real rate;
        if (PORT_SLICES[down][s]) continue;
        rate = 100.0 * window_words[s] / (window_end - window_start);
        $display("stream %0d word rate %0.2f %% while wp%0d stalls", s, rate, down);
        if (rate < WORD_RATE_MIN)
          fail($sformatf("stream %0d word rate %0.2f %% while wp%0d stalls, under %0.0f %%", s, rate, down,
                         WORD_RATE_MIN));
        if (rate < worst) worst = rate;
      end
      $display("FIGURE stall_word_rate_pct %0.2f", worst);
    end
  endtask

  // slices 0 to 3 share three ports, and a job of 36 IDs from slot 10 makes three lines from four words
  task automatic run_fourslice();
    real worst;
    set_ports(0);
    for (int s = 0; s < 4; s++)
      for (int j = 0; j < 300; j++) begin
        bit [39:0] addr;
        addr = {$urandom, $urandom};
        addr[5:0] = 6'd40;
        push_job(s, 4'd1, 1'b0, 3, 4, 0, addr);
      end
    window_start = cycle + 150;
    window_end = cycle + 1050;
    while (cycle < window_end) wait_cycles(1);
    for (int s = 0; s < 4; s++)
      if (stream_q[s].words.size() == 0) fail($sformatf("stream %0d ran dry inside the window", s));
    settle();
    worst = 100.0;
    for (int s = 0; s < 4; s++) begin
      real rate;
      rate = 100.0 * window_words[s] / (window_end - window_start);
      $display("stream %0d word rate %0.2f %%", s, rate);
      if (rate < WORD_RATE_MIN)
        fail($sformatf("stream %0d word rate %0.2f %%, under %0.0f %%", s, rate, WORD_RATE_MIN));
      if (rate < worst) worst = rate;
    end
    $display("FIGURE group_word_rate_pct %0.2f", worst);
  endtask

  // a middle slice alone: while both inner ports are free they take its lines in turn, cycle by cycle
  // with every port ready a grant reaches the pins a fixed number of cycles later, so the turn shows as the edge parity
  task automatic run_middle();
    set_ports(0);
    for (int s = 2; s < 4; s++) begin
      foreach (alone_lines[p, k]) alone_lines[p][k] = 0;
      alone_slice = s;
      for (int j = 0; j < 6; j++) push_job(s, 4'd1, 1'b0, 3, 0, $urandom % 2);
      wait_idle();
      alone_slice = -1;
      $display("slice %0d alone: wp1 %0d/%0d, wp2 %0d/%0d lines at even/odd edges", s, alone_lines[1][0],
               alone_lines[1][1], alone_lines[2][0], alone_lines[2][1]);
      if (alone_lines[1][0] + alone_lines[1][1] == 0 || alone_lines[2][0] + alone_lines[2][1] == 0)
        fail($sformatf("slice %0d alone used one inner port only", s));
      else if ((alone_lines[1][0] != 0 && alone_lines[2][0] != 0) || (alone_lines[1][1] != 0 && alone_lines[2][1] != 0))
        fail($sformatf("slice %0d alone: both inner ports wrote its lines at edges of one parity", s));
    end
  endtask

  // slices 0, 2 and 4 are the front row, with the same input pipeline and line assembler
  // with every port ready each has a port free for its lines, so identical jobs must see identical stream ready
  task automatic run_frontrow();
    set_ports(0);
    for (int j = 0; j < 60; j++) begin
      word_t cfg;
      word_t words[$];
      int count;
      count = $urandom_range(6, 0);
      cfg = config_word(4'd1, ($urandom % 4) == 0, count[23:0], $urandom, {$urandom, $urandom}, {16{$urandom}});
      for (int w = 0; w < count; w++) words.push_back(make_word(3));
      for (int s = 0; s < STREAMS; s += 2) begin
        word_queue target;
        target = stream_q[s];
        cfg[103:70] = {$urandom, $urandom};
        target.words.push_back(cfg);
        foreach (words[w]) target.words.push_back(words[w]);
      end
    end
    while (streams_busy() || model_busy()) begin
      wait_cycles(1);
      if (str_ready[2] !== str_ready[0] || str_ready[4] !== str_ready[0])
        fail($sformatf("identical streams: str0_ready %b, str2_ready %b, str4_ready %b", str_ready[0], str_ready[2],
                       str_ready[4]));
    end
  endtask

  // random-fill shift
  // the top's chains are 6,810 flops long, so the measured periods start once each flop has taken scan data
  int fill_periods = 7000;
  localparam int SHIFT_PERIODS = 2000;

  task automatic run_shiftfill();
    set_ports(0);
    for (int s = 0; s < STREAMS; s++) push_job(s, 4'd1, 1'b1, 20, 0);
    settle();
    for (int i = 0; i < 20; i++) push_random_query();
    wait_queries();

    // the bench steps on every clk edge in shift, about 14 a period
    checks_from = NEVER;
    watchdog = cycle + 15 * (fill_periods + SHIFT_PERIODS) + 20000;
    stop_clocks();
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(scan_period_ns);
    clk_on = 1'b1;
    scan_on = 1'b1;
    for (int k = 0; k < fill_periods + SHIFT_PERIODS; k++) begin
      @(negedge scan_clk);
      if (k == fill_periods) $display("FIGURE shift_fill_ns %0.1f", $realtime);
      scan_in = {$urandom, $urandom};
      foreach (str_data[s]) str_data[s] = {16{$urandom}};
      q_req_slice = 3'($urandom);
      q_req_op = 2'($urandom);
      q_req_arg = $urandom;
      q_req_tag = 8'($urandom);
      // a four-state run of the netlist carries X until the chains are full
      if (k >= fill_periods) begin
        logic [STREAMS-1:0] ready;
        logic [PORTS-1:0] valid;
        foreach (str_ready[s]) ready[s] = str_ready[s];
        foreach (wp_valid[p]) valid[p] = wp_valid[p];
        if ($isunknown({ready, valid, q_req_ready, q_rsp_valid, scan_out}))
          fail($sformatf("unknown ready, valid or scan output in shift period %0d", k));
        foreach (wp_valid[p])
          if (wp_valid[p] && $isunknown({wp_addr[p], wp_strb[p]})) fail($sformatf("unknown wp%0d line in shift period %0d", p, k));
        if (q_rsp_valid && $isunknown({q_rsp_tag, q_rsp_data, q_rsp_err}))
          fail($sformatf("unknown response in shift period %0d", k));
      end
    end
    $display("FIGURE shift_end_ns %0.1f", $realtime);

    // back to func under reset, with rst_n low before the first clk edge
    stop_clocks();
    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    scan_in = '0;
    foreach (str_data[s]) str_data[s] = '0;
    clear_traffic();
    clear_books(cycle + 1);
    reset_fall = cycle;
    reset_rise = cycle + RESET_CYCLES;
    checks_from = reset_rise;
    resets++;
    #(scan_period_ns);
    clk_on = 1'b1;
    scan_on = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns * (0.05 + 0.4 * ($urandom % 1000) / 1000.0));
    rst_n = 1'b1;
    wait_cycles(RESET_CYCLES + 20);
    for (int s = 0; s < STREAMS; s++) push_job(s, 4'd1, 1'b1, 8, 3);
    settle();
    for (int s = 0; s < STREAMS; s++) begin
      push_query(s, OP_STATUS, 0);
      push_query(s, OP_RANK, 0);
    end
    for (int i = 0; i < 40; i++) push_random_query();
    wait_queries();
  endtask

  // end of run

  task automatic finish_run();
    running = 1'b0;
    foreach (model.slices[s]) begin
      if (model.slices[s].cur != null)
        fail($sformatf("slice %0d job %0d still takes words", s, model.slices[s].cur.seq));
    end
    if (model.lines_owed != 0) fail($sformatf("%0d lines never written, first %s", model.lines_owed, model.first_owed()));
    if (owed.size() != 0) fail($sformatf("%0d queries never answered", owed.size()));
    foreach (model.slices[s]) begin
      int ids;
      ids = 0;
      foreach (model.slices[s].jobs[j]) ids += model.slices[s].jobs[j].ids.size();
      $display("slice %0d: %0d jobs, %0d IDs, %0d counted done", s, model.slices[s].jobs.size(), ids,
               model.slices[s].done_count);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d lines, %0d IDs, %0d responses, %0d resets, %0d owed at most, %0d cycles with requests held, %0d errors",
             test_name, model.lines_written, model.ids_written, answered, resets, owed_max, request_blocked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    capture_steps = 1'b0;
    shift_steps = 1'b0;
    edge_checks = 1'b0;
    scan_checks = 1'b0;
    zero_checks = 1'b0;
    pulse_changes = 0;
    scan_compares = 0;
    clk_rises = 0;
    scan_rise_mark = 0;
    clk_on = 1'b1;
    scan_on = 1'b0;
    foreach (str_valid[s]) begin
      stream_q[s] = new();
      str_valid[s] = 1'b0;
      str_data[s] = '0;
      stream_took[s] = 1'b0;
      window_words[s] = 0;
    end
    foreach (wp_ready[p]) begin
      wp_ready[p] = 1'b0;
      wp_mode[p] = 0;
      wp_burst[p] = 0;
      wp_hold[p] = 1'b0;
    end
    q_req_valid = 1'b0;
    q_req_slice = '0;
    q_req_op = '0;
    q_req_arg = '0;
    q_req_tag = '0;
    q_rsp_ready = 1'b0;
    errors = 0;
    cycle = 0;
    running = 1'b0;
    corrupt = 0;
    stream_gap_pct = 0;
    wp_stall_pct = 0;
    query_took = 1'b0;
    query_gap_pct = 0;
    presented = null;
    tag_next = 0;
    rsp_mode = 0;
    rsp_stall_pct = 0;
    rsp_hold = 1'b0;
    answered = 0;
    reset_req = 0;
    reset_phase = -1.0;
    reset_edge = 0;
    reset_edges = 0;
    open_edges = 0;
    open_before = '0;
    open_at_fall = '0;
    resets = 0;
    owed_max = 0;
    request_blocked = 0;
    reset_fall = 1;
    reset_rise = NEVER;
    drop_req = 1'b0;
    checks_from = 0;
    window_start = 0;
    window_end = 0;
    window_ids = 0;
    alone_slice = -1;
    foreach (ready_seen[i]) ready_seen[i] = 1'b0;
    seed = 1;
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("corrupt=%d", corrupt)) begin
    end
    if ($value$plusargs("fill_periods=%d", fill_periods)) begin
    end
    void'($urandom(seed));
    model = new(LANES);
    clear_books(0);
    watchdog = 30000;

    running = 1'b1;
    wait_cycles(3);
    reset_req = RESET_CYCLES + 4;
    wait_cycles(RESET_CYCLES + 8);

    case (test_name)
      "workload": run_workload();
      "sparse": run_sparse();
      "query": run_query();
      "reset": run_reset();
      "portreset": run_portreset();
      "modes": run_modes();
      "random": run_random();
      "portdown": run_portdown();
      "fourslice": run_fourslice();
      "middle": run_middle();
      "frontrow": run_frontrow();
      "stagger": run_stagger();
      "shiftfill": run_shiftfill();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_done_all();
    settle();
    wait_cycles(60);
    finish_run();
  end

endmodule
