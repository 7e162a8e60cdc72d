// ----------------------------------------------------------------------
// tile_buffer_access_tb.sv  Bank macro enables of the tile buffer
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// The depth-8 run sets the depth and the bank wrapper's branch of the
// wider macro.
`ifndef KMB_DEPTH
`define KMB_DEPTH 4
`endif
`ifndef KMB_BANK_BRANCH
`define KMB_BANK_BRANCH g_narrow
`endif

module tile_buffer_access_tb;

    localparam int  COLUMN_DEPTH = `KMB_DEPTH;
    localparam int  BANKS        = 9;
    localparam int  MACROS       = 2 * BANKS;
    localparam real PERIOD       = 1.0;
    localparam int  RESET_CYCLES = 8;
    localparam int  RESET_TRAFFIC_CYCLES = 4;
    localparam int  IDLE_CYCLES  = 200;
    localparam int  MAX_REPORTS  = 10;

    // ----------------------------------------------------------------------
    // Design under test
    // ----------------------------------------------------------------------

    logic                         clk               = 1'b0;
    logic                         reset             = 1'b1;
    logic                         tile_start        = 1'b0;
    logic                         tile_start_buffer = 1'b0;
    logic                         fill_buffer       = 1'b0;
    logic                         tile_complete     = 1'b0;
    logic                         query_idle        = 1'b1;
    logic                         front_done        = 1'b0;
    logic [BANKS-1:0]             write_valid       = '0;
    logic [71:0]                  write_address     = '0;
    logic [9*16*COLUMN_DEPTH-1:0] write_data        = '0;
    logic                         read_issue        = 1'b0;
    logic [71:0]                  read_address      = '0;

    wire                          query_start;
    wire                          query_buffer;
    wire  [46*46-1:0]             query_occupancy;
    wire  [BANKS-1:0]             read_mask;
    wire  [18*16*COLUMN_DEPTH-1:0] read_data;
    wire  [31:0]                  in_base;
    wire  [31:0]                  out_base;
    wire                          tile_done;
    wire  [2:0]                   tile_error;

    kmb_tile_buffer #(
        .COLUMN_DEPTH (COLUMN_DEPTH)
    ) u_dut (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .tile_start        (tile_start),
        .tile_start_buffer (tile_start_buffer),
        .start_in_base     (16'd0),
        .start_out_base    (16'd0),
        .fill_buffer       (fill_buffer),
        .order_error       (1'b0),
        .range_error       (1'b0),
        .tile_complete     (tile_complete),
        .tile_abort        (1'b0),
        .write_valid       (write_valid),
        .write_address     (write_address),
        .write_data        (write_data),
        .query_idle        (query_idle),
        .query_start       (query_start),
        .query_buffer      (query_buffer),
        .front_done        (front_done),
        .front_empty       (1'b0),
        .query_occupancy   (query_occupancy),
        .read_issue        (read_issue),
        .read_address      (read_address),
        .read_mask         (read_mask),
        .read_data         (read_data),
        .tile_sent         (1'b0),
        .tile_sent_buffer  (1'b0),
        .in_base           (in_base),
        .out_base          (out_base),
        .tile_done         (tile_done),
        .tile_error        (tile_error)
    );

    always #(PERIOD / 2.0) clk = ~clk;

    // ----------------------------------------------------------------------
    // Macro pins
    // ----------------------------------------------------------------------

    // Macro 9*b+k is bank k of buffer b, numbered as in the tile buffer.
    wire [MACROS-1:0] chip_enable;
    wire [MACROS-1:0] macro_clock;
    int               clock_pulses [MACROS];
    int               stray_pulses [MACROS];

    // Checks start at the first falling edge, once the first edge under
    // reset has loaded the enable registers. Before that the clock gates
    // pass one unknown edge.
    logic checking = 1'b0;

    // Expected enables, planned with the stimulus and then held for the
    // cycle after the edge that takes it
    logic [MACROS-1:0] planned  = '0;
    logic [MACROS-1:0] expected = '0;

    for (genvar b = 0; b < 2; b++) begin : g_buffer
        for (genvar k = 0; k < BANKS; k++) begin : g_bank
            assign chip_enable[9*b+k] = u_dut.g_buffer[b].g_bank[k].u_bank.`KMB_BANK_BRANCH.u_macro.ce_in;
            assign macro_clock[9*b+k] = u_dut.g_buffer[b].g_bank[k].u_bank.`KMB_BANK_BRANCH.u_macro.clk;

            // The gated edge ends the enabled cycle, so it is checked
            // against the expectation before this edge updates it.
            always @(posedge macro_clock[9*b+k]) begin
                if (checking) begin
                    clock_pulses[9*b+k]++;
                    if (expected[9*b+k] !== 1'b1) stray_pulses[9*b+k]++;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Enable checks
    // ----------------------------------------------------------------------

    typedef enum {RESET, TRAFFIC, RESET_TRAFFIC, IDLE} phase_t;

    phase_t phase = RESET;
    int     mismatches = 0;
    int     enabled_cycles  [MACROS];
    int     expected_cycles [MACROS];
    int     reset_enables = 0;
    int     idle_enables  = 0;
    int     idle_pulses   = 0;

    always @(posedge clk) begin
        expected <= planned;
    end

    always @(negedge clk) begin
        if (checking) begin
            if (chip_enable !== expected) begin
                if (mismatches < MAX_REPORTS)
                    $display("ENABLE mismatch at %0.1f ns in %s: chip enables %b, expected %b",
                             $realtime, phase.name(), chip_enable, expected);
                mismatches++;
            end
            for (int macro = 0; macro < MACROS; macro++)
                if (chip_enable[macro] !== 1'b0) enabled_cycles[macro]++;
            if (phase inside {RESET, RESET_TRAFFIC})
                reset_enables += $countbits(chip_enable, 1'b1, 1'bx, 1'bz);
            if (phase == IDLE)  idle_enables  += $countbits(chip_enable, 1'b1, 1'bx, 1'bz);
        end
    end

    always @(posedge clk) begin
        if (checking && phase == IDLE) idle_pulses += $countbits(macro_clock, 1'b1, 1'bx, 1'bz);
    end

    // ----------------------------------------------------------------------
    // Stimulus
    // ----------------------------------------------------------------------

    // Buffer the bench has steered the query side to
    logic reading_buffer = 1'b0;

    // One cycle of bank traffic, driven after a falling edge. The expected
    // enables and counts come from the bench's own inputs, not from the
    // design.
    task automatic access(logic [BANKS-1:0] writes, logic fill, logic read);
        write_valid   = writes;
        fill_buffer   = fill;
        read_issue    = read;
        write_address = {$urandom, $urandom, $urandom};
        write_data    = {18{$urandom}};
        read_address  = {$urandom, $urandom, $urandom};
        if (read && !reset && query_buffer !== reading_buffer)
            fail($sformatf("query_buffer is %b, the bench steered it to %b", query_buffer, reading_buffer));
        for (int b = 0; b < 2; b++)
            for (int k = 0; k < BANKS; k++)
                planned[9*b+k] = !reset && ((writes[k] && fill == b) || (read && reading_buffer == b));
        for (int macro = 0; macro < MACROS; macro++)
            if (planned[macro]) expected_cycles[macro]++;
        @(negedge clk);
        write_valid = '0;
        read_issue  = 1'b0;
        planned     = '0;
    endtask

    task automatic quiet(int cycles);
        repeat (cycles) access('0, fill_buffer, 1'b0);
    endtask

    task automatic pulse_start(logic buffer);
        tile_start        = 1'b1;
        tile_start_buffer = buffer;
        @(negedge clk);
        tile_start        = 1'b0;
    endtask

    task automatic pulse_complete(logic buffer);
        fill_buffer   = buffer;
        tile_complete = 1'b1;
        @(negedge clk);
        tile_complete = 1'b0;
    endtask

    task automatic pulse_front_done();
        front_done = 1'b1;
        @(negedge clk);
        front_done = 1'b0;
    endtask

    // query_start follows ready and query_idle, and query_buffer takes the
    // pointer one edge later.
    task automatic wait_query(logic buffer);
        for (int cycle = 0; cycle < 10; cycle++) begin
            if (query_buffer === buffer) begin
                reading_buffer = buffer;
                return;
            end
            @(negedge clk);
        end
        fail($sformatf("query_buffer did not reach %b", buffer));
    endtask

    task automatic fail(string reason);
        $display("TILE BUFFER ACCESS FAIL: %s", reason);
        $fatal(1, "TILE BUFFER ACCESS FAIL: %s", reason);
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    initial begin
        for (int macro = 0; macro < MACROS; macro++) begin
            clock_pulses[macro]    = 0;
            stray_pulses[macro]    = 0;
            enabled_cycles[macro]  = 0;
            expected_cycles[macro] = 0;
        end

        // Reset
        @(posedge clk);
        @(negedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - 1) @(negedge clk);
        reset = 1'b0;
        phase = TRAFFIC;
        quiet(3);

        // Fill buffer 0
        pulse_start(1'b0);
        access(9'b000000001, 1'b0, 1'b0);
        access(9'b100010010, 1'b0, 1'b0);
        access(9'b111111111, 1'b0, 1'b0);
        quiet(2);
        access(9'b010101010, 1'b0, 1'b0);
        access(9'b000000100, 1'b0, 1'b0);
        pulse_complete(1'b0);
        wait_query(1'b0);

        // Query buffer 0 while buffer 1 fills
        pulse_start(1'b1);
        access(9'b000000000, 1'b1, 1'b1);
        access(9'b001100000, 1'b1, 1'b1);
        quiet(1);
        access(9'b110000011, 1'b1, 1'b0);
        access(9'b000000000, 1'b1, 1'b1);
        pulse_front_done();
        pulse_complete(1'b1);
        wait_query(1'b1);

        // Query buffer 1 while buffer 0 fills again
        pulse_start(1'b0);
        access(9'b000001000, 1'b0, 1'b1);
        access(9'b000000000, 1'b0, 1'b1);
        access(9'b011111110, 1'b0, 1'b0);
        quiet(2);

        // Reset taken in the middle of traffic. Under a synchronous reset
        // the units ahead of the tile buffer still drive their last
        // writes and reads in the first reset cycle; here the inputs stay
        // busy for the whole span, and no bank may be enabled in it.
        phase = RESET_TRAFFIC;
        reset = 1'b1;
        access(9'b111111111, 1'b0, 1'b1);
        access(9'b101010101, 1'b1, 1'b1);
        repeat (RESET_TRAFFIC_CYCLES - 2) access(9'b111111111, 1'b1, 1'b1);
        reset = 1'b0;
        phase = TRAFFIC;
        quiet(3);

        // Idle
        phase = IDLE;
        quiet(IDLE_CYCLES);

        // Results
        for (int macro = 0; macro < MACROS; macro++) begin
            $display("bank %0d of buffer %0d: %0d enabled cycles, %0d macro clock edges, %0d expected",
                     macro % BANKS, macro / BANKS, enabled_cycles[macro], clock_pulses[macro],
                     expected_cycles[macro]);
        end
        if (reset_enables != 0)
            fail($sformatf("%0d macro enables during reset", reset_enables));
        if (idle_enables != 0 || idle_pulses != 0)
            fail($sformatf("%0d macro enables and %0d macro clock edges in %0d idle cycles",
                           idle_enables, idle_pulses, IDLE_CYCLES));
        for (int macro = 0; macro < MACROS; macro++) begin
            if (enabled_cycles[macro] != expected_cycles[macro] || clock_pulses[macro] != expected_cycles[macro]
                || stray_pulses[macro] != 0)
                fail($sformatf("bank %0d of buffer %0d enabled %0d cycles with %0d clock edges, %0d expected",
                               macro % BANKS, macro / BANKS, enabled_cycles[macro], clock_pulses[macro],
                               expected_cycles[macro]));
        end
        if (mismatches != 0)
            fail($sformatf("%0d cycles with enables other than the accesses allow", mismatches));
        $display("TILE BUFFER ACCESS PASS");
        $finish;
    end

endmodule
