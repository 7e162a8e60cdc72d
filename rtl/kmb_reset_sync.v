// ----------------------------------------------------------------------
// kmb_reset_sync.v  Reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------

module kmb_reset_sync (
  input  clk,
  input  reset_in_n,
  input  test_mode,
  output reset_out_n
);

  reg stage_1;
  reg stage_2;

  always @(posedge clk or negedge reset_in_n)
    if (!reset_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end

  // Test mode holds the reset released, so shifting never clears the
  // chains. A bypass from the pin was synthesized with the pin still
  // live in functional mode, where it reached logic past the synchronizer.
  assign reset_out_n = stage_2 | test_mode;

endmodule
