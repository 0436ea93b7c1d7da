module rid_rowrd #(
  parameter int LANES = 12,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [7:0]             commit_ptr,
  input  logic                   head_valid,
  input  logic [37:0]            head_address,
  input  logic                   head_done,
  input  logic                   head_has_ids,
  input  logic [7:0]             head_last_row,
  input  logic [3:0]             head_last_lanes,
  output logic                   job_pop,
  output logic [7:0]             drain_ptr,
  output logic                   read_enable,
  output logic [6:0]             read_row,
  input  logic [64*LANES/2-1:0]  read_data,
  output logic [32*LANES-1:0]    dr_data,
  output logic [LANES-1:0]       dr_mask,
  output logic [39:0]            dr_addr,
  output logic                   dr_last,
  output logic                   dr_valid,
  input  logic                   dr_ready
);

  localparam int SIDE = LANES + 38 + 1;
  localparam int ENTRY = 32 * LANES + SIDE;
  localparam int OUT_BITS = $clog2(DEPTH + 2);

  // issue, counted against the chunk buffer and the output register
  logic [OUT_BITS-1:0] outstanding;
  logic [37:0]         offset;
  logic                can_issue;
  logic                all_sent;
  logic                row_ready;
  logic                last_row;
  logic                issue_empty;
  logic                issue_row;
  logic                issue;
  logic [LANES-1:0]    last_mask;

  assign can_issue = outstanding < OUT_BITS'(DEPTH + 1);
  assign all_sent = head_done & (~head_has_ids | (drain_ptr == head_last_row + 8'd1));
  assign row_ready = drain_ptr != commit_ptr;
  assign last_row = head_done & (drain_ptr == head_last_row);
  assign issue_empty = can_issue & head_valid & all_sent;
  assign issue_row = can_issue & head_valid & ~all_sent & row_ready;
  assign issue = issue_empty | issue_row;
  assign job_pop = issue_empty | (issue_row & last_row);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      last_mask[j] = 4'(j) < head_last_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_ptr <= '0;
      offset <= '0;
    end else begin
      if (issue_row) begin
        drain_ptr <= drain_ptr + 8'd1;
      end
      if (job_pop) begin
        offset <= '0;
      end else if (issue_row) begin
        offset <= offset + 38'(LANES);
      end
    end
  end

  // stage 0: bank read
  logic                valid_0;
  logic [LANES-1:0]    mask_0;
  logic                last_0;
  logic [37:0]         base_0;
  logic [37:0]         offset_0;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_0 <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      valid_0 <= issue;
      read_enable <= issue_row;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= drain_ptr[6:0];
    mask_0 <= issue_empty ? '0 : (last_row ? last_mask : '1);
    last_0 <= job_pop;
    base_0 <= head_address;
    offset_0 <= offset;
  end

  // stage 1: address
  logic                valid_1;
  logic [SIDE-1:0]     side_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    side_1 <= {mask_0, last_0, base_0 + offset_0};
  end

  // stage 2: read data
  logic                valid_2;
  logic [ENTRY-1:0]    entry_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    entry_2 <= {read_data, side_1};
  end

  // chunk buffer and output register
  logic [ENTRY-1:0]          buffer [DEPTH];
  logic [$clog2(DEPTH)-1:0]  buffer_write;
  logic [$clog2(DEPTH)-1:0]  buffer_read;
  logic [$clog2(DEPTH+1)-1:0] buffer_count;
  logic                      out_load;
  logic                      taken;
  logic                      from_buffer;
  logic                      bypass;
  logic                      buffer_push;
  logic [ENTRY-1:0]          out_entry;

  assign taken = dr_valid & dr_ready;
  assign out_load = ~dr_valid | dr_ready;
  assign from_buffer = out_load & (buffer_count != '0);
  assign bypass = out_load & (buffer_count == '0) & valid_2;
  assign buffer_push = valid_2 & ~bypass;
  assign out_entry = from_buffer ? buffer[buffer_read] : entry_2;

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer[buffer_write] <= entry_2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      outstanding <= '0;
      dr_valid <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_write <= (buffer_write == $clog2(DEPTH)'(DEPTH - 1)) ? '0 : buffer_write + 1'b1;
      end
      if (from_buffer) begin
        buffer_read <= (buffer_read == $clog2(DEPTH)'(DEPTH - 1)) ? '0 : buffer_read + 1'b1;
      end
      buffer_count <= buffer_count + ($clog2(DEPTH+1))'(buffer_push) - ($clog2(DEPTH+1))'(from_buffer);
      outstanding <= outstanding + OUT_BITS'(issue) - OUT_BITS'(taken);
      if (out_load) begin
        dr_valid <= from_buffer | bypass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      dr_data <= out_entry[ENTRY-1 -: 32*LANES];
      dr_mask <= out_entry[SIDE-1 -: LANES];
      dr_last <= out_entry[38];
      dr_addr <= {out_entry[37:0], 2'b00};
    end
  end

endmodule
