module rid_line_asm #(
  parameter int LANES = 12,
  parameter bit HOP_STAGE = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [32*LANES-1:0] dr_data,
  input  logic [LANES-1:0]    dr_mask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]         dr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                dr_last,
  input  logic                dr_valid,
  output logic                dr_ready,
  input  logic [3:0]          alloc_seq,
  input  logic                window_free,
  output logic                alloc,
  output logic                alloc_marker,
  output logic                alloc_last,
  output logic                line_avail,
  output logic                line_urgent,
  input  logic                launch,
  input  logic                launch_done,
  output logic [511:0]        head_data,
  output logic [15:0]         head_strb,
  output logic [33:0]         head_addr,
  output logic [3:0]          head_seq
);

  localparam int CHUNK_BITS = 32 * LANES + 38 + LANES + 1 + 16;
  localparam int ENTRY_BITS = 512 + 16 + 34 + 4;

  logic [CHUNK_BITS-1:0] chunk_in;
  logic [CHUNK_BITS-1:0] rx_chunk;
  logic                  rx_valid;
  logic                  rx_ready;
  logic [CHUNK_BITS-1:0] chunk;
  logic                  chunk_valid;
  logic                  chunk_ready;
  logic [32*LANES-1:0]   chunk_data;
  logic [37:0]           chunk_addr;
  logic [LANES-1:0]      chunk_mask;
  logic [3:0]            slot_copy [4];
  logic [15:0]           mask_shift [5];
  logic [15:0]           first_strb;
  logic [15:0]           second_strb;
  logic                  chunk_empty;
  logic                  completes;
  logic                  spans;
  logic                  chunk_last;

  logic [3:0]            slot;
  logic [33:0]           line;
  logic [31:0]           lane_word [16];
  logic [31:0]           shift_word [4][16];
  logic [31:0]           rot_word [16];
  logic [15:0]           upper;

  logic [511:0]          part_data;
  logic [15:0]           part_strb;
  logic [33:0]           part_addr;
  logic                  pending;

  logic                  space;
  logic                  take;
  logic                  flush;
  logic                  emit_line;
  logic                  emit_marker;
  logic                  emit_last;
  logic [511:0]          new_data;
  logic [15:0]           new_strb;
  logic [33:0]           new_addr;
  logic [ENTRY_BITS-1:0] new_entry;

  logic [ENTRY_BITS-1:0] entry0;
  logic [ENTRY_BITS-1:0] entry1;
  logic [1:0]            count;

  // receive register at the slice pins, and a second one in the south strip for the back row
  // the slot comes in four copies, each steering a quarter of the rotator
  assign chunk_in = {{4{dr_addr[5:2]}}, dr_last, dr_mask, dr_addr[39:2], dr_data};

  rid_skid #(
    .WIDTH(CHUNK_BITS),
    .INVERT(1'b0)
  ) u_rx (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(chunk_in),
    .in_valid(dr_valid),
    .in_ready(dr_ready),
    .out_data(rx_chunk),
    .out_valid(rx_valid),
    .out_ready(rx_ready)
  );

  if (HOP_STAGE) begin : g_hop
    rid_skid #(
      .WIDTH(CHUNK_BITS),
      .INVERT(1'b1)
    ) u_hop (
      .clk(clk),
      .rst_n(rst_n),
      .in_data(rx_chunk),
      .in_valid(rx_valid),
      .in_ready(rx_ready),
      .out_data(chunk),
      .out_valid(chunk_valid),
      .out_ready(chunk_ready)
    );
  end else begin : g_near
    assign chunk = rx_chunk;
    assign chunk_valid = rx_valid;
    assign rx_ready = chunk_ready;
  end

  assign chunk_data = chunk[32*LANES-1:0];
  assign chunk_addr = chunk[32*LANES+37:32*LANES];
  assign chunk_mask = chunk[32*LANES+38+LANES-1:32*LANES+38];
  assign chunk_last = chunk[32*LANES+38+LANES];
  for (genvar c = 0; c < 4; c++) begin : g_slot
    assign slot_copy[c] = chunk[CHUNK_BITS-16+4*c +: 4];
  end

  // slots that the chunk fills, from the mask rotated like the data
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      mask_shift[0][j] = (j < LANES) ? chunk_mask[j % LANES] : 1'b0;
    end
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 16; k++) begin
        mask_shift[b+1][k] = slot_copy[k / 4][b] ? mask_shift[b][(k - (1 << b)) & 15] : mask_shift[b][k];
      end
    end
    for (int k = 0; k < 16; k++) begin
      first_strb[k] = mask_shift[4][k] & (k >= int'(slot));
      second_strb[k] = mask_shift[4][k] & (k < int'(slot));
    end
  end

  assign spans = |second_strb;
  assign completes = mask_shift[4][15];
  assign chunk_empty = ~|chunk_mask;

  assign slot = chunk_addr[3:0];
  assign line = chunk_addr[37:4];

  // rotate the lanes onto the slots of the line, one shifter stage per bit of the slot
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (j < LANES) begin
        lane_word[j] = chunk_data[32*j +: 32];
      end else begin
        lane_word[j] = '0;
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 16; k++) begin
        if (b == 0) begin
          shift_word[b][k] = slot_copy[k / 4][b] ? lane_word[(k - 1) & 15] : lane_word[k];
        end else begin
          shift_word[b][k] = slot_copy[k / 4][b] ? shift_word[b-1][(k - (1 << b)) & 15] : shift_word[b-1][k];
        end
      end
    end
    for (int k = 0; k < 16; k++) begin
      rot_word[k] = shift_word[3][k];
      upper[k] = (k >= int'(slot));
    end
  end

  // line queue space, counting the head that leaves this cycle
  assign space = (count != 2'd2) | launch_done;

  assign flush = pending & space & window_free;
  assign chunk_ready = ~pending & space & window_free;
  assign take = chunk_valid & chunk_ready;

  always_comb begin
    emit_line = 1'b0;
    emit_marker = 1'b0;
    emit_last = 1'b0;
    if (flush) begin
      emit_line = 1'b1;
      emit_last = 1'b1;
    end else if (take) begin
      if (chunk_empty) begin
        emit_line = |part_strb;
        emit_marker = ~|part_strb;
        emit_last = 1'b1;
      end else if (completes) begin
        emit_line = 1'b1;
        emit_last = chunk_last & ~spans;
      end else if (chunk_last) begin
        emit_line = 1'b1;
        emit_last = 1'b1;
      end
    end
  end

  assign alloc = emit_line | emit_marker;
  assign alloc_marker = emit_marker;
  assign alloc_last = emit_last;

  // new line, the chunk merged over the partial line or the partial line alone
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (take & ~chunk_empty & upper[k]) begin
        new_data[32*k +: 32] = rot_word[k];
      end else begin
        new_data[32*k +: 32] = part_data[32*k +: 32];
      end
    end
  end

  assign new_strb = (take & ~chunk_empty) ? (part_strb | first_strb) : part_strb;
  assign new_addr = (take & ~chunk_empty) ? line : part_addr;
  assign new_entry = {alloc_seq, new_addr, new_strb, new_data};

  // partial line
  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (take & (completes | upper[k])) begin
        part_data[32*k +: 32] <= rot_word[k];
      end
    end
    if (take & ~chunk_empty) begin
      part_addr <= completes ? line + 34'd1 : line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_strb <= '0;
      pending <= 1'b0;
    end else if (flush) begin
      part_strb <= '0;
      pending <= 1'b0;
    end else if (take) begin
      if (chunk_empty) begin
        part_strb <= '0;
      end else if (completes) begin
        part_strb <= second_strb;
        pending <= chunk_last & spans;
      end else if (chunk_last) begin
        part_strb <= '0;
      end else begin
        part_strb <= part_strb | first_strb;
      end
    end
  end

  // two-entry line queue
  always_ff @(posedge clk) begin
    if (launch_done | (count == 2'd0)) begin
      entry0 <= (count == 2'd2) ? entry1 : new_entry;
    end
    if (emit_line & (launch_done ? (count == 2'd2) : (count == 2'd1))) begin
      entry1 <= new_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + {1'b0, emit_line} - {1'b0, launch_done};
    end
  end

  // the second entry may be granted only when the head leaves in this cycle
  assign line_avail = launch ? ((count == 2'd2) & launch_done) : (count != 2'd0);

  // a full queue stops the assembler, so the switch serves it first
  assign line_urgent = (count == 2'd2) & ~launch;

  assign head_data = entry0[511:0];
  assign head_strb = entry0[527:512];
  assign head_addr = entry0[561:528];
  assign head_seq = entry0[565:562];

endmodule
