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

  // The pin drives the reset directly in test mode, so ATPG controls it
  assign reset_out_n = test_mode ? reset_in_n : stage_2;

endmodule
