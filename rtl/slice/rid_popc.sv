module rid_popc #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         item_valid,
  input  logic         item_config,
  input  logic         item_last,
  input  logic         item_dir,
  input  logic [511:0] item_data,
  output logic         field_valid,
  output logic [11:0]  field_start,
  output logic [95:0]  field_end,
  output logic [11:0]  field_end_minus,
  output logic         build_valid,
  output logic         build_config,
  output logic         build_last,
  output logic         build_dir,
  output logic [9:0]   build_count,
  output logic [20:0]  build_base
);

  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  // item flags follow the counts down the pipeline
  logic [2:0] flags_1;
  logic [2:0] flags_2;
  logic [2:0] flags_3;
  logic [2:0] flags_4;
  logic [3:0] valid_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:0], item_valid};
    end
  end

  always_ff @(posedge clk) begin
    flags_1 <= {item_config, item_last, item_dir};
    flags_2 <= flags_1;
    flags_3 <= flags_2;
    flags_4 <= flags_3;
  end

  // 16-bit group counts
  logic [4:0] group_count [32];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 32; g++) begin
      group_count[g] <= count16(item_data[16*g +: 16]);
    end
  end

  // 64-bit subword counts
  logic [6:0] sub_count [8];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      sub_count[s] <= 7'(group_count[4*s]) + 7'(group_count[4*s+1]) + 7'(group_count[4*s+2]) + 7'(group_count[4*s+3]);
    end
  end

  // prefixes within each half word
  logic [8:0] half_prefix [8];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_prefix[4*h] <= 9'(sub_count[4*h]);
      half_prefix[4*h+1] <= 9'(sub_count[4*h]) + 9'(sub_count[4*h+1]);
      half_prefix[4*h+2] <= 9'(sub_count[4*h]) + 9'(sub_count[4*h+1]) + 9'(sub_count[4*h+2]);
      half_prefix[4*h+3] <= 9'(sub_count[4*h]) + 9'(sub_count[4*h+1]) + 9'(sub_count[4*h+2]) + 9'(sub_count[4*h+3]);
    end
  end

  // word prefixes
  logic [9:0]  prefix [8];
  logic [11:0] total_minus;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      prefix[s] <= 10'(half_prefix[s]);
      prefix[s+4] <= 10'(half_prefix[3]) + 10'(half_prefix[s+4]);
    end
    total_minus <= 12'(half_prefix[3]) + 12'(half_prefix[7]) - 12'(LANES);
  end

  // running base, restarted by each config word
  logic [31:0] running_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      running_base <= '0;
    end else if (valid_stage[3]) begin
      running_base <= flags_4[2] ? 32'd0 : running_base + 32'(prefix[7]);
    end
  end

  // subword end offsets for the select network
  always_ff @(posedge clk) begin
    if (reset) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= valid_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    field_start <= running_base[11:0];
    for (int s = 0; s < 8; s++) begin
      field_end[12*s +: 12] <= running_base[11:0] + 12'(prefix[s]);
    end
    field_end_minus <= running_base[11:0] + total_minus;
  end

  // page counts for the directory builder
  always_ff @(posedge clk) begin
    if (reset) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= valid_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    build_config <= flags_4[2];
    build_last <= flags_4[1];
    build_dir <= flags_4[0];
    build_count <= prefix[7];
    build_base <= running_base[20:0];
  end

endmodule
