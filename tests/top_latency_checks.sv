// ----------------------------------------------------------------------
// top_latency_checks.sv  Site and credit latency at the top's pins
// ----------------------------------------------------------------------

// Bound into kmb_top by the latency check alone, once per slice. The
// query's start has no pin, so a site is timed from the bank macros' pins.
// A limit is the specification's figure where that is below the
// requirement, because the runs leave slack to the requirement that would
// hide a stage made one cycle late.

module top_latency_checks #(
    parameter int SLICE        = 0,
    parameter int SITE_LIMIT   = 8,
    parameter int SITE_EDGES   = 4,
    parameter int CREDIT_LIMIT = 3,
    parameter int CREDIT_EDGES = 2
) (
    input           clk,
    input           reset,
    input  [17:0]   macro_enable,
    input  [17:0]   macro_write,
    input  [143:0]  macro_address,
    input  [1151:0] macro_read,
    input  [1:0]    queue_count,
    input  [7:0]    pair_valid,
    input  [39:0]   pair_kernel,
    input           pair_credit
);

    localparam int LINK_DEPTH   = 16;
    localparam int WORD         = 64;
    localparam int SLOTS        = 4;
    localparam int REPORTS      = 5;
    localparam int CREDIT_BOUND = (CREDIT_EDGES < CREDIT_LIMIT) ? CREDIT_EDGES : CREDIT_LIMIT;

    // A value sampled at edge n was put there at edge n-1, while a macro
    // takes its pins at edge n itself.
    longint cycle;
    longint beats;
    int     failures;

    // columns read, oldest first
    longint column_edge  [$];
    longint column_beats [$];
    int     column_sites [$];
    bit     read_pending;
    longint read_edge;
    int     read_bank;

    // site on the pair pins
    bit         site_open;
    bit         last_partial;
    logic [4:0] last_kernel;
    int         site_beats;
    longint     site_first;
    longint     site_last;
    longint     site_total;
    longint     site_dry;

    // credits held, counted from the pins
    int     credits;
    bit     credit_d1;
    bit     credit_d2;
    longint last_dry;
    bit     candidate;
    longint candidate_edge;
    longint waiting [$];

    // results
    int sites_checked;
    int sites_skipped;
    int site_worst;
    int site_fixed;
    int credits_checked;
    int credit_worst;

    function automatic void fail(input string message);
        failures++;
        if (failures <= REPORTS)
            $error("top latency: slice %0d edge %0d: %s", SLICE, cycle, message);
    endfunction

    function automatic void clear();
        beats = 0;
        column_edge.delete();
        column_beats.delete();
        column_sites.delete();
        read_pending = 1'b0;
        site_open = 1'b0;
        credits = LINK_DEPTH;
        credit_d1 = 1'b0;
        credit_d2 = 1'b0;
        last_dry = -1;
        candidate = 1'b0;
        waiting.delete();
    endfunction

    initial begin
        cycle = 0;
        failures = 0;
        sites_checked = 0;
        sites_skipped = 0;
        site_worst = 0;
        site_fixed = 0;
        credits_checked = 0;
        credit_worst = 0;
        clear();
    end

    // ------------------------------------------------------------------
    // Site latency
    // ------------------------------------------------------------------

    // Beats of other sites on the pins in between are taken off, so a site
    // that met no earlier beat is timed as the specification counts it.
    function automatic void finish_site();
        longint read;
        int latency;
        int limit;
        site_open = 1'b0;
        if (column_sites.size() == 0) begin
            fail("site on the pins with no column read for it");
            return;
        end
        read = column_edge[0];
        latency = int'(site_last - read - (site_total - column_beats[0] - site_beats));
        if (--column_sites[0] == 0) begin
            void'(column_edge.pop_front());
            void'(column_beats.pop_front());
            void'(column_sites.pop_front());
        end
        if (site_first <= read) begin
            fail($sformatf("site's first beat at edge %0d, not after its column read at edge %0d",
                           site_first, read));
            return;
        end
        // no credit held in between
        if (site_dry >= read) begin
            sites_skipped++;
            return;
        end

        sites_checked++;
        site_worst = (latency > site_worst) ? latency : site_worst;
        site_fixed = (latency - site_beats > site_fixed) ? latency - site_beats : site_fixed;
        limit = (SITE_EDGES + site_beats < SITE_LIMIT) ? SITE_EDGES + site_beats : SITE_LIMIT;
        if (latency > limit)
            fail($sformatf("%0d-beat site took %0d cycles from its column read at edge %0d, limit %0d",
                           site_beats, latency, read, limit));
    endfunction

    // Bank 3(x mod 3) + (y mod 3) holds the quotients of x and y by 3 in
    // its address, and the three quotients of a window add up to its
    // centre coordinate less one.
    function automatic int centre_bank(input int buffer);
        int x;
        int y;
        x = 1;
        y = 1;
        for (int r = 0; r < 3; r++) begin
            x += macro_address[8 * (9 * buffer + 3 * r) + 4 +: 4];
            y += macro_address[8 * (9 * buffer + r) +: 4];
        end
        return 9 * buffer + 3 * (x % 3) + (y % 3);
    endfunction

    function automatic int slot_count(input logic [WORD-1:0] word);
        int sites = 0;
        for (int s = 0; s < SLOTS; s++)
            sites += (word[16 * s + 15] === 1'b1);
        return sites;
    endfunction

    // ------------------------------------------------------------------
    // Sampling
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        bit       beat;
        bit [1:0] reads;
        int       sites;
        int       latency;

        cycle++;
        if (reset !== 1'b0) begin
            clear();
        end else begin
            beat = (pair_valid !== 8'h00);

            // credits held after the last edge
            if (credit_d2 && !beat)
                credits = (credits == LINK_DEPTH) ? credits : credits + 1;
            else if (!credit_d2 && beat) begin
                if (credits == 0)
                    fail("beat on the pins with no credit left");
                else
                    credits--;
            end

            // Credit to use. A credit sampled while the slice held none is
            // timed if the output queue holds a beat after the next edge.
            if (beat && waiting.size() > 0) begin
                latency = int'(cycle - 1 - waiting.pop_front());
                credits_checked++;
                credit_worst = (latency > credit_worst) ? latency : credit_worst;
                if (latency > CREDIT_BOUND)
                    fail($sformatf("beat %0d cycles after the credit it waited for, limit %0d",
                                   latency, CREDIT_BOUND));
            end
            if (candidate && queue_count != 2'd0)
                waiting.push_back(candidate_edge);
            candidate = credit_d1 && (credits == 0);
            candidate_edge = cycle - 1;

            // sites on the pins
            if (beat) begin
                beats++;
                if (site_open && (last_partial || pair_kernel[4:0] <= last_kernel))
                    finish_site();
                if (!site_open) begin
                    site_open = 1'b1;
                    site_beats = 0;
                    site_first = cycle - 1;
                end
                site_beats++;
                site_last = cycle - 1;
                site_total = beats;
                site_dry = last_dry;
                last_partial = (pair_valid != 8'hFF);
                last_kernel = pair_kernel[39:35];
                if (last_partial)
                    finish_site();
            end
            if (credits == 0)
                last_dry = cycle - 1;

            // columns read at the macros
            if (read_pending) begin
                sites = slot_count(macro_read[WORD * read_bank +: WORD]);
                if (sites == 0)
                    fail("column read with no site");
                else begin
                    column_edge.push_back(read_edge);
                    column_beats.push_back(beats);
                    column_sites.push_back(sites);
                end
                read_pending = 1'b0;
            end
            for (int b = 0; b < 2; b++)
                reads[b] = |(macro_enable[9 * b +: 9] & ~macro_write[9 * b +: 9]);
            if (reads == 2'b11)
                fail("both buffers read at once");
            else if (reads != 2'b00) begin
                read_pending = 1'b1;
                read_edge = cycle;
                read_bank = centre_bank(reads[1] ? 1 : 0);
            end

            credit_d2 = credit_d1;
            credit_d1 = (pair_credit === 1'b1);
        end
    end

    // ------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------

    final begin
        if (site_open)
            finish_site();
        if (column_sites.size() > 0)
            fail($sformatf("%0d columns read whose sites never reached the pins", column_sites.size()));
        if (waiting.size() > 0)
            fail("a credit found a beat waiting, and no beat followed");
        $display("TOP_LATENCY slice %0d sites %0d skipped %0d site_worst %0d site_fixed %0d credits %0d credit_worst %0d failures %0d",
                 SLICE, sites_checked, sites_skipped, site_worst, site_fixed, credits_checked, credit_worst,
                 failures);
    end

endmodule

// ----------------------------------------------------------------------
// Binding
// ----------------------------------------------------------------------

`define TOP_LATENCY_BIND(s) \
    bind kmb_top top_latency_checks #(.SLICE(s)) u_top_latency_``s ( \
        .clk           (clk_core), \
        .reset         (!u_slice_``s.rst_core_n), \
        .macro_enable  (u_slice_``s.u_tile_buffer.macro_enable), \
        .macro_write   (u_slice_``s.u_tile_buffer.macro_write), \
        .macro_address (u_slice_``s.u_tile_buffer.macro_address), \
        .macro_read    (u_slice_``s.read_data), \
        .queue_count   (u_slice_``s.u_compactor.queue_count), \
        .pair_valid    (pair``s``_valid), \
        .pair_kernel   (pair``s``_kernel), \
        .pair_credit   (pair``s``_credit) \
    );

`TOP_LATENCY_BIND(0)
`TOP_LATENCY_BIND(1)
`TOP_LATENCY_BIND(2)
`TOP_LATENCY_BIND(3)
`TOP_LATENCY_BIND(4)
`TOP_LATENCY_BIND(5)
`TOP_LATENCY_BIND(6)
`TOP_LATENCY_BIND(7)

`undef TOP_LATENCY_BIND
