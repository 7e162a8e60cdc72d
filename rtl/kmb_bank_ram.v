// ----------------------------------------------------------------------
// kmb_bank_ram.v  One bank macro behind its own clock gate
// ----------------------------------------------------------------------

module kmb_bank_ram #(
    parameter COLUMN_DEPTH = 4
) (
    input  wire                     clk,
    input  wire                     scan_en,
    input  wire                     chip_enable,
    input  wire                     write_enable,
    input  wire [7:0]               address,
    input  wire [16*COLUMN_DEPTH-1:0] write_data,
    output wire [16*COLUMN_DEPTH-1:0] read_data
);

    localparam WORD       = 16 * COLUMN_DEPTH;
    localparam MACRO_WORD = (COLUMN_DEPTH > 4) ? 128 : 64;

    wire                  clk_macro;
    wire [MACRO_WORD-1:0] macro_write;
    wire [MACRO_WORD-1:0] macro_read;

    // The chip enable also gates the macro clock, so an idle bank only leaks.
    kmb_clock_gate u_gate (
        .clk       (clk),
        .enable    (chip_enable),
        .scan_en   (scan_en),
        .clk_gated (clk_macro)
    );

    generate
        if (MACRO_WORD > WORD) begin : g_pad
            assign macro_write = {{(MACRO_WORD-WORD){1'b0}}, write_data};
        end else begin : g_full
            assign macro_write = write_data;
        end

        if (MACRO_WORD == 128) begin : g_wide
            fakeram_256x128 u_macro (
                .rd_out  (macro_read),
                .addr_in (address),
                .we_in   (write_enable),
                .wd_in   (macro_write),
                .clk     (clk_macro),
                .ce_in   (chip_enable)
            );
        end else begin : g_narrow
            fakeram_256x64 u_macro (
                .rd_out  (macro_read),
                .addr_in (address),
                .we_in   (write_enable),
                .wd_in   (macro_write),
                .clk     (clk_macro),
                .ce_in   (chip_enable)
            );
        end
    endgenerate

    assign read_data = macro_read[WORD-1:0];

endmodule
