// ----------------------------------------------------------------------
// fakeram_256x128.v  Simulation model of the 256 x 128 bank macro
// ----------------------------------------------------------------------

module fakeram_256x128 (
    output reg  [127:0]  rd_out,
    input  wire [7:0]    addr_in,
    input  wire          we_in,
    input  wire [127:0]  wd_in,
    input  wire          clk,
    input  wire          ce_in
);

    reg [127:0] memory [0:255];

    // A write replaces the word and leaves the read data as it was.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
