// ----------------------------------------------------------------------
// kmb_slice.v  Slice with scatter, tile buffers, query and compactor
// ----------------------------------------------------------------------

module kmb_slice #(
    parameter COLUMN_DEPTH = 4
) (
    input  wire         clk_core,
    input  wire         rst_core_n,

    input  wire         feed_valid,
    input  wire         feed_header,
    input  wire         feed_last,
    input  wire         feed_abort,
    input  wire [255:0] feed_data,
    output wire         feed_credit,

    output wire         tile_done,
    output wire [3:0]   tile_error,

    output wire [7:0]   pair_valid,
    output wire [39:0]  pair_kernel,
    output wire [127:0] pair_in_row,
    output wire [127:0] pair_out_row,
    input  wire         pair_credit,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam WORD = 16 * COLUMN_DEPTH;

    // Chains are stitched after placement.
    assign scan_out = 8'd0;

    // The top registers the core reset next to the slice, so it is used here
    // as it arrives. A second register would hold the slice in reset one
    // cycle longer than the distributor and lose a beat sent right after.
    wire reset = !rst_core_n;

    // ------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------

    wire              tile_start;
    wire              tile_start_buffer;
    wire [15:0]       start_in_base;
    wire [15:0]       start_out_base;
    wire              fill_buffer;
    wire              order_error;
    wire              range_error;
    wire              tile_complete;
    wire              tile_abort;
    wire [8:0]        write_valid;
    wire [71:0]       write_address;
    wire [9*WORD-1:0] write_data;

    wire              query_idle;
    wire              query_start;
    wire              query_buffer;
    wire              front_done;
    wire              front_empty;
    wire [46*46-1:0]  query_occupancy;
    wire              read_issue;
    wire [71:0]       read_address;
    wire [8:0]        read_mask;
    wire [18*WORD-1:0] read_data;

    wire              stall;
    wire              site_take;
    wire              site_valid;
    wire [26:0]       site_active;
    wire [27*15-1:0]  site_rows;
    wire [17:0]       site_counts;
    wire              site_last;
    wire              site_buffer;

    wire [31:0]       in_base;
    wire [31:0]       out_base;
    wire              tile_sent;
    wire              tile_sent_buffer;
    wire              credit_error;
    wire [2:0]        tile_flags;

    kmb_scatter #(
        .COLUMN_DEPTH (COLUMN_DEPTH)
    ) u_scatter (
        .clk               (clk_core),
        .reset             (reset),
        .scan_en           (scan_en),
        .feed_valid        (feed_valid),
        .feed_header       (feed_header),
        .feed_last         (feed_last),
        .feed_abort        (feed_abort),
        .feed_data         (feed_data),
        .feed_credit       (feed_credit),
        .tile_start        (tile_start),
        .tile_start_buffer (tile_start_buffer),
        .start_in_base     (start_in_base),
        .start_out_base    (start_out_base),
        .fill_buffer       (fill_buffer),
        .order_error       (order_error),
        .range_error       (range_error),
        .tile_complete     (tile_complete),
        .tile_abort        (tile_abort),
        .write_valid       (write_valid),
        .write_address     (write_address),
        .write_data        (write_data)
    );

    kmb_tile_buffer #(
        .COLUMN_DEPTH (COLUMN_DEPTH)
    ) u_tile_buffer (
        .clk               (clk_core),
        .reset             (reset),
        .scan_en           (scan_en),
        .tile_start        (tile_start),
        .tile_start_buffer (tile_start_buffer),
        .start_in_base     (start_in_base),
        .start_out_base    (start_out_base),
        .fill_buffer       (fill_buffer),
        .order_error       (order_error),
        .range_error       (range_error),
        .tile_complete     (tile_complete),
        .tile_abort        (tile_abort),
        .write_valid       (write_valid),
        .write_address     (write_address),
        .write_data        (write_data),
        .query_idle        (query_idle),
        .query_start       (query_start),
        .query_buffer      (query_buffer),
        .front_done        (front_done),
        .front_empty       (front_empty),
        .query_occupancy   (query_occupancy),
        .read_issue        (read_issue),
        .read_address      (read_address),
        .read_mask         (read_mask),
        .read_data         (read_data),
        .tile_sent         (tile_sent),
        .tile_sent_buffer  (tile_sent_buffer),
        .in_base           (in_base),
        .out_base          (out_base),
        .tile_done         (tile_done),
        .tile_error        (tile_flags)
    );

    kmb_query #(
        .COLUMN_DEPTH (COLUMN_DEPTH)
    ) u_query (
        .clk               (clk_core),
        .reset             (reset),
        .scan_en           (scan_en),
        .query_start       (query_start),
        .query_buffer      (query_buffer),
        .query_idle        (query_idle),
        .front_done        (front_done),
        .front_empty       (front_empty),
        .occupancy         (query_occupancy),
        .read_issue        (read_issue),
        .read_address      (read_address),
        .read_mask         (read_mask),
        .read_data         (read_data),
        .stall             (stall),
        .site_take         (site_take),
        .site_valid        (site_valid),
        .site_active       (site_active),
        .site_rows         (site_rows),
        .site_counts       (site_counts),
        .site_last         (site_last),
        .site_buffer       (site_buffer)
    );

    kmb_compactor u_compactor (
        .clk               (clk_core),
        .reset             (reset),
        .scan_en           (scan_en),
        .site_valid        (site_valid),
        .site_active       (site_active),
        .site_rows         (site_rows),
        .site_counts       (site_counts),
        .site_last         (site_last),
        .site_buffer       (site_buffer),
        .site_take         (site_take),
        .stall             (stall),
        .in_base           (in_base),
        .out_base          (out_base),
        .pair_credit       (pair_credit),
        .pair_valid        (pair_valid),
        .pair_kernel       (pair_kernel),
        .pair_in_row       (pair_in_row),
        .pair_out_row      (pair_out_row),
        .tile_sent         (tile_sent),
        .tile_sent_buffer  (tile_sent_buffer),
        .credit_error      (credit_error)
    );

    assign tile_error = {credit_error, tile_flags};

endmodule
