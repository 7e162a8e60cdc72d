// ----------------------------------------------------------------------
// latency_checks.sv  Latency and window checks bound into the slice
// ----------------------------------------------------------------------

// The checks stand outside the RTL and are bound into it by the latency
// check alone, because a gate-level run from a random start would see them
// fire on the state that the slice holds before its reset arrives.

// ----------------------------------------------------------------------
// Query
// ----------------------------------------------------------------------

module query_checks (
    input       clk,
    input       reset,
    input       r2_valid,
    input [2:0] entry_valid,
    input [2:0] write_pointer,
    input       site_load,
    input       stall,
    input       site_valid,
    input       site_take
);

    // A read always finds its window entry free (design review R2)
    assert property (@(posedge clk) disable iff (reset) r2_valid |-> !(|(entry_valid & write_pointer)));

    // Address to select: a column read into an empty window enters the
    // select stage two edges after the macros took its address, unless a
    // stall or an earlier site holds the select stage.
    assert property (@(posedge clk) disable iff (reset)
        (!reset && r2_valid && (entry_valid == 3'b000)) |=> (site_load || stall || (site_valid && !site_take)));

endmodule

// ----------------------------------------------------------------------
// Compactor
// ----------------------------------------------------------------------

module compactor_checks (
    input       clk,
    input       reset,
    input       site_take,
    input       q3_valid,
    input       q4_valid,
    input       stall,
    input [1:0] queue_count,
    input       credit_ok,
    input [7:0] pair_valid,
    input       credit_sample,
    input [4:0] credit_count
);

    // Select to pins: a site goes from Q2 to Q3 and from there puts one
    // beat per cycle into Q4, which reaches the pins at the next edge when
    // credits are available and no earlier beat waits. With at most four
    // beats a site therefore reaches the pins at most 8 cycles after its
    // address edge.
    assert property (@(posedge clk) disable iff (reset) (!reset && site_take) |=> q3_valid);
    assert property (@(posedge clk) disable iff (reset) (!reset && q3_valid && !stall) |=> q4_valid);
    assert property (@(posedge clk) disable iff (reset)
        (!reset && q4_valid && !stall && (queue_count == 2'd0) && credit_ok) |=> (pair_valid != 8'd0));

    // Credit to use: a credit sampled at the pin is counted at the next edge
    // and releases a waiting beat at the edge after, 2 cycles in all.
    assert property (@(posedge clk) disable iff (reset)
        (!reset && credit_sample && !credit_ok) |=> (credit_count == 5'd1));
    assert property (@(posedge clk) disable iff (reset)
        (!reset && credit_ok && (queue_count != 2'd0)) |=> (pair_valid != 8'd0));

endmodule

// ----------------------------------------------------------------------
// Scatter
// ----------------------------------------------------------------------

module scatter_checks (
    input       clk,
    input       reset,
    input       port_valid,
    input [3:0] queue_count,
    input       pop
);

    // A beat arrives only with room in the feed queue
    assert property (@(posedge clk) disable iff (reset) port_valid |-> (queue_count != 4'd8) || pop);

endmodule

// ----------------------------------------------------------------------
// Binding
// ----------------------------------------------------------------------

bind kmb_query     query_checks     u_query_checks     (.*);
bind kmb_compactor compactor_checks u_compactor_checks (.*);
bind kmb_scatter   scatter_checks   u_scatter_checks   (.*);
