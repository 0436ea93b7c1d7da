`timescale 1ns / 1ps

module rid_stagger_tb;

  localparam real SCAN_PERIOD = 10.0;
  localparam real WINDOW_EARLY = 1.4;
  localparam real WINDOW_LATE = 7.6;

  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [41:0] scan_in;
  wire [41:0] scan_out;
  logic [511:0] str_data;
  logic str_valid;
  wire [5:0] str_ready;
  wire [511:0] wp_data[4];
  wire [39:0] wp_addr[4];
  wire [15:0] wp_strb[4];
  wire [3:0] wp_valid;
  wire q_req_ready;
  wire q_rsp_valid;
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
    .str0_data(str_data),
    .str0_valid(str_valid),
    .str0_ready(str_ready[0]),
    .str1_data(str_data),
    .str1_valid(str_valid),
    .str1_ready(str_ready[1]),
    .str2_data(str_data),
    .str2_valid(str_valid),
    .str2_ready(str_ready[2]),
    .str3_data(str_data),
    .str3_valid(str_valid),
    .str3_ready(str_ready[3]),
    .str4_data(str_data),
    .str4_valid(str_valid),
    .str4_ready(str_ready[4]),
    .str5_data(str_data),
    .str5_valid(str_valid),
    .str5_ready(str_ready[5]),
    .wp0_data(wp_data[0]),
    .wp0_addr(wp_addr[0]),
    .wp0_strb(wp_strb[0]),
    .wp0_valid(wp_valid[0]),
    .wp0_ready(1'b1),
    .wp1_data(wp_data[1]),
    .wp1_addr(wp_addr[1]),
    .wp1_strb(wp_strb[1]),
    .wp1_valid(wp_valid[1]),
    .wp1_ready(1'b1),
    .wp2_data(wp_data[2]),
    .wp2_addr(wp_addr[2]),
    .wp2_strb(wp_strb[2]),
    .wp2_valid(wp_valid[2]),
    .wp2_ready(1'b1),
    .wp3_data(wp_data[3]),
    .wp3_addr(wp_addr[3]),
    .wp3_strb(wp_strb[3]),
    .wp3_valid(wp_valid[3]),
    .wp3_ready(1'b1),
    .q_req_valid(1'b0),
    .q_req_ready(q_req_ready),
    .q_req_slice(3'd0),
    .q_req_op(2'd0),
    .q_req_arg(32'd0),
    .q_req_tag(8'd0),
    .q_rsp_valid(q_rsp_valid),
    .q_rsp_ready(1'b1),
    .q_rsp_tag(q_rsp_tag),
    .q_rsp_data(q_rsp_data),
    .q_rsp_err(q_rsp_err)
  );

  wire group_clk[3];
  assign group_clk[0] = dut.u_gmux0.clk_out;
  assign group_clk[1] = dut.u_gmux1.clk_out;
  assign group_clk[2] = dut.u_gmux2.clk_out;

  // clocks

  real period_ns;
  bit clk_on;
  bit scan_on;
  real scan_delay;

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
    forever begin
      wait (scan_on);
      #(scan_delay);
      while (scan_on) begin
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b0;
        #(SCAN_PERIOD / 2.0);
      end
    end
  end

  // edge records

  realtime scan_rise[$];
  realtime rise[3][$];
  realtime fall[3][$];
  bit recording;

  always @(posedge scan_clk) if (recording) scan_rise.push_back($realtime);

  for (genvar g = 0; g < 3; g++) begin : g_edges
    always @(posedge group_clk[g]) if (recording) rise[g].push_back($realtime);
    always @(negedge group_clk[g]) if (recording) fall[g].push_back($realtime);
  end

  int passed;
  int failed;
  string test_name;
  real corrupt_ns;

  task automatic check(bit ok, string text);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endtask

  task automatic clear_records();
    scan_rise.delete();
    foreach (rise[g]) begin
      rise[g].delete();
      fall[g].delete();
    end
  endtask

  task automatic stop_clocks();
    scan_on = 1'b0;
    clk_on = 1'b0;
    #(2 * SCAN_PERIOD);
  endtask

  task automatic reset_dut();
    clk_on = 1'b1;
    #(3.3 * period_ns);
    rst_n = 1'b0;
    #(16 * period_ns);
    rst_n = 1'b1;
    #(20 * period_ns);
  endtask

  // group clocks equal the selected clock at times away from its edges

  task automatic follow(string mode, bit use_scan, int samples);
    int misses;
    misses = 0;
    for (int i = 0; i < samples; i++) begin
      logic reference;
      if (use_scan) @(scan_clk);
      else @(clk);
      #(0.05);
      reference = use_scan ? scan_clk : clk;
      foreach (group_clk[g])
        if (group_clk[g] !== reference) misses++;
    end
    check(misses == 0, $sformatf("%s mode: group clocks differ from %s at %0d samples", mode,
                                 use_scan ? "scan_clk" : "clk", misses));
  endtask

  // one pulse per group in each scan_clk period, at the stated offsets

  task automatic judge_shift(real phase);
    foreach (scan_rise[i]) begin
      realtime start;
      realtime stop;
      realtime first[3];
      int count[3];
      if (i == scan_rise.size() - 1) break;
      start = scan_rise[i];
      stop = scan_rise[i + 1];
      foreach (count[g]) begin
        count[g] = 0;
        first[g] = 0;
        foreach (rise[g][k])
          if (rise[g][k] > start && rise[g][k] <= stop) begin
            if (count[g] == 0) first[g] = rise[g][k];
            count[g]++;
            check(rise[g][k] - start >= WINDOW_EARLY && rise[g][k] - start <= WINDOW_LATE,
                  $sformatf("phase %0.3f: group %0d rises %0.3f ns after scan_clk", phase, g, rise[g][k] - start));
          end
        foreach (fall[g][k])
          if (fall[g][k] > start + 0.001 && fall[g][k] <= stop)
            check(fall[g][k] - start >= WINDOW_EARLY && fall[g][k] - start <= WINDOW_LATE,
                  $sformatf("phase %0.3f: group %0d falls %0.3f ns after scan_clk", phase, g, fall[g][k] - start));
        check(count[g] == 1, $sformatf("phase %0.3f: group %0d has %0d pulses in the scan_clk period at %0.3f ns",
                                       phase, g, count[g], start));
      end
      if (count[0] == 1 && count[1] == 1 && count[2] == 1) begin
        real offset1;
        real offset2;
        offset1 = first[1] - first[0] + corrupt_ns;
        offset2 = first[2] - first[0];
        check(offset1 >= 2.25 && offset1 <= 2.75,
              $sformatf("phase %0.3f: group 1 rises %0.3f ns after group 0", phase, offset1));
        check(offset2 >= 4.5 && offset2 <= 5.5,
              $sformatf("phase %0.3f: group 2 rises %0.3f ns after group 0", phase, offset2));
      end
    end
  endtask

  task automatic shift_at(real phase, int periods);
    scan_on = 1'b0;
    #(SCAN_PERIOD);
    @(posedge clk);
    scan_delay = phase;
    clear_records();
    recording = 1'b1;
    scan_on = 1'b1;
    #(periods * SCAN_PERIOD + 0.1);
    scan_on = 1'b0;
    #(SCAN_PERIOD);
    recording = 1'b0;
    check(scan_rise.size() >= periods, $sformatf("phase %0.3f: scan_clk ran %0d periods", phase, scan_rise.size()));
    judge_shift(phase);
  endtask

  task automatic enter_shift();
    stop_clocks();
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    reset_dut();
  endtask

  task automatic run_modes();
    stop_clocks();
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(SCAN_PERIOD);
    reset_dut();
    scan_delay = 0.2;
    scan_on = 1'b1;
    follow("func", 1'b0, 60);

    stop_clocks();
    test_mode = 1'b1;
    scan_en = 1'b0;
    #(SCAN_PERIOD);
    clk_on = 1'b1;
    scan_delay = 0.3;
    scan_on = 1'b1;
    follow("capture", 1'b1, 20);

    enter_shift();
    shift_at(0.25, 6);
  endtask

  task automatic run_sweep();
    enter_shift();
    for (int step = 0; step < 14; step++) shift_at(0.011 + step * period_ns / 14.0, 4);
    for (int step = 0; step < 4; step++) shift_at(period_ns * $urandom_range(999, 0) / 1000.0, 3);
  endtask

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    str_data = '0;
    str_valid = 1'b0;
    clk_on = 1'b1;
    scan_on = 1'b0;
    scan_delay = 0.0;
    recording = 1'b0;
    passed = 0;
    failed = 0;
    corrupt_ns = 0.0;
    test_name = "sweep";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("corrupt_ns=%f", corrupt_ns)) begin
    end

    case (test_name)
      "modes": run_modes();
      "sweep": run_sweep();
      default: check(1'b0, $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #(20000.0);
    check(1'b0, "watchdog");
    finish_run();
  end

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
