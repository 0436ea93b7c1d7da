`timescale 1ns / 1ps

module rid_chain_tb;

`ifdef SHIFT_TOP
  localparam int CHAINS = 42;
  // the scan port registers add one scan_clk period to every chain
  localparam int PORT_DELAY = 1;
`else
  localparam int CHAINS = 6;
  localparam int PORT_DELAY = 0;
`endif
  localparam real SCAN_PERIOD = 10.0;

  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // functional ports stay open, because in shift mode every flop takes SI and the SRAMs are idle
`ifdef SHIFT_TOP
  bochnia_rid dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rid_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // chain table

  int length[CHAINS];
  logic [CHAINS-1:0] inverted;
  int delay[CHAINS];
  int longest;
  int errors;
  int checked[CHAINS];
  int wrong[CHAINS];

  task automatic error(string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, text);
  endtask

  task automatic read_table(string path);
    int file;
    int reported;
    int index;
    int value;
    int flip;
    string source;
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot open the chain table %s", path));
      return;
    end
    if ($fscanf(file, "%d", reported) != 1) begin
      error($sformatf("%s has no chain count", path));
      reported = -1;
    end
    if (reported != CHAINS) error($sformatf("the chain reports list %0d chains, the level has %0d scan ports", reported, CHAINS));
    foreach (length[chain]) length[chain] = 0;
    for (int row = 0; row < CHAINS; row++) begin
      if ($fscanf(file, "%d %d %d %s", index, value, flip, source) != 4 || index != row) begin
        error($sformatf("%s: no row for chain %0d", path, row));
        break;
      end
      length[row] = value;
      inverted[row] = flip[0];
    end
    $fclose(file);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] <= 0) error($sformatf("chain %0d has no length", chain));
      delay[chain] = length[chain] + PORT_DELAY;
      if (delay[chain] > longest) longest = delay[chain];
    end
  endtask

  // one pseudo-random stream a chain, so that crossed chains differ

  logic [31:0] lfsr[CHAINS];
  logic [CHAINS-1:0] sent[];

  function automatic logic [31:0] step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  function automatic logic [CHAINS-1:0] next_bits();
    logic [CHAINS-1:0] bits;
    foreach (lfsr[chain]) begin
      lfsr[chain] = step(lfsr[chain]);
      bits[chain] = lfsr[chain][0];
    end
    return bits;
  endfunction

  // bit checks, where an unknown bit is wrong

  task automatic compare(int window);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (window < delay[chain]) continue;
      expected = sent[window - delay[chain]][chain] ^ inverted[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        wrong[chain]++;
        if (wrong[chain] <= 3)
          error($sformatf("chain %0d: scan_out is %b after %0d shifts, expected %b", chain, scan_out[chain], window, expected));
      end
    end
  endtask

`ifdef SHIFT_TOP
  // group pulses: one a window, with both edges inside the window of the scan port registers

  real pulse_early;
  real pulse_late;
  wire group_clk[3];
  assign group_clk[0] = dut.\u_gmux0.u_nand_out .Y;
  assign group_clk[1] = dut.\u_gmux1.u_nand_out .Y;
  assign group_clk[2] = dut.\u_gmux2.u_nand_out .Y;

  // rising edges of groups 1 and 2 behind group 0
  localparam real GROUP_OFFSET[3] = '{0.0, 2.5, 5.0};
  localparam real OFFSET_TOLERANCE = 0.25;

  realtime scan_rise;
  bit watching;
  realtime first_rise[3];
  int pulses[3];
  bit misplaced[3];
  int windows_right[3];
  int windows_wrong[3];

  for (genvar g = 0; g < 3; g++) begin : g_pulses
    always @(group_clk[g]) begin
      if (watching) begin
        realtime offset;
        offset = $realtime - scan_rise;
        if (group_clk[g] === 1'b1 && pulses[g]++ == 0) first_rise[g] = $realtime;
        if (group_clk[g] !== 1'b0 && group_clk[g] !== 1'b1) begin
          misplaced[g] = 1'b1;
          error($sformatf("group %0d clock is %b", g, group_clk[g]));
        end else if (offset < pulse_early || offset > pulse_late) begin
          misplaced[g] = 1'b1;
          error($sformatf("group %0d clock %s %0.3f ns after scan_clk", g, group_clk[g] ? "rises" : "falls", offset));
        end
      end
    end
  end

  task automatic judge_pulses();
    if (pulses[0] == 1)
      for (int g = 1; g < 3; g++)
        if (pulses[g] == 1 && (first_rise[g] - first_rise[0] < GROUP_OFFSET[g] - OFFSET_TOLERANCE
                               || first_rise[g] - first_rise[0] > GROUP_OFFSET[g] + OFFSET_TOLERANCE)) begin
          misplaced[g] = 1'b1;
          error($sformatf("group %0d rises %0.3f ns after group 0", g, first_rise[g] - first_rise[0]));
        end
    foreach (pulses[g]) begin
      if (pulses[g] == 1 && !misplaced[g]) begin
        windows_right[g]++;
      end else begin
        windows_wrong[g]++;
        if (pulses[g] != 1) error($sformatf("group %0d has %0d pulses in the window from %0.3f ns", g, pulses[g], scan_rise));
      end
      pulses[g] = 0;
      misplaced[g] = 1'b0;
    end
  endtask
`endif

  // clocks

  real period_ns;
  bit clk_on;

`ifdef SHIFT_TOP
  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clk_on || clk) clk = ~clk;
    end
  end
