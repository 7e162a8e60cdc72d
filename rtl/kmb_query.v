// ----------------------------------------------------------------------
// kmb_query.v  Occupied-column search, window read and select
// ----------------------------------------------------------------------

module kmb_query #(
    parameter COLUMN_DEPTH = 4
) (
    input  wire                          clk,
    input  wire                          reset,
    input  wire                          scan_en,

    input  wire                          query_start,
    input  wire                          query_buffer,
    output wire                          query_idle,
    output wire                          front_done,
    output wire                          front_empty,
    input  wire [46*46-1:0]              occupancy,

    output wire                          read_issue,
    output wire [71:0]                   read_address,
    input  wire [8:0]                    read_mask,
    input  wire [18*16*COLUMN_DEPTH-1:0] read_data,

    input  wire                          stall,
    input  wire                          site_take,
    output reg                           site_valid,
    output reg  [26:0]                   site_active,
    output reg  [27*15-1:0]              site_rows,
    output reg  [17:0]                   site_counts,
    output reg                           site_last,
    output reg                           site_buffer
);

    localparam WORD  = 16 * COLUMN_DEPTH;
    localparam IDLE  = 2'd0;
    localparam SETUP = 2'd1;
    localparam START = 2'd2;
    localparam RUN   = 2'd3;

    integer i;
    integer j;
    integer c;
    integer s;
    genvar  g;

    // Window code of a tile position p (1 to 46): for each residue r the
    // quotient (p+d)/3 of the neighbour p+d, d in -1..1, with (p+d) mod 3 = r,
    // and the residue of p itself as one-hot in the top three bits.
    function [14:0] window_code;
        input integer position;
        integer residue;
        integer delta;
        integer quotient;
        begin
            window_code = 15'd0;
            window_code[12 + position % 3] = 1'b1;
            for (residue = 0; residue < 3; residue = residue + 1) begin
                quotient = 0;
                for (delta = -1; delta <= 1; delta = delta + 1) begin
                    if ((position + delta) % 3 == residue) begin
                        quotient = (position + delta) / 3;
                    end
                end
                window_code[4*residue+:4] = quotient[3:0];
            end
        end
    endfunction

    // Lowest set bit through a log-depth prefix OR, to fit the S0 budget
    function [45:0] first_46;
        input [45:0] value;
        reg   [45:0] below;
        integer step;
        integer index;
        begin
            below = value;
            for (step = 1; step < 46; step = step * 2) begin
                for (index = 45; index >= step; index = index - 1) begin
                    below[index] = below[index] | below[index-step];
                end
            end
            first_46 = value & ~{below[44:0], 1'b0};
        end
    endfunction

    function [COLUMN_DEPTH-1:0] first_slot;
        input [COLUMN_DEPTH-1:0] value;
        reg   [COLUMN_DEPTH-1:0] below;
        integer index;
        begin
            below = {COLUMN_DEPTH{1'b0}};
            for (index = 1; index < COLUMN_DEPTH; index = index + 1) begin
                below[index] = below[index-1] | value[index-1];
            end
            first_slot = value & ~below;
        end
    endfunction

    // ------------------------------------------------------------------
    // Search (S0)
    // ------------------------------------------------------------------

    // The search holds the columns left in the current row, the next occupied
    // row fetched ahead of use and a summary of the rows after it, so moving
    // to a new row costs no cycle.
    reg  [1:0]  search_state;
    reg  [45:0] summary;
    reg         next_valid;
    reg  [45:0] next_bits;
    reg  [14:0] next_code;
    reg  [45:0] row_bits;
    reg  [14:0] row_code;
    reg         tile_has_sites;

    reg         column_valid;
    reg  [14:0] column_x;
    reg  [14:0] column_y;
    reg         column_last;

    reg         r1_valid;

    wire [45:0]      row_any;
    wire [46*15-1:0] code_table;

    generate
        for (g = 0; g < 46; g = g + 1) begin : g_row
            localparam [14:0] CODE = window_code(g + 1);
            assign row_any[g]           = |occupancy[46*g+:46];
            assign code_table[15*g+:15] = CODE;
        end
    endgenerate

    wire [45:0] row_first     = first_46(row_bits);
    wire [45:0] next_first    = first_46(next_bits);
    wire [45:0] summary_first = first_46(summary);
    wire        row_has       = |row_bits;
    wire        summary_has   = |summary;
    wire        running       = (search_state == RUN);
    wire        advance       = !column_valid || read_issue;
    wire        take_row      = running && advance && row_has;
    wire        take_next     = running && advance && !row_has && next_valid;
    wire        refill        = running && (!next_valid || take_next) && summary_has;
    wire [45:0] column_first  = row_has ? row_first : next_first;

    reg  [45:0] refill_bits;
    reg  [14:0] refill_code;
    reg  [14:0] first_code;

    always @* begin
        refill_bits = 46'd0;
        refill_code = 15'd0;
        first_code  = 15'd0;
        for (i = 0; i < 46; i = i + 1) begin
            refill_bits = refill_bits | ({46{summary_first[i]}} & occupancy[46*i+:46]);
            refill_code = refill_code | ({15{summary_first[i]}} & code_table[15*i+:15]);
            first_code  = first_code  | ({15{column_first[i]}} & code_table[15*i+:15]);
        end
    end

    // The buffer select changes only at a query start, and SETUP keeps every
    // reader of the occupancy view idle for two cycles after it, so paths
    // from the select may be timed as two-cycle paths.
    assign query_idle  = (search_state == IDLE);
    assign front_done  = running && !row_has && !next_valid && !summary_has && !column_valid && !r1_valid;
    assign front_empty = !tile_has_sites;

    always @(posedge clk) begin
        if (reset) begin
            search_state <= IDLE;
            next_valid   <= 1'b0;
            row_bits     <= 46'd0;
            summary      <= 46'd0;
        end else begin
            case (search_state)
                IDLE: begin
                    if (query_start) begin
                        search_state <= SETUP;
                    end
                end
                SETUP: begin
                    search_state <= START;
                end
                START: begin
                    search_state <= RUN;
                end
                default: begin
                    if (front_done) begin
                        search_state <= IDLE;
                    end
                end
            endcase

            if (search_state == START) begin
                summary    <= row_any;
                next_valid <= 1'b0;
                row_bits   <= 46'd0;
            end else begin
                if (take_row) begin
                    row_bits <= row_bits & ~row_first;
                end else if (take_next) begin
                    row_bits <= next_bits & ~next_first;
                end
                if (refill) begin
                    next_valid <= 1'b1;
                    summary    <= summary & ~summary_first;
                end else if (take_next) begin
                    next_valid <= 1'b0;
                end
            end
        end

        if (search_state == START) begin
            tile_has_sites <= |row_any;
        end
        if (take_next) begin
            row_code <= next_code;
        end
        if (refill) begin
            next_bits <= refill_bits;
            next_code <= refill_code;
        end
    end

    // Column register, one column ahead of the address stage
    always @(posedge clk) begin
        if (reset) begin
            column_valid <= 1'b0;
        end else if (take_row || take_next) begin
            column_valid <= 1'b1;
        end else if (read_issue) begin
            column_valid <= 1'b0;
        end

        if (take_row || take_next) begin
            column_x    <= row_has ? row_code : next_code;
            column_y    <= first_code;
            column_last <= row_has ? (!(|(row_bits & ~row_first)) && !next_valid && !summary_has)
                                   : (!(|(next_bits & ~next_first)) && !summary_has);
        end
    end

    // ------------------------------------------------------------------
    // Address (S1)
    // ------------------------------------------------------------------

    reg  [1:0] allocated;
    wire       entry_free;

    assign read_issue = column_valid && ((allocated != 2'd3) || entry_free);

    generate
        for (g = 0; g < 9; g = g + 1) begin : g_address
            assign read_address[8*g+:8] = {column_x[4*(g/3)+:4], column_y[4*(g%3)+:4]};
        end
    endgenerate

    reg [2:0] r1_rx;
    reg [2:0] r1_ry;
    reg       r1_last;
    reg       r1_buffer;

    always @(posedge clk) begin
        if (reset) begin
            r1_valid <= 1'b0;
        end else begin
            r1_valid <= read_issue;
        end
        r1_rx     <= column_x[14:12];
        r1_ry     <= column_y[14:12];
        r1_last   <= column_last;
        r1_buffer <= query_buffer;
    end

    // ------------------------------------------------------------------
    // Read (Q1)
    // ------------------------------------------------------------------

    reg       r2_valid;
    reg [2:0] r2_rx;
    reg [2:0] r2_ry;
    reg       r2_last;
    reg       r2_buffer;
    reg [8:0] r2_select_0;
    reg [8:0] r2_select_1;

    // The mask is looked up while the macros hold the address, so that a
    // word of an older tile in the same bank reads as empty.
    always @(posedge clk) begin
        if (reset) begin
            r2_valid <= 1'b0;
        end else begin
            r2_valid <= r1_valid;
        end
        r2_rx       <= r1_rx;
        r2_ry       <= r1_ry;
        r2_last     <= r1_last;
        r2_buffer   <= r1_buffer;
        r2_select_0 <= {9{!r1_buffer}} & read_mask;
        r2_select_1 <= {9{r1_buffer}} & read_mask;
    end

    reg [9*WORD-1:0]   bank_word;
    reg [9*WORD-1:0]   y_turned;
    reg [9*WORD-1:0]   window;
    reg [COLUMN_DEPTH-1:0] center_valid;
    reg [COLUMN_DEPTH-1:0] center_first;
    reg                center_single;

    // Rotation: window column (i, j) is tile column (x+i-1, y+j-1), which
    // lies in bank row (x+i-1) mod 3 and bank column (y+j-1) mod 3.
    always @* begin
        for (i = 0; i < 9; i = i + 1) begin
            bank_word[WORD*i+:WORD] = ({WORD{r2_select_0[i]}} & read_data[WORD*i+:WORD])
                                    | ({WORD{r2_select_1[i]}} & read_data[WORD*(9+i)+:WORD]);
        end
        for (i = 0; i < 3; i = i + 1) begin
            for (j = 0; j < 3; j = j + 1) begin
                y_turned[WORD*(3*i+j)+:WORD] = {WORD{1'b0}};
                for (c = 0; c < 3; c = c + 1) begin
                    y_turned[WORD*(3*i+j)+:WORD] = y_turned[WORD*(3*i+j)+:WORD]
                        | ({WORD{r2_ry[(c-j+4)%3]}} & bank_word[WORD*(3*i+c)+:WORD]);
                end
            end
        end
        for (i = 0; i < 3; i = i + 1) begin
            for (j = 0; j < 3; j = j + 1) begin
                window[WORD*(3*i+j)+:WORD] = {WORD{1'b0}};
                for (c = 0; c < 3; c = c + 1) begin
                    window[WORD*(3*i+j)+:WORD] = window[WORD*(3*i+j)+:WORD]
                        | ({WORD{r2_rx[(c-i+4)%3]}} & y_turned[WORD*(3*c+j)+:WORD]);
                end
            end
        end
        for (s = 0; s < COLUMN_DEPTH; s = s + 1) begin
            center_valid[s] = window[WORD*4+16*s+15];
        end
        center_first  = first_slot(center_valid);
        center_single = !(|(center_valid & ~center_first));
    end

    // ------------------------------------------------------------------
    // Window register
    // ------------------------------------------------------------------

    reg  [2:0]                  write_pointer;
    reg  [2:0]                  read_pointer;
    reg  [2:0]                  entry_valid;
    wire [3*9*WORD-1:0]         entry_data;
    wire [3*COLUMN_DEPTH-1:0]   entry_first;
    wire [2:0]                  entry_single;
    wire [2:0]                  entry_last;
    wire [2:0]                  entry_buffer;
    wire                        site_load;

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_entry
            wire                   clk_entry;
            reg [9*WORD-1:0]       data;
            reg [COLUMN_DEPTH-1:0] first;
            reg                    single;
            reg                    last;
            reg                    buffer;

            // Every read is captured the cycle after it, stalled or not.
            kmb_clock_gate u_gate (
                .clk       (clk),
                .enable    (r2_valid && write_pointer[g]),
                .scan_en   (scan_en),
                .clk_gated (clk_entry)
            );

            always @(posedge clk_entry) begin
                data   <= window;
                first  <= center_first;
                single <= center_single;
                last   <= r2_last;
                buffer <= r2_buffer;
            end

            assign entry_data[9*WORD*g+:9*WORD]            = data;
            assign entry_first[COLUMN_DEPTH*g+:COLUMN_DEPTH] = first;
            assign entry_single[g]                         = single;
            assign entry_last[g]                           = last;
            assign entry_buffer[g]                         = buffer;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Select (Q2)
    // ------------------------------------------------------------------

    reg                    fresh;
    reg [COLUMN_DEPTH-1:0] rest_mask;
    reg [COLUMN_DEPTH-1:0] rest_first;
    reg                    rest_single;

    reg [9*WORD-1:0]       head_data;
    reg [COLUMN_DEPTH-1:0] head_entry_first;
    reg                    head_entry_single;
    reg                    head_last;
    reg                    head_buffer;
    reg [COLUMN_DEPTH-1:0] head_center;

    always @* begin
        head_data         = {9*WORD{1'b0}};
        head_entry_first  = {COLUMN_DEPTH{1'b0}};
        head_entry_single = 1'b0;
        head_last         = 1'b0;
        head_buffer       = 1'b0;
        for (i = 0; i < 3; i = i + 1) begin
            head_data         = head_data | ({9*WORD{read_pointer[i]}} & entry_data[9*WORD*i+:9*WORD]);
            head_entry_first  = head_entry_first | ({COLUMN_DEPTH{read_pointer[i]}} & entry_first[COLUMN_DEPTH*i+:COLUMN_DEPTH]);
            head_entry_single = head_entry_single | (read_pointer[i] & entry_single[i]);
            head_last         = head_last | (read_pointer[i] & entry_last[i]);
            head_buffer       = head_buffer | (read_pointer[i] & entry_buffer[i]);
        end
        for (s = 0; s < COLUMN_DEPTH; s = s + 1) begin
            head_center[s] = head_data[WORD*4+16*s+15];
        end
    end

    wire                    head_valid  = |(entry_valid & read_pointer);
    wire [COLUMN_DEPTH-1:0] site_slot   = fresh ? head_entry_first : rest_first;
    wire                    site_single = fresh ? head_entry_single : rest_single;
    wire [COLUMN_DEPTH-1:0] remaining   = (fresh ? head_center : rest_mask) & ~site_slot;
    wire [COLUMN_DEPTH-1:0] remaining_first = first_slot(remaining);

    assign site_load  = head_valid && !stall && (!site_valid || site_take);
    assign entry_free = site_load && site_single;

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'b001;
            read_pointer  <= 3'b001;
            entry_valid   <= 3'b000;
            allocated     <= 2'd0;
            fresh         <= 1'b1;
            site_valid    <= 1'b0;
        end else begin
            if (r2_valid) begin
                write_pointer <= {write_pointer[1:0], write_pointer[2]};
            end
            if (entry_free) begin
                read_pointer <= {read_pointer[1:0], read_pointer[2]};
            end
            entry_valid <= (entry_valid | ({3{r2_valid}} & write_pointer))
                         & ~({3{entry_free}} & read_pointer);
            allocated   <= allocated + {1'b0, read_issue} - {1'b0, entry_free};
            if (site_load) begin
                fresh <= site_single;
            end
            site_valid <= site_load || (site_valid && !site_take);
        end

        if (site_load && !site_single) begin
            rest_mask   <= remaining;
            rest_first  <= remaining_first;
            rest_single <= !(|(remaining & ~remaining_first));
        end
    end

    // Neighbour k = 9(dx+1) + 3(dy+1) + (dz+1) is slot z+dz of window
    // column 3(dx+1) + (dy+1).
    reg [26:0]      select_active;
    reg [27*15-1:0] select_rows;
    reg [17:0]      select_counts;
    reg             slot_valid;
    reg [14:0]      slot_row;

    always @* begin
        for (c = 0; c < 9; c = c + 1) begin
            for (j = 0; j < 3; j = j + 1) begin
                slot_valid = 1'b0;
                slot_row   = 15'd0;
                for (s = 0; s < COLUMN_DEPTH; s = s + 1) begin
                    if ((s + j - 1 >= 0) && (s + j - 1 < COLUMN_DEPTH)) begin
                        slot_valid = slot_valid | (site_slot[s] & head_data[WORD*c+16*(s+j-1)+15]);
                        slot_row   = slot_row | ({15{site_slot[s]}} & head_data[WORD*c+16*(s+j-1)+:15]);
                    end
                end
                select_active[3*c+j]       = slot_valid;
                select_rows[15*(3*c+j)+:15] = slot_row;
            end
            select_counts[2*c+:2] = {1'b0, select_active[3*c]} + {1'b0, select_active[3*c+1]}
                                  + {1'b0, select_active[3*c+2]};
        end
    end

    wire clk_site;

    kmb_clock_gate u_site_gate (
        .clk       (clk),
        .enable    (site_load),
        .scan_en   (scan_en),
        .clk_gated (clk_site)
    );

    always @(posedge clk_site) begin
        site_active <= select_active;
        site_rows   <= select_rows;
        site_counts <= select_counts;
        site_last   <= head_last && site_single;
        site_buffer <= head_buffer;
    end

endmodule
