// ----------------------------------------------------------------------
// kmb_scatter.v  Feed queue, voxel checks and column writes
// ----------------------------------------------------------------------

module kmb_scatter #(
    parameter COLUMN_DEPTH = 4
) (
    input  wire                         clk,
    input  wire                         reset,
    input  wire                         scan_en,

    input  wire                         feed_valid,
    input  wire                         feed_header,
    input  wire                         feed_last,
    input  wire                         feed_abort,
    input  wire [255:0]                 feed_data,
    output reg                          feed_credit,

    output wire                         tile_start,
    output wire                         tile_start_buffer,
    output wire [15:0]                  start_in_base,
    output wire [15:0]                  start_out_base,
    output reg                          fill_buffer,
    output wire                         order_error,
    output wire                         range_error,
    output wire                         tile_complete,
    output wire                         tile_abort,

    output wire [8:0]                   write_valid,
    output wire [71:0]                  write_address,
    output wire [9*16*COLUMN_DEPTH-1:0] write_data
);

    localparam WORD         = 16 * COLUMN_DEPTH;
    localparam FEED_CREDITS = 8;

    integer i;
    integer j;
    genvar  e;
    genvar  k;

    function [3:0] third;
        input [5:0] value;
        integer q;
        begin
            third = 4'd0;
            for (q = 1; q < 16; q = q + 1) begin
                if ({26'd0, value} >= 3 * q) begin
                    third = q[3:0];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------

    reg         port_valid;
    reg         port_header;
    reg         port_last;
    reg         port_abort;
    reg [255:0] port_data;
    wire        clk_port;

    always @(posedge clk) begin
        port_valid  <= !reset && feed_valid;
        port_header <= feed_header;
        port_last   <= feed_last;
        port_abort  <= !reset && feed_abort;
    end

    kmb_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (feed_valid),
        .scan_en   (scan_en),
        .clk_gated (clk_port)
    );

    always @(posedge clk_port) begin
        port_data <= feed_data;
    end

    // ------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------

    reg  [FEED_CREDITS-1:0]     queue_write;
    reg  [FEED_CREDITS-1:0]     queue_read;
    reg  [3:0]                  queue_count;
    reg  [FEED_CREDITS-1:0]     queue_abort;
    reg                         abort_pending;
    wire [256*FEED_CREDITS-1:0] entry_data;
    wire [FEED_CREDITS-1:0]     entry_header;
    wire [FEED_CREDITS-1:0]     entry_last;

    reg  [255:0] head_data;
    reg          head_header;
    reg          head_last;
    wire         head_abort = |(queue_read & queue_abort);
    wire         queue_empty = (queue_count == 4'd0);
    wire         pop;
    wire         take_abort;

    generate
        for (e = 0; e < FEED_CREDITS; e = e + 1) begin : g_entry
            wire        clk_entry;
            reg [255:0] data;
            reg         header;
            reg         last;

            kmb_clock_gate u_gate (
                .clk       (clk),
                .enable    (port_valid && queue_write[e]),
                .scan_en   (scan_en),
                .clk_gated (clk_entry)
            );

            always @(posedge clk_entry) begin
                data   <= port_data;
                header <= port_header;
                last   <= port_last;
            end

            assign entry_data[256*e+:256] = data;
            assign entry_header[e]        = header;
            assign entry_last[e]          = last;
        end
    endgenerate

    always @* begin
        head_data   = 256'd0;
        head_header = 1'b0;
        head_last   = 1'b0;
        for (i = 0; i < FEED_CREDITS; i = i + 1) begin
            head_data   = head_data   | ({256{queue_read[i]}} & entry_data[256*i+:256]);
            head_header = head_header | (queue_read[i] & entry_header[i]);
            head_last   = head_last   | (queue_read[i] & entry_last[i]);
        end
    end

    // An abort costs no credit, so it rides on the newest entry still queued
    // and is raised after that entry leaves.
    wire queue_drains = queue_empty || ((queue_count == 4'd1) && pop);
    wire [FEED_CREDITS-1:0] newest = {queue_write[0], queue_write[FEED_CREDITS-1:1]};

    always @(posedge clk) begin
        if (reset) begin
            queue_write   <= {{(FEED_CREDITS-1){1'b0}}, 1'b1};
            queue_read    <= {{(FEED_CREDITS-1){1'b0}}, 1'b1};
            queue_count   <= 4'd0;
            queue_abort   <= {FEED_CREDITS{1'b0}};
            abort_pending <= 1'b0;
            feed_credit   <= 1'b0;
        end else begin
            if (port_valid) begin
                queue_write <= {queue_write[FEED_CREDITS-2:0], queue_write[FEED_CREDITS-1]};
            end
            if (pop) begin
                queue_read <= {queue_read[FEED_CREDITS-2:0], queue_read[FEED_CREDITS-1]};
            end
            queue_count <= queue_count + {3'd0, port_valid} - {3'd0, pop};

            if (port_abort && !queue_drains) begin
                queue_abort <= (queue_abort | newest) & ~({FEED_CREDITS{port_valid}} & queue_write);
            end else begin
                queue_abort <= queue_abort & ~({FEED_CREDITS{port_valid}} & queue_write);
            end

            abort_pending <= (abort_pending && !take_abort)
                          || (port_abort && queue_drains)
                          || (pop && head_abort);
            feed_credit   <= pop;
        end
    end

    // ------------------------------------------------------------------
    // Header
    // ------------------------------------------------------------------

    reg  [12:0] origin_x;
    reg  [12:0] origin_y;
    reg  [11:0] extent_x;
    reg  [11:0] extent_y;
    reg  [3:0]  extent_z;
    reg         next_fill;
    wire        drained;
    wire        a_free;

    // A header waits until the previous tile has left every stage, so the
    // stages never hold two tiles and an abort only meets its own tile.
    wire take_header = !abort_pending && !queue_empty && head_header && drained;
    wire take_data   = !abort_pending && !queue_empty && !head_header && a_free;

    assign take_abort        = abort_pending && a_free;
    assign pop               = take_header || take_data;
    assign tile_start        = take_header;
    assign tile_start_buffer = next_fill;
    assign start_in_base     = head_data[95:80];
    assign start_out_base    = head_data[111:96];

    always @(posedge clk) begin
        if (reset) begin
            next_fill   <= 1'b0;
            fill_buffer <= 1'b0;
        end else if (take_header) begin
            next_fill   <= !next_fill;
            fill_buffer <= next_fill;
        end
    end

    always @(posedge clk) begin
        if (take_header) begin
            origin_x <= head_data[12:0];
            origin_y <= head_data[28:16];
            extent_x <= head_data[43:32];
            extent_y <= head_data[59:48];
            extent_z <= head_data[67:64];
        end
    end

    // ------------------------------------------------------------------
    // Range check (stage A)
    // ------------------------------------------------------------------

    reg [3:0]  lane_candidate;
    reg [3:0]  lane_outside;
    reg [59:0] lane_key;
    reg [59:0] lane_row;

    reg [11:0] voxel_x;
    reg [11:0] voxel_y;
    reg [3:0]  voxel_z;
    reg [13:0] local_x;
    reg [13:0] local_y;
    reg        in_range;
    reg [3:0]  quotient_x;
    reg [3:0]  quotient_y;
    reg [5:0]  remainder_x;
    reg [5:0]  remainder_y;

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            voxel_x = head_data[64*i+:12];
            voxel_y = head_data[64*i+12+:12];
            voxel_z = head_data[64*i+24+:4];
            local_x = {2'b00, voxel_x} - {origin_x[12], origin_x};
            local_y = {2'b00, voxel_y} - {origin_y[12], origin_y};
            in_range  = (local_x[13:6] == 8'd0) && (local_x[5:0] < 6'd48)
                   && (local_y[13:6] == 8'd0) && (local_y[5:0] < 6'd48)
                   && (voxel_x < extent_x) && (voxel_y < extent_y)
                   && (voxel_z < extent_z) && (voxel_z < COLUMN_DEPTH);

            quotient_x  = third(local_x[5:0]);
            quotient_y  = third(local_y[5:0]);
            remainder_x = local_x[5:0] - {quotient_x, 1'b0} - {2'b00, quotient_x};
            remainder_y = local_y[5:0] - {quotient_y, 1'b0} - {2'b00, quotient_y};

            lane_candidate[i]  = head_data[64*i+63] && in_range;
            lane_outside[i]    = head_data[64*i+63] && !in_range;
            lane_key[15*i+:15] = {quotient_x, remainder_x[1:0], quotient_y, remainder_y[1:0], voxel_z[2:0]};
            lane_row[15*i+:15] = head_data[64*i+28+:15];
        end
    end

    reg        a_valid;
    reg        a_last;
    reg        a_abort;
    reg [3:0]  a_candidate;
    reg        a_outside;
    reg [59:0] a_key;
    reg [59:0] a_row;
    wire       a_take;
    wire       clk_a;

    assign a_free = !a_valid || a_take;

    always @(posedge clk) begin
        if (reset) begin
            a_valid <= 1'b0;
        end else if (a_free) begin
            a_valid <= take_data || take_abort;
        end
    end

    kmb_clock_gate u_a_gate (
        .clk       (clk),
        .enable    (take_data || take_abort),
        .scan_en   (scan_en),
        .clk_gated (clk_a)
    );

    always @(posedge clk_a) begin
        a_last      <= !take_abort && head_last;
        a_abort     <= take_abort;
        a_candidate <= take_abort ? 4'd0 : lane_candidate;
        a_outside   <= !take_abort && (|lane_outside);
        a_key       <= lane_key;
        a_row       <= lane_row;
    end

    assign range_error = a_take && a_outside;

    // ------------------------------------------------------------------
    // Order check (stage B)
    // ------------------------------------------------------------------

    reg  [14:0] last_key;
    reg         have_last;
    reg  [3:0]  kept;
    reg  [14:0] kept_key;
    reg         after;

    wire        b_free;

    assign a_take = a_valid && b_free;

    always @* begin
        kept     = 4'd0;
        kept_key = last_key;
        for (i = 0; i < 4; i = i + 1) begin
            after = !have_last || (a_key[15*i+:15] > last_key);
            for (j = 0; j < i; j = j + 1) begin
                if (kept[j] && !(a_key[15*i+:15] > a_key[15*j+:15])) begin
                    after = 1'b0;
                end
            end
            kept[i] = a_candidate[i] && after;
            if (kept[i]) begin
                kept_key = a_key[15*i+:15];
            end
        end
    end

    assign order_error = a_take && |(a_candidate & ~kept);

    always @(posedge clk) begin
        if (reset || take_header) begin
            have_last <= 1'b0;
        end else if (a_take && (|kept)) begin
            have_last <= 1'b1;
        end
        if (a_take) begin
            last_key <= kept_key;
        end
    end

    reg        b_valid;
    reg        b_last;
    reg        b_abort;
    reg [3:0]  b_kept;
    reg [59:0] b_key;
    reg [59:0] b_row;
    wire       c_take;
    wire       clk_b;

    assign b_free = !b_valid || c_take;

    always @(posedge clk) begin
        if (reset) begin
            b_valid <= 1'b0;
        end else if (b_free) begin
            b_valid <= a_take;
        end
    end

    kmb_clock_gate u_b_gate (
        .clk       (clk),
        .enable    (a_take),
        .scan_en   (scan_en),
        .clk_gated (clk_b)
    );

    always @(posedge clk_b) begin
        b_last  <= a_last;
        b_abort <= a_abort;
        b_kept  <= kept;
        b_key   <= a_key;
        b_row   <= a_row;
    end

    // ------------------------------------------------------------------
    // Column merge (stage C)
    // ------------------------------------------------------------------

    reg             open_valid;
    reg  [11:0]     open_column;
    reg  [WORD-1:0] open_word;
    reg             flush_pending;
    reg             tail_pending;

    reg  [3:0]        emit;
    reg  [47:0]       emit_column;
    reg  [4*WORD-1:0] emit_word;
    reg  [WORD-1:0]   merged;
    reg  [11:0]       merged_column;
    reg  [WORD-1:0]   slot;
    reg  [15:0]       same_lane;
    reg  [3:0]        same_open;
    reg               same;
    reg               found;
    reg  [11:0]       previous;

    wire            list_drains;
    wire            list_busy;

    assign c_take = b_valid && !flush_pending && list_drains;

    wire flush_take = flush_pending && list_drains;

    // A lane that opens a new column emits the column open before it.
    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            same_open[i] = open_valid && (b_key[15*i+3+:12] == open_column);
            for (j = 0; j < 4; j = j + 1) begin
                same_lane[4*i+j] = (b_key[15*i+3+:12] == b_key[15*j+3+:12]);
            end
        end

        merged        = open_word;
        merged_column = open_column;
        for (i = 0; i < 4; i = i + 1) begin
            found    = 1'b0;
            same     = same_open[i];
            previous = open_column;
            for (j = i - 1; j >= 0; j = j - 1) begin
                if (!found && b_kept[j]) begin
                    found    = 1'b1;
                    same     = same_lane[4*i+j];
                    previous = b_key[15*j+3+:12];
                end
            end

            slot = {{(WORD-16){1'b0}}, 1'b1, b_row[15*i+:15]} << (16 * b_key[15*i+:3]);

            emit[i]                 = b_kept[i] && !same && (found || open_valid);
            emit_column[12*i+:12]   = previous;
            emit_word[WORD*i+:WORD] = merged;
            if (b_kept[i]) begin
                merged        = same ? (merged | slot) : slot;
                merged_column = b_key[15*i+3+:12];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            open_valid    <= 1'b0;
            flush_pending <= 1'b0;
            tail_pending  <= 1'b0;
        end else begin
            if (c_take && b_abort) begin
                open_valid <= 1'b0;
            end else if (c_take && (|b_kept)) begin
                open_valid <= 1'b1;
            end else if (flush_take) begin
                open_valid <= 1'b0;
            end

            if (c_take && b_last) begin
                flush_pending <= 1'b1;
            end else if (flush_take) begin
                flush_pending <= 1'b0;
            end

            if (flush_take) begin
                tail_pending <= 1'b1;
            end else if (tile_complete) begin
                tail_pending <= 1'b0;
            end
        end

        if (c_take && (|b_kept)) begin
            open_column <= merged_column;
            open_word   <= merged;
        end
    end

    assign tile_abort    = c_take && b_abort;
    assign tile_complete = tail_pending && !list_busy;
    assign drained       = !a_valid && !b_valid && !flush_pending && !tail_pending && !list_busy;

    // ------------------------------------------------------------------
    // Write list
    // ------------------------------------------------------------------

    reg  [3:0]        list_valid;
    reg  [35:0]       list_bank;
    reg  [31:0]       list_address;
    reg  [4*WORD-1:0] list_word;
    reg  [3:0]        issued;
    reg  [3:0]        load_valid;
    reg  [47:0]       load_column;
    reg  [4*WORD-1:0] load_word;
    reg  [35:0]       load_bank;
    reg  [31:0]       load_address;
    reg  [3:0]        load_x;
    reg  [3:0]        load_y;
    reg  [1:0]        load_rx;
    reg  [1:0]        load_ry;

    wire list_load = (c_take && !b_abort) || flush_take;
    wire clk_list;

    always @* begin
        if (flush_take) begin
            load_valid  = {3'b000, open_valid};
            load_column = {36'd0, open_column};
            load_word   = {{(3*WORD){1'b0}}, open_word};
        end else begin
            load_valid  = emit;
            load_column = emit_column;
            load_word   = emit_word;
        end
        for (i = 0; i < 4; i = i + 1) begin
            {load_x, load_rx, load_y, load_ry} = load_column[12*i+:12];
            load_bank[9*i+:9]    = 9'd1 << (3 * load_rx + load_ry);
            load_address[8*i+:8] = {load_x, load_y};
        end
    end

    // Each bank takes its oldest pending column per cycle. The next beat
    // waits until the whole list has issued.
    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            issued[i] = list_valid[i];
            for (j = 0; j < i; j = j + 1) begin
                if (list_valid[j] && (|(list_bank[9*i+:9] & list_bank[9*j+:9]))) begin
                    issued[i] = 1'b0;
                end
            end
        end
    end

    assign list_drains = &(~list_valid | issued);
    assign list_busy   = |list_valid;

    always @(posedge clk) begin
        if (reset) begin
            list_valid <= 4'd0;
        end else if (list_load) begin
            list_valid <= load_valid;
        end else begin
            list_valid <= list_valid & ~issued;
        end
    end

    kmb_clock_gate u_list_gate (
        .clk       (clk),
        .enable    (list_load),
        .scan_en   (scan_en),
        .clk_gated (clk_list)
    );

    always @(posedge clk_list) begin
        list_bank    <= load_bank;
        list_address <= load_address;
        list_word    <= load_word;
    end

    generate
        for (k = 0; k < 9; k = k + 1) begin : g_bank_write
            reg            bank_valid;
            reg [7:0]      bank_address;
            reg [WORD-1:0] bank_word;

            always @* begin
                bank_valid   = 1'b0;
                bank_address = 8'd0;
                bank_word    = {WORD{1'b0}};
                for (i = 0; i < 4; i = i + 1) begin
                    if (issued[i] && list_bank[9*i+k]) begin
                        bank_valid   = 1'b1;
                        bank_address = bank_address | list_address[8*i+:8];
                        bank_word    = bank_word | list_word[WORD*i+:WORD];
                    end
                end
            end

            assign write_valid[k]           = bank_valid;
            assign write_address[8*k+:8]    = bank_address;
            assign write_data[WORD*k+:WORD] = bank_word;
        end
    endgenerate

endmodule
