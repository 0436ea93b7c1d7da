module rid_pkt_dec #(
  parameter int CAPACITY = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [511:0] str_data,
  input  logic         str_valid,
  output logic         str_ready,
  input  logic         word_pop,
  input  logic         dir_swap,
  output logic         item_valid,
  output logic         item_config,
  output logic         item_last,
  output logic         item_dir,
  output logic [511:0] item_data,
  output logic [1:0]   sticky_error
);

  localparam int CREDIT_BITS = $clog2(CAPACITY + 2);

  logic [511:0]           in_data;
  logic                   in_valid;
  logic                   expect_config;
  logic [23:0]            remaining;
  logic                   job_drop;
  logic                   job_dir;
  logic                   dir_busy;
  logic [CREDIT_BITS-1:0] credit_used;

  // config word fields
  logic        field_dir;
  logic [23:0] field_count;
  logic        count_zero;
  logic        opcode_bad;
  logic        count_big;
  logic        drop_config;

  assign field_dir = in_data[4];
  assign field_count = in_data[31:8];
  assign count_zero = field_count == 24'd0;
  assign opcode_bad = in_data[3:0] != 4'd1;
  assign count_big = field_dir & (field_count > 24'd2048);
  assign drop_config = opcode_bad | count_big;

  // a directory job waits here while the previous one has not swapped in
  logic hold;
  logic consume;
  logic vanish;

  assign hold = in_valid & expect_config & ~drop_config & field_dir & dir_busy;
  assign consume = in_valid & ~hold;
  assign vanish = consume & (expect_config ? drop_config : job_drop);

  assign item_valid = consume & ~vanish;
  assign item_config = expect_config;
  assign item_last = expect_config ? count_zero : (remaining == 24'd1);
  assign item_dir = expect_config ? field_dir : job_dir;
  assign item_data = in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_config <= 1'b1;
      remaining <= '0;
      job_drop <= 1'b0;
      job_dir <= 1'b0;
      sticky_error <= '0;
    end else if (consume) begin
      if (expect_config) begin
        expect_config <= count_zero;
        remaining <= field_count;
        job_drop <= drop_config;
        job_dir <= field_dir & ~drop_config;
        sticky_error[0] <= sticky_error[0] | opcode_bad;
        sticky_error[1] <= sticky_error[1] | (~opcode_bad & count_big);
      end else begin
        expect_config <= remaining == 24'd1;
        remaining <= remaining - 24'd1;
      end
    end
  end

  // directory build in flight
  logic dir_done;
  logic dir_busy_next;

  assign dir_done = item_valid & item_last & item_dir;
  assign dir_busy_next = dir_done | (dir_busy & ~dir_swap);

  always_ff @(posedge clk) begin
    if (reset) begin
      dir_busy <= 1'b0;
    end else begin
      dir_busy <= dir_busy_next;
    end
  end

  // input register
  logic take;
  logic take_config;
  logic hold_next;

  assign take = str_valid & str_ready;
  assign take_config = in_valid ? item_last : expect_config;
  assign hold_next = take ? (take_config & str_data[4] & dir_busy_next) : (hold & dir_busy_next);

  always_ff @(posedge clk) begin
    if (take) begin
      in_data <= str_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take | hold;
    end
  end

  // stream credit over the words taken and not yet popped by the select network
  logic [CREDIT_BITS-1:0] credit_settled;
  logic                   room_without_take;
  logic                   room_with_take;

  assign credit_settled = credit_used - CREDIT_BITS'(vanish) - CREDIT_BITS'(word_pop);
  assign room_without_take = credit_settled < CREDIT_BITS'(CAPACITY);
  assign room_with_take = credit_settled < CREDIT_BITS'(CAPACITY - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_used <= '0;
      str_ready <= 1'b0;
    end else begin
      credit_used <= credit_settled + CREDIT_BITS'(take);
      str_ready <= (take ? room_with_take : room_without_take) & ~hold_next;
    end
  end

endmodule
