module rid_rdir (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        build_valid,
  input  logic        build_config,
  input  logic        build_last,
  input  logic        build_dir,
  input  logic [9:0]  build_count,
  input  logic [20:0] build_base,
  input  logic [1:0]  sticky_error,
  output logic        dir_swap,
  input  logic        qi_valid,
  output logic        qi_ready,
  input  logic [1:0]  qi_op,
  input  logic [31:0] qi_arg,
  input  logic [7:0]  qi_tag,
  output logic        qo_valid,
  output logic [7:0]  qo_tag,
  output logic [31:0] qo_data,
  output logic        qo_err
);

  // buffer choice: queries read query_buffer, the builder writes the other
  logic        query_buffer;
  logic        dir_ready;
  logic [11:0] query_pages;
  logic [20:0] query_total;
  logic [11:0] build_pages;
  logic [20:0] build_total;
  logic        swap_pending;

  // builder
  logic [11:0]  page;
  logic [12:0]  page_sum [7];
  logic [12:0]  running_sum;
  logic [20:0]  block_base;
  logic         build_word;
  logic         build_start;
  logic         build_empty;
  logic [2:0]   page_slot;
  logic [12:0]  sum_next;
  logic [20:0]  base_next;
  logic         write_now;
  logic [127:0] write_word;

  assign build_word = build_valid & ~build_config & build_dir;
  assign build_start = build_valid & build_config & build_dir;
  assign build_empty = build_start & build_last;
  assign page_slot = page[2:0];
  assign sum_next = (page_slot == 3'd0) ? 13'(build_count) : running_sum + 13'(build_count);
  assign base_next = (page_slot == 3'd0) ? build_base : block_base;
  assign write_now = build_word & ((page_slot == 3'd7) | build_last);

  // pages past the end of the job repeat the last sum
  always_comb begin
    write_word = '0;
    write_word[20:0] = base_next;
    for (int i = 0; i < 8; i++) begin
      write_word[21+13*i +: 13] = (3'(i) < page_slot) ? page_sum[i < 7 ? i : 6] : sum_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      page <= '0;
    end else if (build_start) begin
      page <= '0;
    end else if (build_word) begin
      page <= page + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (build_word) begin
      running_sum <= sum_next;
      block_base <= base_next;
      for (int i = 0; i < 7; i++) begin
        if (page_slot == 3'(i)) begin
          page_sum[i] <= sum_next;
        end
      end
    end
  end

  // query engine states
  typedef enum logic [3:0] {
    IDLE,
    START,
    RANK_WAIT,
    RANK_READ,
    RANK_DATA,
    SEARCH_STEP,
    SEARCH_WAIT,
    SEARCH_READ,
    SEARCH_DATA,
    FINAL_WAIT,
    FINAL_READ,
    FINAL_DATA,
    FINAL_COUNT
  } state_t;

  state_t      state;
  logic [1:0]  op;
  logic [31:0] arg;
  logic [7:0]  tag;
  logic        take;
  logic        respond;
  logic [31:0] respond_data;
  logic        respond_err;

  assign take = qi_valid & qi_ready;

  // swap once no query is in flight
  logic swap_now;
  logic build_finish;

  assign swap_now = swap_pending & (state == IDLE);
  assign build_finish = build_empty | (build_word & build_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      query_buffer <= 1'b0;
      dir_ready <= 1'b0;
      query_pages <= '0;
      query_total <= '0;
      build_pages <= '0;
      build_total <= '0;
      swap_pending <= 1'b0;
      dir_swap <= 1'b0;
    end else begin
      dir_swap <= swap_now;
      if (build_finish) begin
        build_pages <= build_empty ? 12'd0 : page + 12'd1;
        build_total <= build_empty ? 21'd0 : build_base + 21'(build_count);
        swap_pending <= 1'b1;
      end else if (swap_now) begin
        swap_pending <= 1'b0;
      end
      if (swap_now) begin
        query_buffer <= ~query_buffer;
        dir_ready <= 1'b1;
        query_pages <= build_pages;
        query_total <= build_total;
      end
    end
  end

  // macro inputs and read data
  logic [1:0]   ram_enable;
  logic [1:0]   ram_write;
  logic [7:0]   ram_address [2];
  logic [127:0] ram_write_data [2];
  logic [127:0] ram_read_data [2];
  logic [127:0] read_word;
  logic         query_read;
  logic [7:0]   query_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= '0;
      ram_write <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (query_buffer == 1'(m)) begin
          ram_enable[m] <= query_read;
          ram_write[m] <= 1'b0;
        end else begin
          ram_enable[m] <= write_now;
          ram_write[m] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (query_buffer == 1'(m)) begin
        ram_address[m] <= query_address;
      end else begin
        ram_address[m] <= page[10:3];
        ram_write_data[m] <= write_word;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_ram
    rid_dir_ram u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .enable     (ram_enable[m]),
      .write      (ram_write[m]),
      .address    (ram_address[m]),
      .write_data (ram_write_data[m]),
      .read_data  (ram_read_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (state == RANK_READ || state == SEARCH_READ || state == FINAL_READ) begin
      read_word <= ram_read_data[query_buffer];
    end
  end

  // search over superblocks, low is the last one known to start at or below the argument
  logic [7:0]  low;
  logic [8:0]  high;
  logic [8:0]  middle;
  logic [8:0]  blocks;
  logic [12:0] residual;
  logic [2:0]  page_in_block;
  logic [6:0]  rank_pick;
  logic [12:0] rank_part;
  logic        search_done;

  assign blocks = 9'((query_pages + 12'd7) >> 3);
  assign middle = (9'(low) + high) >> 1;
  assign search_done = (high - 9'(low)) <= 9'd1;

  always_comb begin
    rank_part = '0;
    for (int i = 0; i < 7; i++) begin
      rank_part = rank_part | ({13{rank_pick[i]}} & read_word[21+13*i +: 13]);
    end
  end

  always_comb begin
    page_in_block = '0;
    for (int i = 0; i < 7; i++) begin
      page_in_block = page_in_block + 3'(read_word[21+13*i +: 13] <= residual);
    end
  end

  always_comb begin
    query_read = 1'b0;
    query_address = '0;
    if (state == START && op == 2'd0) begin
      query_read = 1'b1;
      query_address = arg[10:3];
    end else if (state == SEARCH_STEP) begin
      query_read = 1'b1;
      query_address = search_done ? low : middle[7:0];
    end
  end

  always_comb begin
    respond = 1'b0;
    respond_data = '0;
    respond_err = 1'b0;
    case (state)
      START: begin
        if (op == 2'd2) begin
          respond = 1'b1;
          respond_data = {14'd0, sticky_error, 4'd0, query_pages};
        end else if (op == 2'd3) begin
          respond = 1'b1;
          respond_err = 1'b1;
        end else if (op == 2'd0 && (!dir_ready || arg >= 32'(query_pages))) begin
          respond = 1'b1;
          respond_err = 1'b1;
        end else if (op == 2'd1 && (!dir_ready || arg >= 32'(query_total))) begin
          respond = 1'b1;
          respond_err = 1'b1;
        end
      end
      RANK_DATA: begin
        respond = 1'b1;
        respond_data = 32'(read_word[20:0] + 21'(rank_part));
      end
      FINAL_COUNT: begin
        respond = 1'b1;
        respond_data = {21'd0, low, page_in_block};
      end
      default: begin
        respond = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (take) begin
      op <= qi_op;
      arg <= qi_arg;
      tag <= qi_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      qi_ready <= 1'b0;
      qo_valid <= 1'b0;
    end else begin
      qi_ready <= (state == IDLE) & ~take;
      qo_valid <= respond;
      if (respond) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (take) begin
              state <= START;
            end
          end
          START: begin
            state <= (op == 2'd0) ? RANK_WAIT : SEARCH_STEP;
          end
          RANK_WAIT: begin
            state <= RANK_READ;
          end
          RANK_READ: begin
            state <= RANK_DATA;
          end
          SEARCH_STEP: begin
            state <= search_done ? FINAL_WAIT : SEARCH_WAIT;
          end
          SEARCH_WAIT: begin
            state <= SEARCH_READ;
          end
          SEARCH_READ: begin
            state <= SEARCH_DATA;
          end
          SEARCH_DATA: begin
            state <= SEARCH_STEP;
          end
          FINAL_WAIT: begin
            state <= FINAL_READ;
          end
          FINAL_READ: begin
            state <= FINAL_DATA;
          end
          FINAL_DATA: begin
            state <= FINAL_COUNT;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      low <= '0;
      high <= blocks;
      for (int i = 0; i < 7; i++) begin
        rank_pick[i] <= arg[2:0] == 3'(i + 1);
      end
    end else if (state == SEARCH_DATA) begin
      if (read_word[20:0] <= arg[20:0]) begin
        low <= middle[7:0];
      end else begin
        high <= middle;
      end
    end
    if (state == FINAL_DATA) begin
      residual <= 13'(arg[20:0] - read_word[20:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      qo_tag <= tag;
      qo_data <= respond_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      qo_err <= 1'b0;
    end else if (respond) begin
      qo_err <= respond_err;
    end
  end

endmodule
