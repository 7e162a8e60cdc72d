// ----------------------------------------------------------------------
// kmb_events.v  Tile-done and error event registers
// ----------------------------------------------------------------------

module kmb_events (
  input             clk_core,
  input             core_reset_n,
  input       [7:0] slice_reset_n,

  input             config_malformed,
  input             config_truncated,
  input             no_config,
  input             cut,
  input       [7:0] tile_done_near,
  input      [31:0] tile_error_near,

  output reg  [7:0] evt_tile_done,
  output reg  [7:0] evt_error
);

  integer i;

  reg [31:0] flags;
  reg [31:0] flags_middle;
  reg [31:0] flags_centre;
  reg  [7:0] done_delay;
  reg  [7:0] done_middle;
  reg  [3:0] slice_errors;

  // Slice flags, bits 0 to 2 only with tile_done
  always @* begin
    for (i = 0; i < 8; i = i + 1)
      flags[4*i +: 4] = {tile_error_near[4*i+3], tile_error_near[4*i +: 3] & {3{tile_done_near[i]}}};
  end

  always @* begin
    slice_errors = 4'd0;
    for (i = 0; i < 8; i = i + 1)
      slice_errors = slice_errors | flags_centre[4*i +: 4];
  end

  // Every slice takes the three stages of the outer slices, so events of
  // one cycle at the slices leave in one cycle, with their error bits.
  // Each slice's stages take that slice's own reset register, which
  // stands at the slice, so the reset does not cross the die to reach
  // the tile-done registers above the outer slices.
  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : slice_events
      always @(posedge clk_core)
        if (!slice_reset_n[slice]) begin
          flags_middle[4*slice +: 4]  <= 4'd0;
          flags_centre[4*slice +: 4]  <= 4'd0;
          done_middle[slice]          <= 1'b0;
          done_delay[slice]           <= 1'b0;
          evt_tile_done[slice]        <= 1'b0;
        end else begin
          flags_middle[4*slice +: 4]  <= flags[4*slice +: 4];
          flags_centre[4*slice +: 4]  <= flags_middle[4*slice +: 4];
          done_middle[slice]          <= tile_done_near[slice];
          done_delay[slice]           <= done_middle[slice];
          evt_tile_done[slice]        <= done_delay[slice];
        end
    end
  endgenerate

  always @(posedge clk_core)
    if (!core_reset_n)
      evt_error <= 8'd0;
    else
      evt_error <= {slice_errors, cut, no_config, config_truncated, config_malformed};

endmodule