`endif

  task automatic pulse_clk(int count);
`ifndef SHIFT_TOP
    repeat (count) begin
      #(SCAN_PERIOD / 2.0);
      clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk = 1'b0;
    end
`else
    #(count * period_ns);
`endif
  endtask

  // test_mode and scan_en change with the clocks stopped, then reset runs on clk alone
  task automatic enter_shift();
    clk_on = 1'b0;
    #(2 * SCAN_PERIOD);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    clk_on = 1'b1;
    pulse_clk(3);
    rst_n = 1'b0;
    pulse_clk(16);
    rst_n = 1'b1;
    pulse_clk(20);
  endtask

  // each window opens with a rising edge, checks scan_out and then drives the bit that the next edge takes in

  real phases[$];
  int segment;

  task automatic shift(int windows);
    sent = new[windows + longest + 1];
    for (int window = 0; window <= windows; window++) begin
`ifdef SHIFT_TOP
      if (window % segment == 0) begin
        real phase;
        phase = phases[(window / segment) % phases.size()];
        @(posedge clk);
        #(phase);
      end
      if (window > 0) judge_pulses();
      scan_clk = 1'b1;
      scan_rise = $realtime;
      watching = 1'b1;
      #(SCAN_PERIOD / 2.0);
      compare(window);
      sent[window] = next_bits();
      scan_in = sent[window];
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
`else
      clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      compare(window);
      sent[window] = next_bits();
      scan_in = sent[window];
      clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
`endif
    end
`ifdef SHIFT_TOP
    judge_pulses();
    watching = 1'b0;
`endif
  endtask

  int extra;
  int phase_count;
  string table_path;

  initial begin
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk = 1'b0;
    scan_clk = 1'b0;
    clk_on = 1'b0;
    errors = 0;
    period_ns = 0.714;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    extra = 512;
    if ($value$plusargs("extra=%d", extra)) begin
    end
    phase_count = 6;
    if ($value$plusargs("phases=%d", phase_count)) begin
    end
`ifdef SHIFT_TOP
    pulse_early = 1.4;
    if ($value$plusargs("pulse_early=%f", pulse_early)) begin
    end
    pulse_late = 7.6;
    if ($value$plusargs("pulse_late=%f", pulse_late)) begin
    end
    watching = 1'b0;
    foreach (pulses[g]) begin
      pulses[g] = 0;
      misplaced[g] = 1'b0;
      windows_right[g] = 0;
      windows_wrong[g] = 0;
    end
`endif
    segment = 20;
    if ($value$plusargs("segment=%d", segment)) begin
    end
    if (!$value$plusargs("chains=%s", table_path)) table_path = "chains.txt";
    foreach (checked[chain]) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      lfsr[chain] = 32'h5EED_0001 ^ (32'h9E37_79B9 * (chain + 1));
    end
    // phases of the scan_clk edge against clk, spread over one clk period and kept off its edges
    for (int index = 0; index < phase_count; index++) phases.push_back(0.011 + index * period_ns / phase_count);

    read_table(table_path);
    if (errors == 0) begin
`ifdef SHIFT_TOP
      $display("scan_clk edges at %0d phases of clk from %0.3f ns, %0d windows each in turn", phase_count, phases[0], segment);
`endif
      enter_shift();
      shift(longest + extra);
    end
    finish_run();
  end

  task automatic finish_run();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] > 0 && wrong[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %s, %0d bits out after %0d shifts", chain, length[chain],
                 inverted[chain] ? "inverting" : "not inverting", checked[chain], delay[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], wrong[chain], checked[chain]);
        failed++;
      end
    end
`ifdef SHIFT_TOP
    foreach (windows_right[g]) begin
      if (windows_right[g] > 0 && windows_wrong[g] == 0) begin
        $display("PASS group %0d: one pulse in each of %0d windows, edges %0.1f to %0.1f ns after scan_clk%s", g,
                 windows_right[g], pulse_early, pulse_late,
                 g == 0 ? "" : $sformatf(", rising %0.2f +- %0.2f ns after group 0", GROUP_OFFSET[g], OFFSET_TOLERANCE));
      end else begin
        $display("FAIL group %0d: %0d of %0d windows without one pulse at its place", g, windows_wrong[g],
                 windows_right[g] + windows_wrong[g]);
        failed++;
      end
    end
`endif
    if (failed == 0 && errors == 0) $display("SHIFT PASS %0d chains", CHAINS);
    else $display("SHIFT FAIL %0d failed, %0d errors", failed, errors);
    $finish;
  endtask

endmodule
