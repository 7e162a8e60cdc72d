// ----------------------------------------------------------------------
// kmb_config.v  Configuration packet parser and tile registers
// ----------------------------------------------------------------------

module kmb_config (
  input              clk_core,
  input              core_reset_n,
  input              flush,

  input              beat_valid,
  input      [255:0] beat_data,
  input              beat_last,
  input              beat_config,

  output reg         config_valid,
  output     [111:0] config_header,
  output reg         error_malformed,
  output reg         error_truncated
);

  localparam [1:0] EXPECT_FIRST  = 2'd0;
  localparam [1:0] EXPECT_SECOND = 2'd1;
  localparam [1:0] DROP_REST     = 2'd2;

  reg  [1:0] state;

  // Beat 0 held until beat 1 arrives
  reg [11:0] pending_extent_x;
  reg [11:0] pending_extent_y;
  reg  [3:0] pending_extent_z;
  reg [12:0] pending_origin_x;
  reg [12:0] pending_origin_y;

  // Tile registers
  reg [11:0] extent_x;
  reg [11:0] extent_y;
  reg  [3:0] extent_z;
  reg [12:0] origin_x;
  reg [12:0] origin_y;
  reg [15:0] in_base;
  reg [15:0] out_base;

  wire       take;
  wire       first_good;

  assign take       = beat_valid & beat_config;
  assign first_good = (beat_data[255:248] == 8'hC1) &
                      (|beat_data[11:0]) &
                      (|beat_data[23:12]) &
                      (|beat_data[27:24]);

  // Parser
  always @(posedge clk_core)
    if (!core_reset_n) begin
      state           <= EXPECT_FIRST;
      config_valid    <= 1'b0;
      error_malformed <= 1'b0;
      error_truncated <= 1'b0;
    end else begin
      error_malformed <= 1'b0;
      error_truncated <= 1'b0;
      if (flush) begin
        state        <= EXPECT_FIRST;
        config_valid <= 1'b0;
      end else if (take) begin
        case (state)
          EXPECT_FIRST:
            if (beat_last) begin
              config_valid    <= 1'b0;
              error_truncated <= 1'b1;
            end else if (!first_good) begin
              config_valid    <= 1'b0;
              error_malformed <= 1'b1;
              state           <= DROP_REST;
            end else begin
              state           <= EXPECT_SECOND;
            end
          EXPECT_SECOND:
            if (beat_last) begin
              config_valid    <= 1'b1;
              state           <= EXPECT_FIRST;
            end else begin
              config_valid    <= 1'b0;
              error_malformed <= 1'b1;
              state           <= DROP_REST;
            end
          default:
            if (beat_last)
              state <= EXPECT_FIRST;
        endcase
      end
    end

  // Fields
  always @(posedge clk_core) begin
    if (take && state == EXPECT_FIRST) begin
      pending_extent_x <= beat_data[11:0];
      pending_extent_y <= beat_data[23:12];
      pending_extent_z <= beat_data[27:24];
      pending_origin_x <= beat_data[44:32];
      pending_origin_y <= beat_data[60:48];
    end
    if (take && state == EXPECT_SECOND && beat_last) begin
      extent_x <= pending_extent_x;
      extent_y <= pending_extent_y;
      extent_z <= pending_extent_z;
      origin_x <= pending_origin_x;
      origin_y <= pending_origin_y;
      in_base  <= beat_data[15:0];
      out_base <= beat_data[31:16];
    end
  end

  // Header beat layout
  assign config_header = {out_base,
                          in_base,
                          12'd0, extent_z,
                          4'd0,  extent_y,
                          4'd0,  extent_x,
                          3'd0,  origin_y,
                          3'd0,  origin_x};

endmodule
