// ----------------------------------------------------------------------
// kmb_events.v  Tile-done and error event registers
// ----------------------------------------------------------------------

module kmb_events (
  input             clk_core,
  input             core_reset_n,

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
  always @(posedge clk_core)
    if (!core_reset_n) begin
      flags_middle  <= 32'd0;
      flags_centre  <= 32'd0;
      done_middle   <= 8'd0;
      done_delay    <= 8'd0;
      evt_tile_done <= 8'd0;
      evt_error     <= 8'd0;
    end else begin
      flags_middle  <= flags;
      flags_centre  <= flags_middle;
      done_middle   <= tile_done_near;
      done_delay    <= done_middle;
      evt_tile_done <= done_delay;
      evt_error     <= {slice_errors, cut, no_config, config_truncated, config_malformed};
    end

endmodule
