module rid_sel_lane (
  input  logic        clk,
  input  logic [63:0] word,
  input  logic [5:0]  rank,
  input  logic [3:0]  subword,
  input  logic [31:0] row_base,
  output logic [31:0] row_id
);

  function automatic logic [3:0] count8(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // stage 3: byte counts and sums of byte pairs
  logic [63:0] word_3;
  logic [5:0]  rank_3;
  logic [3:0]  subword_3;
  logic [3:0]  count_3 [8];
  logic [4:0]  pair_3 [3];
  logic [5:0]  quad_3;
  logic [3:0]  byte_count [8];
  logic [4:0]  pair_sum [3];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_count[b] = count8(word[8*b +: 8]);
    end
    for (int q = 0; q < 3; q++) begin
      pair_sum[q] = 5'(byte_count[2*q]) + 5'(byte_count[2*q+1]);
    end
  end

  always_ff @(posedge clk) begin
    word_3 <= word;
    rank_3 <= rank;
    subword_3 <= subword;
    count_3 <= byte_count;
    pair_3 <= pair_sum;
    quad_3 <= 6'(pair_sum[0]) + 6'(pair_sum[1]);
  end

  // stage 4: byte that holds the rank
  logic [5:0]  bits_before [8];
  logic [7:0]  byte_4;
  logic [2:0]  rank_4;
  logic [2:0]  byte_index_4;
  logic [3:0]  subword_4;
  logic [7:0]  byte_pick;
  logic [2:0]  left_pick;
  logic [2:0]  index_pick;

  always_comb begin
    bits_before[0] = '0;
    bits_before[1] = 6'(count_3[0]);
    bits_before[2] = 6'(pair_3[0]);
    bits_before[3] = 6'(pair_3[0]) + 6'(count_3[2]);
    bits_before[4] = quad_3;
    bits_before[5] = quad_3 + 6'(count_3[4]);
    bits_before[6] = quad_3 + 6'(pair_3[2]);
    bits_before[7] = quad_3 + 6'(pair_3[2]) + 6'(count_3[6]);
  end

  // each byte's rank difference is formed in parallel, so the pick needs no subtract behind it
  logic [6:0] rank_left [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rank_left[b] = {1'b0, rank_3} - {1'b0, bits_before[b]};
    end
  end

  always_comb begin
    logic [7:0] passed;
    for (int b = 0; b < 8; b++) begin
      passed[b] = ~rank_left[b][6];
    end
    byte_pick = '0;
    left_pick = '0;
    index_pick = '0;
    for (int b = 0; b < 8; b++) begin
      logic hit;
      hit = (b == 7) ? passed[b] : (passed[b] & ~passed[b+1]);
      byte_pick = byte_pick | ({8{hit}} & word_3[8*b +: 8]);
      left_pick = left_pick | ({3{hit}} & rank_left[b][2:0]);
      index_pick = index_pick | ({3{hit}} & 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    byte_4 <= byte_pick;
    rank_4 <= left_pick;
    byte_index_4 <= index_pick;
    subword_4 <= subword_3;
  end

  // stage 5: bit within the byte
  logic [9:0] position_5;
  logic [2:0] bit_pick;

  always_comb begin
    logic [3:0] seen;
    seen = '0;
    bit_pick = '0;
    for (int i = 0; i < 8; i++) begin
      if (byte_4[i] && seen == {1'b0, rank_4}) begin
        bit_pick = 3'(i);
      end
      seen = seen + 4'(byte_4[i]);
    end
  end

  always_ff @(posedge clk) begin
    position_5 <= {subword_4, byte_index_4, bit_pick};
  end

  // stage 6: row ID
  always_ff @(posedge clk) begin
    row_id <= row_base + 32'(position_5);
  end

endmodule
