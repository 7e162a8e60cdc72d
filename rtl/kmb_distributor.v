// ----------------------------------------------------------------------
// kmb_distributor.v  Tile assignment, feed pipeline and feed credits
// ----------------------------------------------------------------------

module kmb_distributor #(
  parameter FEED_CREDITS = 8
) (
  input               clk_core,
  input               core_reset_n,
  input               scan_en,
  input               flush,

  input               beat_valid,
  input       [255:0] beat_data,
  input               beat_last,
  input               beat_config,
  output              beat_take,

  input               config_valid,
  input       [111:0] config_header,

  output reg    [7:0] feed_valid,
  output        [7:0] feed_header,
  output        [7:0] feed_last,
  output reg    [7:0] feed_abort,
  output     [2047:0] feed_data,
  input         [7:0] feed_credit,
  input         [7:0] tile_done,
  input        [31:0] tile_error,

  output reg    [7:0] tile_done_near,
  output reg   [31:0] tile_error_near,
  output reg          error_no_config,
  output reg          error_cut
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] FEED = 2'd1;
  localparam [1:0] DROP = 2'd2;

  integer i;
  integer j;
  integer step;

  reg    [1:0] state;
  reg    [1:0] state_next;
  reg          idle;
  reg          idle_select;
  reg    [7:0] current;
  reg    [7:0] choice;
  reg          choice_found;
  reg    [3:0] credits [0:7];
  reg    [3:0] credits_returned [0:7];
  reg    [7:0] has_credit;
  reg    [1:0] outstanding [0:7];
  reg    [7:0] free;
  reg    [7:0] pick;
  reg          busy_before;

  reg    [7:0] centre_valid;
  reg    [7:0] centre_abort;
  reg  [257:0] centre_word;
  reg    [1:0] west_valid;
  reg    [1:0] west_abort;
  reg  [257:0] west_word;
  reg    [1:0] east_valid;
  reg    [1:0] east_abort;
  reg  [257:0] east_word;

  reg    [7:0] credit_near;
  reg    [3:0] credit_middle;
  reg    [3:0] done_middle;
  reg    [7:0] credit_centre;
  reg    [7:0] done_centre;

  wire   [7:0] available;
  wire         head_data;
  wire         send_header;
  wire         send_data;
  wire         drop_first;
  wire         drop_beat;
  wire         cut;
  wire   [7:0] header_slice;
  wire   [7:0] data_slice;
  wire   [7:0] spend;
  wire         west_clock;
  wire         east_clock;
  wire   [7:0] source_valid;

  genvar       slice;

  // ----------------------------------------------------------------------
  // Assignment
  // ----------------------------------------------------------------------

  // A credit returning in this cycle can be spent at once
  assign available = has_credit | credit_centre;

  always @* begin
    for (i = 0; i < 8; i = i + 1)
      free[i] = !outstanding[i][1];
  end

  // Round robin from the slice after the last one assigned, one-hot
  always @* begin
    pick = 8'd0;
    for (j = 0; j < 8; j = j + 1) begin
      busy_before = 1'b1;
      for (step = 1; step <= 8; step = step + 1) begin
        pick[(j + step) % 8] = pick[(j + step) % 8] | (current[j] & busy_before & free[(j + step) % 8]);
        busy_before          = busy_before & !free[(j + step) % 8];
      end
    end
  end

  // The choice is one cycle old. A header is always followed by at least
  // one data beat, so the next header sees the updated counts.
  always @(posedge clk_core)
    if (!core_reset_n) begin
      choice       <= 8'd0;
      choice_found <= 1'b0;
    end else begin
      choice       <= pick;
      choice_found <= |free;
    end

  assign head_data   = beat_valid & !beat_config;
  assign send_header = idle & head_data & config_valid & choice_found & (|(choice & available));
  assign drop_first  = idle & head_data & !config_valid;
  assign send_data   = (state == FEED) & head_data & (|(current & available));
  assign drop_beat   = (state == DROP) & head_data;
  assign cut         = flush & (state == FEED);
  assign beat_take   = beat_valid & (beat_config | send_data | drop_first | drop_beat);

  assign header_slice = choice & {8{send_header}};
  assign data_slice   = current & {8{send_data}};
  assign spend        = header_slice | data_slice;

  always @(posedge clk_core)
    if (!core_reset_n) begin
      state   <= IDLE;
      current <= 8'b1000_0000;
    end else begin
      state <= state_next;
      if (send_header)
        current <= choice;
    end

  // Two copies of the IDLE decode, one for the decision and one for the
  // 258 word selects
  always @(posedge clk_core)
    if (!core_reset_n) begin
      idle        <= 1'b1;
      idle_select <= 1'b1;
    end else begin
      idle        <= state_next == IDLE;
      idle_select <= state_next == IDLE;
    end

  always @* begin
    state_next = state;
    if (flush)
      state_next = IDLE;
    else
      case (state)
        IDLE:
          if (send_header)
            state_next = FEED;
          else if (drop_first && !beat_last)
            state_next = DROP;
        FEED:
          if (send_data && beat_last)
            state_next = IDLE;
        default:
          if (drop_beat && beat_last)
            state_next = IDLE;
      endcase
  end

  always @(posedge clk_core)
    if (!core_reset_n) begin
      error_no_config <= 1'b0;
      error_cut       <= 1'b0;
    end else begin
      error_no_config <= drop_first;
      error_cut       <= cut;
    end

  // Credits and outstanding tiles. The spend is the latest signal, so it
  // only selects between values formed from the registers.
  always @* begin
    for (i = 0; i < 8; i = i + 1)
      credits_returned[i] = credits[i] + {3'd0, credit_centre[i]};
  end

  always @(posedge clk_core)
    for (i = 0; i < 8; i = i + 1)
      if (!core_reset_n) begin
        credits[i]     <= FEED_CREDITS;
        has_credit[i]  <= 1'b1;
        outstanding[i] <= 2'd0;
      end else begin
        credits[i]     <= spend[i] ? credits_returned[i] - 4'd1 : credits_returned[i];
        has_credit[i]  <= (credits[i] > 4'd1) |
                          ((credits[i] == 4'd1) & (credit_centre[i] | !spend[i])) |
                          ((credits[i] == 4'd0) & credit_centre[i] & !spend[i]);
        outstanding[i] <= outstanding[i] + {1'b0, header_slice[i]} - {1'b0, done_centre[i]};
      end

  // ----------------------------------------------------------------------
  // Feed pipeline
  // ----------------------------------------------------------------------

  // Centre stage
  always @(posedge clk_core)
    if (!core_reset_n) begin
      centre_valid <= 8'd0;
      centre_abort <= 8'd0;
    end else begin
      centre_valid <= header_slice | data_slice;
      centre_abort <= current & {8{cut}};
    end

  // A beat sent from IDLE is always a header, so the state alone selects
  // the word {header, last, data}. This keeps the decision off the selects.
  always @(posedge clk_core)
    centre_word <= idle_select ? {2'b10, 144'd0, config_header} : {1'b0, beat_last, beat_data};

  // Middle stages. Slices 0 and 1 (west) and 6 and 7 (east) lie about
  // 400 um beyond the inner slices, so both directions add a stage there.
  always @(posedge clk_core)
    if (!core_reset_n) begin
      west_valid <= 2'd0;
      west_abort <= 2'd0;
      east_valid <= 2'd0;
      east_abort <= 2'd0;
    end else begin
      west_valid <= centre_valid[1:0];
      west_abort <= centre_abort[1:0];
      east_valid <= centre_valid[7:6];
      east_abort <= centre_abort[7:6];
    end

  kmb_clock_gate u_west_gate (
    .clk       (clk_core),
    .enable    (|centre_valid[1:0]),
    .scan_en   (scan_en),
    .clk_gated (west_clock)
  );

  kmb_clock_gate u_east_gate (
    .clk       (clk_core),
    .enable    (|centre_valid[7:6]),
    .scan_en   (scan_en),
    .clk_gated (east_clock)
  );

  always @(posedge west_clock)
    west_word <= centre_word;

  always @(posedge east_clock)
    east_word <= centre_word;

  // Slice stages, placed above each slice
  assign source_valid = {east_valid, centre_valid[5:2], west_valid};

  always @(posedge clk_core)
    if (!core_reset_n) begin
      feed_valid <= 8'd0;
      feed_abort <= 8'd0;
    end else begin
      feed_valid <= source_valid;
      feed_abort <= {east_abort, centre_abort[5:2], west_abort};
    end

  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : slice_stage
      wire         slice_clock;
      reg  [257:0] feed_word;

      kmb_clock_gate u_gate (
        .clk       (clk_core),
        .enable    (source_valid[slice]),
        .scan_en   (scan_en),
        .clk_gated (slice_clock)
      );

      always @(posedge slice_clock)
        feed_word <= (slice < 2) ? west_word : (slice > 5) ? east_word : centre_word;

      assign feed_header[slice]          = feed_word[257];
      assign feed_last[slice]            = feed_word[256];
      assign feed_data[256*slice +: 256] = feed_word[255:0];
    end
  endgenerate

  // ----------------------------------------------------------------------
  // Return pipeline
  // ----------------------------------------------------------------------

  // A credit can be spent again six cycles after its beat left the centre
  // for an inner slice and eight for an outer one, if the slice frees the
  // beat in the cycle after it arrives. FEED_CREDITS covers that at one
  // beat per cycle. With n more cycles in the slice, an outer slice runs
  // at 8/(8 + n) beats per cycle.

  always @(posedge clk_core)
    if (!core_reset_n) begin
      credit_near     <= 8'd0;
      tile_done_near  <= 8'd0;
      tile_error_near <= 32'd0;
      credit_middle   <= 4'd0;
      done_middle     <= 4'd0;
      credit_centre   <= 8'd0;
      done_centre     <= 8'd0;
    end else begin
      credit_near     <= feed_credit;
      tile_done_near  <= tile_done;
      tile_error_near <= tile_error;
      credit_middle   <= {credit_near[7:6], credit_near[1:0]};
      done_middle     <= {tile_done_near[7:6], tile_done_near[1:0]};
      credit_centre   <= {credit_middle[3:2], credit_near[5:2], credit_middle[1:0]};
      done_centre     <= {done_middle[3:2], tile_done_near[5:2], done_middle[1:0]};
    end

endmodule
