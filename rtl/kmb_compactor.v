// ----------------------------------------------------------------------
// kmb_compactor.v  Neighbour packing, output queue and pair credits
// ----------------------------------------------------------------------

module kmb_compactor (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,

    input  wire             site_valid,
    input  wire [26:0]      site_active,
    input  wire [27*15-1:0] site_rows,
    input  wire [17:0]      site_counts,
    input  wire             site_last,
    input  wire             site_buffer,
    output wire             site_take,
    output reg              stall,

    input  wire [31:0]      in_base,
    input  wire [31:0]      out_base,

    input  wire             pair_credit,
    output wire [7:0]       pair_valid,
    output wire [39:0]      pair_kernel,
    output wire [127:0]     pair_in_row,
    output wire [127:0]     pair_out_row,
    output wire             tile_sent,
    output wire             tile_sent_buffer,
    output reg              credit_error
);

    localparam LINK_DEPTH = 16;
    localparam QUEUE      = 2;
    localparam BEAT       = 306;

    integer i;
    integer n;
    genvar  e;

    // ------------------------------------------------------------------
    // Count (Q3)
    // ------------------------------------------------------------------

    reg  [27*5-1:0]  position;
    reg  [4:0]       column_start;
    reg  [4:0]       total;

    // Position of each active neighbour among those of its site
    always @* begin
        column_start = 5'd0;
        for (i = 0; i < 9; i = i + 1) begin
            position[5*(3*i)+:5]   = column_start;
            position[5*(3*i+1)+:5] = column_start + {4'd0, site_active[3*i]};
            position[5*(3*i+2)+:5] = column_start + {4'd0, site_active[3*i]} + {4'd0, site_active[3*i+1]};
            column_start           = column_start + {3'd0, site_counts[2*i+:2]};
        end
        total = column_start - 5'd1;
    end

    reg              q3_valid;
    reg  [26:0]      q3_active;
    reg  [27*5-1:0]  q3_position;
    reg  [27*15-1:0] q3_rows;
    reg  [14:0]      q3_site_row;
    reg  [1:0]       q3_beats;
    reg              q3_last;
    reg              q3_buffer;
    reg  [1:0]       q4_beat;
    wire             clk_q3;

    wire q3_final = (q4_beat == q3_beats);

    assign site_take = site_valid && !stall && (!q3_valid || q3_final);

    kmb_clock_gate u_q3_gate (
        .clk       (clk),
        .enable    (site_take),
        .scan_en   (scan_en),
        .clk_gated (clk_q3)
    );

    always @(posedge clk_q3) begin
        q3_active   <= site_active;
        q3_position <= position;
        q3_rows     <= site_rows;
        q3_site_row <= site_rows[15*13+:15];
        q3_beats    <= total[4:3];
        q3_last     <= site_last;
        q3_buffer   <= site_buffer;
    end

    // A site of more than eight neighbours holds Q3 and Q4 one cycle for
    // every further eight.
    always @(posedge clk) begin
        if (reset) begin
            q3_valid <= 1'b0;
            q4_beat  <= 2'd0;
        end else begin
            q3_valid <= site_take || (q3_valid && (stall || !q3_final));
            if (q3_valid && !stall) begin
                q4_beat <= q3_final ? 2'd0 : q4_beat + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Pack (Q4)
    // ------------------------------------------------------------------

    reg [7:0]   lane_valid;
    reg [39:0]  lane_kernel;
    reg [119:0] lane_row;
    reg         chosen;

    always @* begin
        lane_valid  = 8'd0;
        lane_kernel = 40'd0;
        lane_row    = 120'd0;
        for (i = 0; i < 8; i = i + 1) begin
            for (n = 0; n < 27; n = n + 1) begin
                chosen = q3_active[n] && (q3_position[5*n+:5] == {q4_beat, i[2:0]});
                lane_valid[i]       = lane_valid[i] | chosen;
                lane_kernel[5*i+:5] = lane_kernel[5*i+:5] | ({5{chosen}} & n[4:0]);
                lane_row[15*i+:15]  = lane_row[15*i+:15] | ({15{chosen}} & q3_rows[15*n+:15]);
            end
        end
    end

    reg         q4_valid;
    reg [7:0]   q4_lane_valid;
    reg [39:0]  q4_kernel;
    reg [119:0] q4_row;
    reg [14:0]  q4_site_row;
    reg         q4_last;
    reg         q4_buffer;
    wire        clk_q4;

    kmb_clock_gate u_q4_gate (
        .clk       (clk),
        .enable    (q3_valid && !stall),
        .scan_en   (scan_en),
        .clk_gated (clk_q4)
    );

    always @(posedge clk_q4) begin
        q4_lane_valid <= lane_valid;
        q4_kernel     <= lane_kernel;
        q4_row        <= lane_row;
        q4_site_row   <= q3_site_row;
        q4_last       <= q3_last && q3_final;
        q4_buffer     <= q3_buffer;
    end

    always @(posedge clk) begin
        if (reset) begin
            q4_valid <= 1'b0;
        end else if (!stall) begin
            q4_valid <= q3_valid;
        end
    end

    // ------------------------------------------------------------------
    // Rows (Q5)
    // ------------------------------------------------------------------

    wire [15:0] tile_in_base  = q4_buffer ? in_base[31:16]  : in_base[15:0];
    wire [15:0] tile_out_base = q4_buffer ? out_base[31:16] : out_base[15:0];
    wire [15:0] site_out_row  = tile_out_base + {1'b0, q4_site_row};

    reg [127:0] beat_in_row;
    reg [127:0] beat_out_row;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            beat_in_row[16*i+:16]  = {16{q4_lane_valid[i]}} & (tile_in_base + {1'b0, q4_row[15*i+:15]});
            beat_out_row[16*i+:16] = {16{q4_lane_valid[i]}} & site_out_row;
        end
    end

    wire [BEAT-1:0] beat = {q4_buffer, q4_last, beat_out_row, beat_in_row, q4_kernel, q4_lane_valid};
    wire            push = q4_valid && !stall;

    // ------------------------------------------------------------------
    // Output queue and pair register
    // ------------------------------------------------------------------

    reg  [1:0]            queue_count;
    reg                   queue_write;
    reg                   queue_read;
    wire [QUEUE*BEAT-1:0] queue_data;
    reg  [4:0]            credit_count;
    reg                   credit_sample;
    reg  [BEAT-1:0]       head;

    wire credit_ok    = (credit_count != 5'd0);
    wire pop          = (queue_count != 2'd0) && credit_ok;
    wire bypass       = push && (queue_count == 2'd0) && credit_ok;
    wire enqueue      = push && !bypass;
    wire release_beat = pop || bypass;

    wire [1:0] queue_next = queue_count + {1'b0, enqueue} - {1'b0, pop};

    generate
        for (e = 0; e < QUEUE; e = e + 1) begin : g_queue
            wire           clk_entry;
            reg [BEAT-1:0] data;

            kmb_clock_gate u_gate (
                .clk       (clk),
                .enable    (enqueue && (queue_write == e)),
                .scan_en   (scan_en),
                .clk_gated (clk_entry)
            );

            always @(posedge clk_entry) begin
                data <= beat;
            end

            assign queue_data[BEAT*e+:BEAT] = data;
        end
    endgenerate

    // The stall is registered from the next count. Every stage behind the
    // queue holds under it, so no beat is in flight when the queue is full.
    always @(posedge clk) begin
        if (reset) begin
            queue_count <= 2'd0;
            queue_write <= 1'b0;
            queue_read  <= 1'b0;
            stall       <= 1'b0;
        end else begin
            queue_count <= queue_next;
            stall       <= (queue_next == QUEUE);
            if (enqueue) begin
                queue_write <= !queue_write;
            end
            if (pop) begin
                queue_read <= !queue_read;
            end
        end
    end

    wire       clk_head;
    wire       head_busy = (head[7:0] != 8'd0);

    kmb_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (reset || release_beat || head_busy),
        .scan_en   (scan_en),
        .clk_gated (clk_head)
    );

    always @(posedge clk_head) begin
        if (reset || !release_beat) begin
            head <= {BEAT{1'b0}};
        end else if (pop) begin
            head <= queue_data[BEAT*queue_read+:BEAT];
        end else begin
            head <= beat;
        end
    end

    assign pair_valid       = head[7:0];
    assign pair_kernel      = head[47:8];
    assign pair_in_row      = head[175:48];
    assign pair_out_row     = head[303:176];
    assign tile_sent        = head[304];
    assign tile_sent_buffer = head[305];

    // ------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------

    wire overflow = credit_sample && !release_beat && (credit_count == LINK_DEPTH);

    always @(posedge clk) begin
        if (reset) begin
            credit_sample <= 1'b0;
            credit_count  <= LINK_DEPTH;
            credit_error  <= 1'b0;
        end else begin
            credit_sample <= pair_credit;
            credit_error  <= overflow;
            if (credit_sample && !release_beat && !overflow) begin
                credit_count <= credit_count + 5'd1;
            end else if (!credit_sample && release_beat) begin
                credit_count <= credit_count - 5'd1;
            end
        end
    end

endmodule
