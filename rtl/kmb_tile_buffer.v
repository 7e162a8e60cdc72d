// ----------------------------------------------------------------------
// kmb_tile_buffer.v  Bank macros, occupancy bits and tile order
// ----------------------------------------------------------------------

module kmb_tile_buffer #(
    parameter COLUMN_DEPTH = 4
) (
    input  wire                         clk,
    input  wire                         reset,
    input  wire                         scan_en,

    input  wire                         tile_start,
    input  wire                         tile_start_buffer,
    input  wire [15:0]                  start_in_base,
    input  wire [15:0]                  start_out_base,
    input  wire                         fill_buffer,
    input  wire                         order_error,
    input  wire                         range_error,
    input  wire                         tile_complete,
    input  wire                         tile_abort,

    input  wire [8:0]                   write_valid,
    input  wire [71:0]                  write_address,
    input  wire [9*16*COLUMN_DEPTH-1:0] write_data,

    input  wire                         query_idle,
    output wire                         query_start,
    output reg                          query_buffer,
    input  wire                         front_done,
    input  wire                         front_empty,
    output wire [46*46-1:0]             query_occupancy,
    input  wire                         read_issue,
    input  wire [71:0]                  read_address,
    output wire [8:0]                   read_mask,
    output wire [18*16*COLUMN_DEPTH-1:0] read_data,

    input  wire                         tile_sent,
    input  wire                         tile_sent_buffer,
    output wire [31:0]                  in_base,
    output wire [31:0]                  out_base,

    output reg                          tile_done,
    output reg  [2:0]                   tile_error
);

    localparam WORD = 16 * COLUMN_DEPTH;

    genvar b;
    genvar k;
    genvar x;
    genvar y;
    genvar g;

    // ------------------------------------------------------------------
    // Macro inputs (S1 register)
    // ------------------------------------------------------------------

    wire [17:0]       macro_enable;
    wire [17:0]       macro_write;
    wire [143:0]      macro_address;
    wire [9*WORD-1:0] macro_data;

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_port_buffer
            for (k = 0; k < 9; k = k + 1) begin : g_port_bank
                wire      write_here = write_valid[k] && (fill_buffer == b);
                wire      read_here  = read_issue && (query_buffer == b);
                reg       enable;
                reg       write;
                reg [7:0] address;

                always @(posedge clk) begin
                    enable  <= !reset && (write_here || read_here);
                    write   <= write_here;
                    address <= write_here ? write_address[8*k+:8] : read_address[8*k+:8];
                end

                assign macro_enable[9*b+k]         = enable;
                assign macro_write[9*b+k]          = write;
                assign macro_address[8*(9*b+k)+:8] = address;
            end
        end

        // Both buffers of a bank share one write data register.
        for (k = 0; k < 9; k = k + 1) begin : g_write_data
            wire           clk_data;
            reg [WORD-1:0] data;

            kmb_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_valid[k]),
                .scan_en   (scan_en),
                .clk_gated (clk_data)
            );

            always @(posedge clk_data) begin
                data <= write_data[WORD*k+:WORD];
            end

            assign macro_data[WORD*k+:WORD] = data;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_buffer
            for (k = 0; k < 9; k = k + 1) begin : g_bank
                kmb_bank_ram #(
                    .COLUMN_DEPTH (COLUMN_DEPTH)
                ) u_bank (
                    .clk          (clk),
                    .scan_en      (scan_en),
                    .chip_enable  (macro_enable[9*b+k]),
                    .write_enable (macro_write[9*b+k]),
                    .address      (macro_address[8*(9*b+k)+:8]),
                    .write_data   (macro_data[WORD*k+:WORD]),
                    .read_data    (read_data[WORD*(9*b+k)+:WORD])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------

    reg  [1:0]    clear;
    wire [2303:0] occupancy_0;
    wire [2303:0] occupancy_1;
    wire [2303:0] view;

    // Bits are set from the macro inputs, in the cycle the macro writes. The
    // clear lands one cycle after the header or abort and wins over a set,
    // so the last writes of an aborted tile leave no bit behind.
    always @(posedge clk) begin
        clear[0] <= reset || (tile_start && !tile_start_buffer) || (tile_abort && !fill_buffer);
        clear[1] <= reset || (tile_start && tile_start_buffer) || (tile_abort && fill_buffer);
    end

    // Each group of 16 addresses has its own clock gate, so a bit only needs
    // the low address decode.
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_occupancy_buffer
            for (k = 0; k < 9; k = k + 1) begin : g_occupancy_bank
                wire         set_here = macro_enable[9*b+k] && macro_write[9*b+k];
                wire [7:0]   address  = macro_address[8*(9*b+k)+:8];
                wire [15:0]  low      = 16'd1 << address[3:0];
                wire [255:0] bits;

                for (g = 0; g < 16; g = g + 1) begin : g_group
                    wire       clk_group;
                    reg [15:0] group;

                    kmb_clock_gate u_gate (
                        .clk       (clk),
                        .enable    (clear[b] || (set_here && (address[7:4] == g))),
                        .scan_en   (scan_en),
                        .clk_gated (clk_group)
                    );

                    always @(posedge clk_group) begin
                        if (clear[b]) begin
                            group <= 16'd0;
                        end else begin
                            group <= group | low;
                        end
                    end

                    assign bits[16*g+:16] = group;
                end

                if (b == 0) begin : g_zero
                    assign occupancy_0[256*k+:256] = bits;
                end else begin : g_one
                    assign occupancy_1[256*k+:256] = bits;
                end
            end
        end
    endgenerate

    assign view = query_buffer ? occupancy_1 : occupancy_0;

    generate
        for (x = 1; x < 47; x = x + 1) begin : g_view_x
            for (y = 1; y < 47; y = y + 1) begin : g_view_y
                assign query_occupancy[46*(x-1)+y-1] = view[256*(3*(x%3)+(y%3)) + 16*(x/3) + (y/3)];
            end
        end

        for (k = 0; k < 9; k = k + 1) begin : g_mask
            wire [7:0] address = query_buffer ? macro_address[8*(9+k)+:8] : macro_address[8*k+:8];
            assign read_mask[k] = view[256*k + address];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Row bases
    // ------------------------------------------------------------------

    reg [15:0] in_base_0;
    reg [15:0] in_base_1;
    reg [15:0] out_base_0;
    reg [15:0] out_base_1;

    always @(posedge clk) begin
        if (tile_start && !tile_start_buffer) begin
            in_base_0  <= start_in_base;
            out_base_0 <= start_out_base;
        end
        if (tile_start && tile_start_buffer) begin
            in_base_1  <= start_in_base;
            out_base_1 <= start_out_base;
        end
    end

    assign in_base  = {in_base_1, in_base_0};
    assign out_base = {out_base_1, out_base_0};

    // ------------------------------------------------------------------
    // Tile order
    // ------------------------------------------------------------------

    reg [1:0] ready;
    reg [1:0] aborted;
    reg [1:0] finished;
    reg [2:0] error_0;
    reg [2:0] error_1;
    reg       query_pointer;
    reg       done_pointer;

    wire skip = aborted[query_pointer];

    assign query_start = query_idle && ready[query_pointer];

    always @(posedge clk) begin
        if (reset) begin
            ready         <= 2'b00;
            aborted       <= 2'b00;
            finished      <= 2'b00;
            error_0       <= 3'd0;
            error_1       <= 3'd0;
            query_pointer <= 1'b0;
            query_buffer  <= 1'b0;
            done_pointer  <= 1'b0;
            tile_done     <= 1'b0;
            tile_error    <= 3'd0;
        end else begin
            if (tile_start && !tile_start_buffer) begin
                error_0 <= 3'd0;
            end else if (fill_buffer == 1'b0) begin
                error_0 <= error_0 | {tile_abort, range_error, order_error};
            end
            if (tile_start && tile_start_buffer) begin
                error_1 <= 3'd0;
            end else if (fill_buffer == 1'b1) begin
                error_1 <= error_1 | {tile_abort, range_error, order_error};
            end

            if (tile_complete) begin
                ready[fill_buffer] <= 1'b1;
            end
            if (query_start) begin
                ready[query_pointer] <= 1'b0;
                query_buffer         <= query_pointer;
            end

            if (tile_abort) begin
                aborted[fill_buffer] <= 1'b1;
            end
            if (skip) begin
                aborted[query_pointer] <= 1'b0;
            end
            if (front_done || skip) begin
                query_pointer <= !query_pointer;
            end

            // Tiles report in feed order, so an aborted or empty tile waits
            // here for the older tile of the other buffer.
            if (tile_abort) begin
                finished[fill_buffer] <= 1'b1;
            end
            if (front_done && front_empty) begin
                finished[query_buffer] <= 1'b1;
            end
            if (tile_sent) begin
                finished[tile_sent_buffer] <= 1'b1;
            end
            if (finished[done_pointer]) begin
                finished[done_pointer] <= 1'b0;
                done_pointer           <= !done_pointer;
                tile_done              <= 1'b1;
                tile_error             <= done_pointer ? error_1 : error_0;
            end else begin
                tile_done  <= 1'b0;
                tile_error <= 3'd0;
            end
        end
    end

endmodule
