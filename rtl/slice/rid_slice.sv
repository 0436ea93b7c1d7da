module rid_slice #(
  parameter int LANES = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [511:0]         str_data,
  input  logic                 str_valid,
  output logic                 str_ready,
  output logic [32*LANES-1:0]  dr_data,
  output logic [LANES-1:0]     dr_mask,
  output logic [39:0]          dr_addr,
  output logic                 dr_last,
  output logic                 dr_valid,
  input  logic                 dr_ready,
  input  logic                 qi_valid,
  output logic                 qi_ready,
  input  logic [1:0]           qi_op,
  input  logic [31:0]          qi_arg,
  input  logic [7:0]           qi_tag,
  output logic                 qo_valid,
  output logic [7:0]           qo_tag,
  output logic [31:0]          qo_data,
  output logic                 qo_err,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [5:0]           scan_in,
  output logic [5:0]           scan_out
);

  localparam int BANKS = LANES / 2;
  localparam int SLOTS = 8;
  localparam int JOBS = 8;

  // every unit resets at the edge that first samples rst_n low, so no port takes a transfer into a unit in reset
  logic [5:0] reset_unit;

  assign reset_unit = {6{~rst_n}};

  // chains are stitched in the layout
  assign scan_out = '0;

  logic         item_valid;
  logic         item_config;
  logic         item_last;
  logic         item_dir;
  logic [511:0] item_data;
  logic [1:0]   sticky_error;
  logic         word_pop;
  logic         dir_swap;

  rid_pkt_dec #(
    .CAPACITY (SLOTS)
  ) u_pkt_dec (
    .clk          (clk),
    .reset        (reset_unit[0]),
    .str_data     (str_data),
    .str_valid    (str_valid),
    .str_ready    (str_ready),
    .word_pop     (word_pop),
    .dir_swap     (dir_swap),
    .item_valid   (item_valid),
    .item_config  (item_config),
    .item_last    (item_last),
    .item_dir     (item_dir),
    .item_data    (item_data),
    .sticky_error (sticky_error)
  );

  logic        field_valid;
  logic [11:0] field_start;
  logic [95:0] field_end;
  logic [11:0] field_end_minus;
  logic        build_valid;
  logic        build_config;
  logic        build_last;
  logic        build_dir;
  logic [9:0]  build_count;
  logic [20:0] build_base;

  rid_popc #(
    .LANES (LANES)
  ) u_popc (
    .clk             (clk),
    .reset           (reset_unit[1]),
    .item_valid      (item_valid),
    .item_config     (item_config),
    .item_last       (item_last),
    .item_dir        (item_dir),
    .item_data       (item_data),
    .field_valid     (field_valid),
    .field_start     (field_start),
    .field_end       (field_end),
    .field_end_minus (field_end_minus),
    .build_valid     (build_valid),
    .build_config    (build_config),
    .build_last      (build_last),
    .build_dir       (build_dir),
    .build_count     (build_count),
    .build_base      (build_base)
  );

  logic                 rows_stop;
  logic                 job_pop;
  logic                 emit;
  logic [3:0]           emit_count;
  logic [32*LANES-1:0]  emit_ids;
  logic                 job_start;
  logic                 job_end;
  logic [37:0]          emit_info;

  rid_sel #(
    .LANES (LANES),
    .SLOTS (SLOTS),
    .JOBS  (JOBS)
  ) u_sel (
    .clk             (clk),
    .reset           (reset_unit[2]),
    .item_valid      (item_valid),
    .item_config     (item_config),
    .item_last       (item_last),
    .item_data       (item_data),
    .field_valid     (field_valid),
    .field_start     (field_start),
    .field_end       (field_end),
    .field_end_minus (field_end_minus),
    .rows_stop       (rows_stop),
    .job_release     (job_pop),
    .word_pop        (word_pop),
    .out_emit        (emit),
    .out_count       (emit_count),
    .out_ids         (emit_ids),
    .out_job_start   (job_start),
    .out_job_end     (job_end),
    .out_info        (emit_info)
  );

  logic [7:0]           drain_ptr;
  logic [7:0]           commit_ptr;
  logic [BANKS-1:0]     bank_write;
  logic [7*BANKS-1:0]   bank_row;
  logic [64*BANKS-1:0]  bank_data;
  logic                 head_valid;
  logic [37:0]          head_address;
  logic                 head_done;
  logic                 head_has_ids;
  logic [7:0]           head_last_row;
  logic [3:0]           head_last_lanes;

  rid_wr #(
    .LANES (LANES),
    .JOBS  (JOBS)
  ) u_wr (
    .clk             (clk),
    .reset           (reset_unit[3]),
    .emit            (emit),
    .count           (emit_count),
    .ids             (emit_ids),
    .job_start       (job_start),
    .job_end         (job_end),
    .info            (emit_info),
    .drain_ptr       (drain_ptr),
    .job_pop         (job_pop),
    .rows_stop       (rows_stop),
    .commit_ptr      (commit_ptr),
    .bank_write      (bank_write),
    .bank_row        (bank_row),
    .bank_data       (bank_data),
    .head_valid      (head_valid),
    .head_address    (head_address),
    .head_done       (head_done),
    .head_has_ids    (head_has_ids),
    .head_last_row   (head_last_row),
    .head_last_lanes (head_last_lanes)
  );

  logic                read_enable;
  logic [6:0]          read_row;
  logic [64*BANKS-1:0] read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rid_bank u_bank (
      .clk          (clk),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .write_enable (bank_write[b]),
      .write_row    (bank_row[7*b +: 7]),
      .write_data   (bank_data[64*b +: 64]),
      .read_enable  (read_enable),
      .read_row     (read_row),
      .read_data    (read_data[64*b +: 64])
    );
  end

  rid_rowrd #(
    .LANES (LANES)
  ) u_rowrd (
    .clk             (clk),
    .reset           (reset_unit[4]),
    .commit_ptr      (commit_ptr),
    .head_valid      (head_valid),
    .head_address    (head_address),
    .head_done       (head_done),
    .head_has_ids    (head_has_ids),
    .head_last_row   (head_last_row),
    .head_last_lanes (head_last_lanes),
    .job_pop         (job_pop),
    .drain_ptr       (drain_ptr),
    .read_enable     (read_enable),
    .read_row        (read_row),
    .read_data       (read_data),
    .dr_data         (dr_data),
    .dr_mask         (dr_mask),
    .dr_addr         (dr_addr),
    .dr_last         (dr_last),
    .dr_valid        (dr_valid),
    .dr_ready        (dr_ready)
  );

  rid_rdir u_rdir (
    .clk          (clk),
    .reset        (reset_unit[5]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .build_valid  (build_valid),
    .build_config (build_config),
    .build_last   (build_last),
    .build_dir    (build_dir),
    .build_count  (build_count),
    .build_base   (build_base),
    .sticky_error (sticky_error),
    .dir_swap     (dir_swap),
    .qi_valid     (qi_valid),
    .qi_ready     (qi_ready),
    .qi_op        (qi_op),
    .qi_arg       (qi_arg),
    .qi_tag       (qi_tag),
    .qo_valid     (qo_valid),
    .qo_tag       (qo_tag),
    .qo_data      (qo_data),
    .qo_err       (qo_err)
  );

endmodule
