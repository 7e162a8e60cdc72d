// ----------------------------------------------------------------------
// xprop_tb.sv  Unknown values at the top outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

    localparam int  SLICES      = 8;
    localparam real CORE_PERIOD = 0.7407;
    localparam real FE_PERIOD   = 1.0;
    localparam int  RESET_WIDTH = 12;
    localparam int  IDLE_END    = 300;
    localparam int  MAX_REPORTS = 10;

    // ----------------------------------------------------------------------
    // Design under test
    // ----------------------------------------------------------------------

    logic               clk_core = 1'b0;
    logic               clk_fe   = 1'b0;
    logic               rst_core_n = 1'b1;
    logic               rst_fe_n   = 1'b1;
    logic [255:0]       s_axis_tdata  = '0;
    logic               s_axis_tuser  = 1'b0;
    logic               s_axis_tlast  = 1'b0;
    logic               s_axis_tvalid = 1'b0;
    wire                s_axis_tready;
    wire  [7:0]         evt_tile_done;
    wire  [7:0]         evt_error;
    wire  [7:0]         pair_valid   [SLICES];
    wire  [39:0]        pair_kernel  [SLICES];
    wire  [127:0]       pair_in_row  [SLICES];
    wire  [127:0]       pair_out_row [SLICES];
    logic [SLICES-1:0]  pair_credit = '0;
    wire  [67:0]        scan_out;

    kmb_top u_dut (
        .clk_core      (clk_core),
        .clk_fe        (clk_fe),
        .rst_core_n    (rst_core_n),
        .rst_fe_n      (rst_fe_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .evt_tile_done (evt_tile_done),
        .evt_error     (evt_error),
        .pair0_valid   (pair_valid[0]),
        .pair0_kernel  (pair_kernel[0]),
        .pair0_in_row  (pair_in_row[0]),
        .pair0_out_row (pair_out_row[0]),
        .pair0_credit  (pair_credit[0]),
        .pair1_valid   (pair_valid[1]),
        .pair1_kernel  (pair_kernel[1]),
        .pair1_in_row  (pair_in_row[1]),
        .pair1_out_row (pair_out_row[1]),
        .pair1_credit  (pair_credit[1]),
        .pair2_valid   (pair_valid[2]),
        .pair2_kernel  (pair_kernel[2]),
        .pair2_in_row  (pair_in_row[2]),
        .pair2_out_row (pair_out_row[2]),
        .pair2_credit  (pair_credit[2]),
        .pair3_valid   (pair_valid[3]),
        .pair3_kernel  (pair_kernel[3]),
        .pair3_in_row  (pair_in_row[3]),
        .pair3_out_row (pair_out_row[3]),
        .pair3_credit  (pair_credit[3]),
        .pair4_valid   (pair_valid[4]),
        .pair4_kernel  (pair_kernel[4]),
        .pair4_in_row  (pair_in_row[4]),
        .pair4_out_row (pair_out_row[4]),
        .pair4_credit  (pair_credit[4]),
        .pair5_valid   (pair_valid[5]),
        .pair5_kernel  (pair_kernel[5]),
        .pair5_in_row  (pair_in_row[5]),
        .pair5_out_row (pair_out_row[5]),
        .pair5_credit  (pair_credit[5]),
        .pair6_valid   (pair_valid[6]),
        .pair6_kernel  (pair_kernel[6]),
        .pair6_in_row  (pair_in_row[6]),
        .pair6_out_row (pair_out_row[6]),
        .pair6_credit  (pair_credit[6]),
        .pair7_valid   (pair_valid[7]),
        .pair7_kernel  (pair_kernel[7]),
        .pair7_in_row  (pair_in_row[7]),
        .pair7_out_row (pair_out_row[7]),
        .pair7_credit  (pair_credit[7]),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (68'd0),
        .scan_out      (scan_out)
    );

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    always #(FE_PERIOD / 2.0)   clk_fe   = ~clk_fe;

    // ----------------------------------------------------------------------
    // Output checks
    // ----------------------------------------------------------------------

    // Checking starts once both resets have been released, and the
    // outputs are sampled in the low phase of their own clock.
    logic checking = 1'b0;
    int   unknowns = 0;
    int   samples  = 0;
    bit   bad_run;

    task automatic report(string name, logic [127:0] value);
        if (unknowns < MAX_REPORTS)
            $display("UNKNOWN %s = %h at %0.3f ns", name, value, $realtime);
        unknowns++;
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            samples++;
            if ($isunknown(evt_tile_done)) report("evt_tile_done", 128'(evt_tile_done));
            if ($isunknown(evt_error))     report("evt_error", 128'(evt_error));
            for (int slice = 0; slice < SLICES; slice++) begin
                if ($isunknown(pair_valid[slice]))   report($sformatf("pair%0d_valid", slice), 128'(pair_valid[slice]));
                if ($isunknown(pair_kernel[slice]))  report($sformatf("pair%0d_kernel", slice), 128'(pair_kernel[slice]));
                if ($isunknown(pair_in_row[slice]))  report($sformatf("pair%0d_in_row", slice), pair_in_row[slice]);
                if ($isunknown(pair_out_row[slice])) report($sformatf("pair%0d_out_row", slice), pair_out_row[slice]);
            end
        end
    end

    always @(negedge clk_fe) begin
        if (checking && $isunknown(s_axis_tready)) report("s_axis_tready", 128'(s_axis_tready));
    end

    // ----------------------------------------------------------------------
    // Credits
    // ----------------------------------------------------------------------

    // Every beat returns its credit one cycle later.
    always @(negedge clk_core) begin
        for (int slice = 0; slice < SLICES; slice++)
            pair_credit[slice] <= (pair_valid[slice] !== 8'd0);
    end

    int beats_seen [SLICES];
    int tiles_seen = 0;
    int errors_seen = 0;
    always @(posedge clk_core) begin
        if (checking) begin
            for (int slice = 0; slice < SLICES; slice++)
                if (pair_valid[slice] !== 8'd0) beats_seen[slice]++;
            tiles_seen  += $countones(evt_tile_done);
            errors_seen += $countones(evt_error);
        end
    end

    // ----------------------------------------------------------------------
    // Ingress traffic
    // ----------------------------------------------------------------------

    // The beat is presented after a falling edge and taken at the first
    // rising edge at which s_axis_tready is high. Ready changes only at a
    // rising edge, so its value in the low phase is the one that counts.
    task automatic send_beat(logic [255:0] data, logic user, logic last);
        logic ready;
        s_axis_tdata  = data;
        s_axis_tuser  = user;
        s_axis_tlast  = last;
        s_axis_tvalid = 1'b1;
        do begin
            ready = s_axis_tready;
            @(negedge clk_fe);
        end while (ready !== 1'b1);
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = '0;
        s_axis_tlast  = 1'b0;
        s_axis_tuser  = 1'b0;
    endtask

    task automatic send_config(logic [7:0] key, int extent_z, int origin);
        logic [255:0] first;
        logic [255:0] second;
        first = '0;
        first[11:0]    = 12'd48;
        first[23:12]   = 12'd48;
        first[27:24]   = 4'(extent_z);
        first[44:32]   = 13'(origin);
        first[60:48]   = 13'(origin);
        first[255:248] = key;
        second = '0;
        second[15:0]   = 16'h0100;
        second[31:16]  = 16'h2000;
        send_beat(first, 1'b1, 1'b0);
        send_beat(second, 1'b0, 1'b1);
    endtask

    function automatic logic [63:0] voxel(int x, int y, int z, int row);
        logic [63:0] lane;
        lane = '0;
        lane[11:0]  = 12'(x);
        lane[23:12] = 12'(y);
        lane[27:24] = 4'(z);
        lane[42:28] = 15'(row);
        lane[63]    = 1'b1;
        return lane;
    endfunction

    // A block of columns around (centre, centre), in key order, four
    // lanes a beat. A tile may be cut after cut_after beats.
    task automatic send_tile(int centre, int size, int depth, int cut_after);
        logic [255:0] beat;
        int lane;
        int beats;
        int total;
        total = size * size * depth;
        beat  = '0;
        lane  = 0;
        beats = 0;
        for (int index = 0; index < total; index++) begin
            int x;
            int y;
            int z;
            x = centre + index / (size * depth);
            y = centre + (index / depth) % size;
            z = index % depth;
            beat[64*lane +: 64] = voxel(x, y, z, index);
            lane++;
            if (lane == 4 || index == total - 1) begin
                if (beats == cut_after) return;
                send_beat(beat, 1'b0, index == total - 1);
                beats++;
                beat = '0;
                lane = 0;
            end
        end
    endtask

    task automatic reset_fe(int width);
        @(negedge clk_fe);
        rst_fe_n = 1'b0;
        repeat (width) @(negedge clk_fe);
        rst_fe_n = 1'b1;
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    initial begin
        bad_run = $test$plusargs("bad");
        for (int slice = 0; slice < SLICES; slice++) beats_seen[slice] = 0;

        // Both resets, falling before the first clock edge
        #(CORE_PERIOD / 8.0);
        rst_core_n = 1'b0;
        rst_fe_n   = 1'b0;
        repeat (RESET_WIDTH) @(negedge clk_fe);
        rst_core_n = 1'b1;
        rst_fe_n   = 1'b1;
        checking   = 1'b1;
        repeat (20) @(negedge clk_fe);

        // Configuration and tiles
        send_config(8'hC1, 4, -1);
        for (int tile = 0; tile < SLICES; tile++) send_tile(4 + 3 * tile, 3, 2, -1);
        repeat (10) @(negedge clk_fe);

        // Malformed and truncated configurations, then a dropped tile
        send_config(8'h3C, 4, 0);
        send_beat('1, 1'b1, 1'b1);
        send_tile(6, 2, 2, -1);

        // A tile cut by an ingress reset
        send_config(8'hC1, 4, 0);
        send_tile(10, 3, 3, 2);
        reset_fe(1);

        // A core reset during traffic
        send_config(8'hC1, 4, 0);
        fork
            send_tile(20, 4, 4, -1);
            begin
                repeat (12) @(negedge clk_core);
                rst_core_n = 1'b0;
                repeat (3) @(negedge clk_core);
                rst_core_n = 1'b1;
            end
        join
        send_config(8'hC1, 4, 0);
        for (int tile = 0; tile < 3; tile++) send_tile(30, 2, 4, -1);

        // Negative run with unknown credits
        if (bad_run) begin
            @(negedge clk_core);
            force pair_credit = 8'bxxxxxxxx;
            repeat (2) @(negedge clk_core);
            release pair_credit;
            $display("bad run: pair credits held unknown for two cycles");
        end

        // Idle
        repeat (IDLE_END) @(negedge clk_core);

        $display("XPROP %0d core samples, %0d tiles done, %0d error pulses, beats %p",
                 samples, tiles_seen, errors_seen, beats_seen);
        if (unknowns != 0) $error("XPROP FAIL: %0d unknown samples", unknowns);
        else $display("XPROP PASS");
        $finish;
    end

endmodule
