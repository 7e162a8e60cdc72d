// ----------------------------------------------------------------------
// kmb_top.v  Kirkbean-KMB top level
// ----------------------------------------------------------------------

module kmb_top (
  input            clk_core,
  input            clk_fe,
  input            rst_core_n,
  input            rst_fe_n,

  input  [255:0]   s_axis_tdata,
  input            s_axis_tuser,
  input            s_axis_tlast,
  input            s_axis_tvalid,
  output           s_axis_tready,

  output   [7:0]   evt_tile_done,
  output   [7:0]   evt_error,

  output   [7:0]   pair0_valid,
  output  [39:0]   pair0_kernel,
  output [127:0]   pair0_in_row,
  output [127:0]   pair0_out_row,
  input            pair0_credit,

  output   [7:0]   pair1_valid,
  output  [39:0]   pair1_kernel,
  output [127:0]   pair1_in_row,
  output [127:0]   pair1_out_row,
  input            pair1_credit,

  output   [7:0]   pair2_valid,
  output  [39:0]   pair2_kernel,
  output [127:0]   pair2_in_row,
  output [127:0]   pair2_out_row,
  input            pair2_credit,

  output   [7:0]   pair3_valid,
  output  [39:0]   pair3_kernel,
  output [127:0]   pair3_in_row,
  output [127:0]   pair3_out_row,
  input            pair3_credit,

  output   [7:0]   pair4_valid,
  output  [39:0]   pair4_kernel,
  output [127:0]   pair4_in_row,
  output [127:0]   pair4_out_row,
  input            pair4_credit,

  output   [7:0]   pair5_valid,
  output  [39:0]   pair5_kernel,
  output [127:0]   pair5_in_row,
  output [127:0]   pair5_out_row,
  input            pair5_credit,

  output   [7:0]   pair6_valid,
  output  [39:0]   pair6_kernel,
  output [127:0]   pair6_in_row,
  output [127:0]   pair6_out_row,
  input            pair6_credit,

  output   [7:0]   pair7_valid,
  output  [39:0]   pair7_kernel,
  output [127:0]   pair7_in_row,
  output [127:0]   pair7_out_row,
  input            pair7_credit,

  input            scan_en,
  input            test_mode,
  input   [67:0]   scan_in,
  output  [67:0]   scan_out
);

  wire           core_reset_n;
  wire           core_reset_fe_n;
  wire           fe_reset_n;
  reg      [7:0] slice_reset_n;
  reg            logic_reset_n;

  wire           beat_valid;
  wire   [255:0] beat_data;
  wire           beat_last;
  wire           beat_config;
  wire           beat_take;
  wire           flush;

  wire           config_valid;
  wire   [111:0] config_header;
  wire           config_malformed;
  wire           config_truncated;
  wire           no_config;
  wire           cut;

  wire     [7:0] feed_valid;
  wire     [7:0] feed_header;
  wire     [7:0] feed_last;
  wire     [7:0] feed_abort;
  wire  [2047:0] feed_data;
  wire     [7:0] feed_credit;
  wire     [7:0] tile_done;
  wire    [31:0] tile_error;
  wire     [7:0] tile_done_near;
  wire    [31:0] tile_error_near;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  kmb_reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  kmb_reset_sync u_fe_reset (
    .clk         (clk_fe),
    .reset_in_n  (rst_fe_n),
    .test_mode   (test_mode),
    .reset_out_n (fe_reset_n)
  );

  // Core reset seen in clk_fe, so that s_axis_tready falls on a clk_fe
  // edge and the voxelizer and the ingress agree on every transfer
  kmb_sync u_sync_core_reset (
    .clk (clk_fe),
    .d   (core_reset_n),
    .q   (core_reset_fe_n)
  );

  // One more stage above each slice, and one for the top's own core
  // logic, so that both are released at the same edge
  always @(posedge clk_core) begin
    slice_reset_n <= {8{core_reset_n}};
    logic_reset_n <= core_reset_n;
  end

  // ----------------------------------------------------------------------
  // Ingress, configuration, distributor and events
  // ----------------------------------------------------------------------

  kmb_ingress u_ingress (
    .clk_fe        (clk_fe),
    .fe_reset_n    (fe_reset_n),
    .clk_core      (clk_core),
    .core_reset_n  (logic_reset_n),
    .core_reset_fe_n (core_reset_fe_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_config   (beat_config),
    .beat_take     (beat_take),
    .flush         (flush)
  );

  kmb_config u_config (
    .clk_core        (clk_core),
    .core_reset_n    (logic_reset_n),
    .flush           (flush),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_config     (beat_config),
    .config_valid    (config_valid),
    .config_header   (config_header),
    .error_malformed (config_malformed),
    .error_truncated (config_truncated)
  );

  kmb_distributor u_distributor (
    .clk_core        (clk_core),
    .core_reset_n    (logic_reset_n),
    .scan_en         (scan_en),
    .flush           (flush),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_config     (beat_config),
    .beat_take       (beat_take),
    .config_valid    (config_valid),
    .config_header   (config_header),
    .feed_valid      (feed_valid),
    .feed_header     (feed_header),
    .feed_last       (feed_last),
    .feed_abort      (feed_abort),
    .feed_data       (feed_data),
    .feed_credit     (feed_credit),
    .tile_done       (tile_done),
    .tile_error      (tile_error),
    .tile_done_near  (tile_done_near),
    .tile_error_near (tile_error_near),
    .error_no_config (no_config),
    .error_cut       (cut)
  );

  kmb_events u_events (
    .clk_core         (clk_core),
    .core_reset_n     (logic_reset_n),
    .slice_reset_n    (slice_reset_n),
    .config_malformed (config_malformed),
    .config_truncated (config_truncated),
    .no_config        (no_config),
    .cut              (cut),
    .tile_done_near   (tile_done_near),
    .tile_error_near  (tile_error_near),
    .evt_tile_done    (evt_tile_done),
    .evt_error        (evt_error)
  );

  // ----------------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------------

  kmb_slice u_slice_0 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[0]),
    .feed_valid   (feed_valid[0]),
    .feed_header  (feed_header[0]),
    .feed_last    (feed_last[0]),
    .feed_abort   (feed_abort[0]),
    .feed_data    (feed_data[255:0]),
    .feed_credit  (feed_credit[0]),
    .tile_done    (tile_done[0]),
    .tile_error   (tile_error[3:0]),
    .pair_valid   (pair0_valid),
    .pair_kernel  (pair0_kernel),
    .pair_in_row  (pair0_in_row),
    .pair_out_row (pair0_out_row),
    .pair_credit  (pair0_credit),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  kmb_slice u_slice_1 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[1]),
    .feed_valid   (feed_valid[1]),
    .feed_header  (feed_header[1]),
    .feed_last    (feed_last[1]),
    .feed_abort   (feed_abort[1]),
    .feed_data    (feed_data[511:256]),
    .feed_credit  (feed_credit[1]),
    .tile_done    (tile_done[1]),
    .tile_error   (tile_error[7:4]),
    .pair_valid   (pair1_valid),
    .pair_kernel  (pair1_kernel),
    .pair_in_row  (pair1_in_row),
    .pair_out_row (pair1_out_row),
    .pair_credit  (pair1_credit),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  kmb_slice u_slice_2 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[2]),
    .feed_valid   (feed_valid[2]),
    .feed_header  (feed_header[2]),
    .feed_last    (feed_last[2]),
    .feed_abort   (feed_abort[2]),
    .feed_data    (feed_data[767:512]),
    .feed_credit  (feed_credit[2]),
    .tile_done    (tile_done[2]),
    .tile_error   (tile_error[11:8]),
    .pair_valid   (pair2_valid),
    .pair_kernel  (pair2_kernel),
    .pair_in_row  (pair2_in_row),
    .pair_out_row (pair2_out_row),
    .pair_credit  (pair2_credit),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  kmb_slice u_slice_3 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[3]),
    .feed_valid   (feed_valid[3]),
    .feed_header  (feed_header[3]),
    .feed_last    (feed_last[3]),
    .feed_abort   (feed_abort[3]),
    .feed_data    (feed_data[1023:768]),
    .feed_credit  (feed_credit[3]),
    .tile_done    (tile_done[3]),
    .tile_error   (tile_error[15:12]),
    .pair_valid   (pair3_valid),
    .pair_kernel  (pair3_kernel),
    .pair_in_row  (pair3_in_row),
    .pair_out_row (pair3_out_row),
    .pair_credit  (pair3_credit),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  kmb_slice u_slice_4 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[4]),
    .feed_valid   (feed_valid[4]),
    .feed_header  (feed_header[4]),
    .feed_last    (feed_last[4]),
    .feed_abort   (feed_abort[4]),
    .feed_data    (feed_data[1279:1024]),
    .feed_credit  (feed_credit[4]),
    .tile_done    (tile_done[4]),
    .tile_error   (tile_error[19:16]),
    .pair_valid   (pair4_valid),
    .pair_kernel  (pair4_kernel),
    .pair_in_row  (pair4_in_row),
    .pair_out_row (pair4_out_row),
    .pair_credit  (pair4_credit),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[39:32]),
    .scan_out     (scan_out[39:32])
  );

  kmb_slice u_slice_5 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[5]),
    .feed_valid   (feed_valid[5]),
    .feed_header  (feed_header[5]),
    .feed_last    (feed_last[5]),
    .feed_abort   (feed_abort[5]),
    .feed_data    (feed_data[1535:1280]),
    .feed_credit  (feed_credit[5]),
    .tile_done    (tile_done[5]),
    .tile_error   (tile_error[23:20]),
    .pair_valid   (pair5_valid),
    .pair_kernel  (pair5_kernel),
    .pair_in_row  (pair5_in_row),
    .pair_out_row (pair5_out_row),
    .pair_credit  (pair5_credit),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[47:40]),
    .scan_out     (scan_out[47:40])
  );

  kmb_slice u_slice_6 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[6]),
    .feed_valid   (feed_valid[6]),
    .feed_header  (feed_header[6]),
    .feed_last    (feed_last[6]),
    .feed_abort   (feed_abort[6]),
    .feed_data    (feed_data[1791:1536]),
    .feed_credit  (feed_credit[6]),
    .tile_done    (tile_done[6]),
    .tile_error   (tile_error[27:24]),
    .pair_valid   (pair6_valid),
    .pair_kernel  (pair6_kernel),
    .pair_in_row  (pair6_in_row),
    .pair_out_row (pair6_out_row),
    .pair_credit  (pair6_credit),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[55:48]),
    .scan_out     (scan_out[55:48])
  );

  kmb_slice u_slice_7 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_reset_n[7]),
    .feed_valid   (feed_valid[7]),
    .feed_header  (feed_header[7]),
    .feed_last    (feed_last[7]),
    .feed_abort   (feed_abort[7]),
    .feed_data    (feed_data[2047:1792]),
    .feed_credit  (feed_credit[7]),
    .tile_done    (tile_done[7]),
    .tile_error   (tile_error[31:28]),
    .pair_valid   (pair7_valid),
    .pair_kernel  (pair7_kernel),
    .pair_in_row  (pair7_in_row),
    .pair_out_row (pair7_out_row),
    .pair_credit  (pair7_credit),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[63:56]),
    .scan_out     (scan_out[63:56])
  );

  // Chains 64 to 67 are stitched by the layout
  assign scan_out[67:64] = 4'd0;

endmodule
