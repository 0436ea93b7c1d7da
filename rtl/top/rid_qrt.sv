module rid_qrt (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          q_req_valid,
  output logic          q_req_ready,
  input  logic [2:0]    q_req_slice,
  input  logic [1:0]    q_req_op,
  input  logic [31:0]   q_req_arg,
  input  logic [7:0]    q_req_tag,
  output logic          q_rsp_valid,
  input  logic          q_rsp_ready,
  output logic [7:0]    q_rsp_tag,
  output logic [31:0]   q_rsp_data,
  output logic          q_rsp_err,
  output logic [5:0]    qi_valid,
  input  logic [5:0]    qi_ready,
  output logic [6*2-1:0] qi_op,
  output logic [6*32-1:0] qi_arg,
  output logic [6*8-1:0] qi_tag,
  input  logic [5:0]    qo_valid,
  input  logic [6*8-1:0] qo_tag,
  input  logic [6*32-1:0] qo_data,
  input  logic [5:0]    qo_err,
  input  logic [6*32-1:0] done_count
);

  localparam int CREDITS = 8;
  localparam int REQ_BITS = 3 + 2 + 32 + 8;
  localparam int RSP_BITS = 8 + 32 + 1;

  logic                req_valid;
  logic [REQ_BITS-1:0] req_fields;
  logic                delivered;
  logic [3:0]          owed;
  logic [3:0]          owed_next;

  logic [REQ_BITS-1:0] head;
  logic                head_empty;
  logic [2:0]          head_slice;
  logic [1:0]          head_op;
  logic [31:0]         head_arg;
  logic [7:0]          head_tag;
  logic                head_top;
  logic                dispatch;
  logic                answer;
  logic [5:0]          busy;
  logic [5:0]          disp_valid;
  logic [1:0]          disp_op;
  logic [31:0]         disp_arg;
  logic [7:0]          disp_tag;
  logic [5:0]          rsp_valid;
  logic [6*8-1:0]      rsp_tag;
  logic [6*32-1:0]     rsp_data;
  logic [5:0]          rsp_err;
  logic                head_busy;
  logic [31:0]         done_value;

  logic [5:0]          hold_valid;
  logic [RSP_BITS-1:0] hold [6];
  logic                top_valid;
  logic [RSP_BITS-1:0] top_rsp;
  logic [6:0]          collect;
  logic                rsp_push;
  logic [RSP_BITS-1:0] rsp_push_data;
  logic                rsp_pop;
  logic [RSP_BITS-1:0] rsp_head;
  logic                rsp_empty;

  // request pins
  always_ff @(posedge clk) begin
    req_fields <= {q_req_slice, q_req_op, q_req_arg, q_req_tag};
    if (!rst_n) begin
      req_valid <= 1'b0;
      delivered <= 1'b0;
    end else begin
      req_valid <= q_req_valid & q_req_ready;
      delivered <= q_rsp_valid & q_rsp_ready;
    end
  end

  // ready only while the owed responses and one more request fit the buffer
  assign owed_next = owed + {3'd0, req_valid} - {3'd0, delivered};

  // the pin registers clear asynchronously, so that the port is closed at the first clk edge of a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
      q_req_ready <= 1'b0;
    end else begin
      owed <= owed_next;
      q_req_ready <= (owed_next + {3'd0, q_req_ready}) < 4'(CREDITS);
    end
  end

  rid_fifo #(
    .WIDTH(REQ_BITS),
    .DEPTH(CREDITS)
  ) u_req_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(req_valid),
    .push_data(req_fields),
    .pop(dispatch | answer),
    .head(head),
    .empty(head_empty)
  );

  assign head_slice = head[44:42];
  assign head_op = head[41:40];
  assign head_arg = head[39:8];
  assign head_tag = head[7:0];

  // done and slices 6 and 7 are answered here
  assign head_top = (head_slice[2:1] == 2'b11) | (head_op == 2'd3);
  assign answer = ~head_empty & head_top & ~top_valid;
  assign dispatch = ~head_empty & ~head_top & ~head_busy;

  always_comb begin
    done_value = '0;
    head_busy = 1'b0;
    for (int s = 0; s < 6; s++) begin
      if (head_slice == 3'(s)) begin
        done_value = done_count[32*s +: 32];
        head_busy = busy[s];
      end
    end
  end

  // one request bus to the slices' own request registers, one valid each
  always_ff @(posedge clk) begin
    if (dispatch) begin
      disp_op <= head_op;
      disp_arg <= head_arg;
      disp_tag <= head_tag;
    end
    if (answer) begin
      top_rsp <= {head_tag, done_value, head_slice[2:1] == 2'b11};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= '0;
      busy <= '0;
      top_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        disp_valid[s] <= dispatch & (head_slice == 3'(s));
        if (dispatch & (head_slice == 3'(s))) begin
          busy[s] <= 1'b1;
        end else if (collect[s]) begin
          busy[s] <= 1'b0;
        end
      end
      if (answer) begin
        top_valid <= 1'b1;
      end else if (collect[6]) begin
        top_valid <= 1'b0;
      end
    end
  end

  // request and response registers at each slice, with a route stage for the two far columns
  for (genvar s = 0; s < 6; s++) begin : g_port
    rid_qport #(
      .ROUTE_STAGE(s < 4)
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .req_valid(disp_valid[s]),
      .req_op(disp_op),
      .req_arg(disp_arg),
      .req_tag(disp_tag),
      .rsp_valid(rsp_valid[s]),
      .rsp_tag(rsp_tag[8*s +: 8]),
      .rsp_data(rsp_data[32*s +: 32]),
      .rsp_err(rsp_err[s]),
      .qi_valid(qi_valid[s]),
      .qi_ready(qi_ready[s]),
      .qi_op(qi_op[2*s +: 2]),
      .qi_arg(qi_arg[32*s +: 32]),
      .qi_tag(qi_tag[8*s +: 8]),
      .qo_valid(qo_valid[s]),
      .qo_tag(qo_tag[8*s +: 8]),
      .qo_data(qo_data[32*s +: 32]),
      .qo_err(qo_err[s])
    );
  end

  // slice responses have no ready, so each waits in its own register
  always_ff @(posedge clk) begin
    for (int s = 0; s < 6; s++) begin
      if (rsp_valid[s]) begin
        hold[s] <= {rsp_tag[8*s +: 8], rsp_data[32*s +: 32], rsp_err[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= (hold_valid & ~collect[5:0]) | rsp_valid;
    end
  end

  // one response a cycle into the buffer, lowest source first
  always_comb begin
    collect = '0;
    rsp_push_data = top_rsp;
    if (top_valid) begin
      collect[6] = 1'b1;
    end
    for (int s = 5; s >= 0; s--) begin
      if (hold_valid[s]) begin
        collect = 7'd1 << s;
        rsp_push_data = hold[s];
      end
    end
  end

  assign rsp_push = |collect;

  rid_fifo #(
    .WIDTH(RSP_BITS),
    .DEPTH(CREDITS)
  ) u_rsp_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(rsp_push),
    .push_data(rsp_push_data),
    .pop(rsp_pop),
    .head(rsp_head),
    .empty(rsp_empty)
  );

  // response pins
  assign rsp_pop = ~rsp_empty & (~q_rsp_valid | q_rsp_ready);

  always_ff @(posedge clk) begin
    if (rsp_pop) begin
      {q_rsp_tag, q_rsp_data} <= rsp_head[40:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_rsp_err <= 1'b0;
    end else if (rsp_pop) begin
      q_rsp_err <= rsp_head[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_rsp_valid <= 1'b0;
    end else if (rsp_pop) begin
      q_rsp_valid <= 1'b1;
    end else if (q_rsp_ready) begin
      q_rsp_valid <= 1'b0;
    end
  end

endmodule
