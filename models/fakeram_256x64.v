// ----------------------------------------------------------------------
// fakeram_256x64.v  Simulation model of the 256 x 64 bank macro
// ----------------------------------------------------------------------

module fakeram_256x64 (
    output reg  [63:0]   rd_out,
    input  wire [7:0]    addr_in,
    input  wire          we_in,
    input  wire [63:0]   wd_in,
    input  wire          clk,
    input  wire          ce_in
);

    reg [63:0] memory [0:255];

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
