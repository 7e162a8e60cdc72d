// ----------------------------------------------------------------------
// kmb_sync.v  Two-stage synchronizer
// ----------------------------------------------------------------------

module kmb_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage_1;
  reg [WIDTH-1:0] stage_2;

  always @(posedge clk) begin
    stage_1 <= d;
    stage_2 <= stage_1;
  end

  assign q = stage_2;

endmodule
