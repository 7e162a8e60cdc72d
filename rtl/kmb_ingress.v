// ----------------------------------------------------------------------
// kmb_ingress.v  Stream slave, asynchronous FIFO and reset handshake
// ----------------------------------------------------------------------

module kmb_ingress (
  input              clk_fe,
  input              fe_reset_n,
  input              clk_core,
  input              core_reset_n,
  input              core_reset_fe_n,
  input              scan_en,

  input      [255:0] s_axis_tdata,
  input              s_axis_tuser,
  input              s_axis_tlast,
  input              s_axis_tvalid,
  output reg         s_axis_tready,

  output reg         beat_valid,
  output     [255:0] beat_data,
  output             beat_last,
  output             beat_config,
  input              beat_take,
  output             flush
);

  // Read side states {stopped, request, after}. After a core reset the
  // read side waits for the write side to drop an acknowledge left from an
  // earlier clear, so that every clear is answered afresh.
  localparam [2:0] READ_RUN   = 3'b000;
  localparam [2:0] READ_WAIT  = 3'b100;
  localparam [2:0] READ_CLEAR = 3'b110;
  localparam [2:0] READ_AFTER = 3'b101;

  wire [257:0] fifo [0:7];
  reg    [2:0] read_state;
  reg    [3:0] read_pointer;
  reg    [3:0] read_gray;

  // ----------------------------------------------------------------------
  // Write side (clk_fe)
  // ----------------------------------------------------------------------

  reg          input_valid;
  reg  [255:0] input_data;
  reg          input_last;
  reg          input_user;

  reg          in_packet;
  reg          packet_config;
  reg          drop;
  reg          clear_needed;
  reg          clear_done;
  reg    [3:0] write_pointer;
  reg    [3:0] write_gray;

  wire   [3:0] read_gray_fe;
  wire         read_stopped_fe;
  wire         clear_request_fe;

  wire   [3:0] read_pointer_fe;
  wire   [3:0] write_pointer_next;
  wire   [3:0] used;
  wire   [4:0] committed;
  wire         write_stopped;
  wire         write_enable;
  wire         write_clear;
  wire         in_packet_next;
  wire         beat_kind;

  genvar       entry;

  kmb_sync #(.WIDTH(6)) u_sync_fe (
    .clk (clk_fe),
    .d   ({read_state[2], read_state[1], read_gray}),
    .q   ({read_stopped_fe, clear_request_fe, read_gray_fe})
  );

  // Input register
  always @(posedge clk_fe) begin
    input_data <= s_axis_tdata;
    input_last <= s_axis_tlast;
    input_user <= s_axis_tuser;
  end

  always @(posedge clk_fe)
    if (!fe_reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= s_axis_tvalid & s_axis_tready;

  // Packet tracking
  assign in_packet_next = input_valid ? !input_last : in_packet;
  assign beat_kind      = in_packet ? packet_config : input_user;

  always @(posedge clk_fe)
    if (!fe_reset_n) begin
      in_packet     <= 1'b0;
      packet_config <= 1'b0;
      drop          <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      if (input_valid && !in_packet)
        packet_config <= input_user;
      // Beats taken while stopped are only counted, and the rest of a
      // packet cut by the clear is dropped up to its last beat.
      if (write_stopped)
        drop <= in_packet_next;
      else if (input_valid && input_last)
        drop <= 1'b0;
    end

  // Clear handshake
  assign write_stopped = clear_needed | clear_done | read_stopped_fe;
  assign write_clear   = clear_request_fe & !clear_done;
  assign write_enable  = input_valid & !write_stopped & !drop;

  always @(posedge clk_fe)
    if (!fe_reset_n) begin
      clear_needed <= 1'b1;
      clear_done   <= 1'b0;
    end else if (write_clear) begin
      clear_needed <= 1'b0;
      clear_done   <= 1'b1;
    end else if (!clear_request_fe) begin
      clear_done   <= 1'b0;
    end

  // Write pointer, held while in reset until the read side takes part
  assign write_pointer_next = write_pointer + 4'd1;

  always @(posedge clk_fe)
    if (fe_reset_n) begin
      if (write_clear) begin
        write_pointer <= 4'd0;
        write_gray    <= 4'd0;
      end else if (write_enable) begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
      end
    end

  // Entries, each behind its own clock gate
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : fifo_entry
      wire         entry_clock;
      reg  [257:0] word;

      kmb_clock_gate u_gate (
        .clk       (clk_fe),
        .enable    (write_enable & (write_pointer[2:0] == entry)),
        .scan_en   (scan_en),
        .clk_gated (entry_clock)
      );

      always @(posedge entry_clock)
        word <= {beat_kind, input_last, input_data};

      assign fifo[entry] = word;
    end
  endgenerate

  // Ready, counting the beat in the input register and the one that can
  // be taken at this edge
  assign read_pointer_fe = {read_gray_fe[3],
                            read_gray_fe[3] ^ read_gray_fe[2],
                            read_gray_fe[3] ^ read_gray_fe[2] ^ read_gray_fe[1],
                            read_gray_fe[3] ^ read_gray_fe[2] ^ read_gray_fe[1] ^ read_gray_fe[0]};
  assign used            = write_pointer - read_pointer_fe;
  assign committed       = {1'b0, used} + {4'd0, input_valid} + {4'd0, s_axis_tready};

  // Cleared at once by the ingress reset. The core reset reaches it only
  // through its clk_fe synchronizer, so it falls on a clk_fe edge.
  always @(posedge clk_fe or negedge fe_reset_n)
    if (!fe_reset_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= core_reset_fe_n && !write_stopped && (committed < 5'd8);

  // ----------------------------------------------------------------------
  // Read side (clk_core)
  // ----------------------------------------------------------------------

  wire   [3:0] write_gray_core;
  wire         clear_needed_core;
  wire         clear_done_core;

  wire   [3:0] read_pointer_next;
  wire         head_clock;
  reg  [257:0] head_word;
  wire         empty;
  wire         running;
  wire         read_load;

  kmb_sync #(.WIDTH(6)) u_sync_core (
    .clk (clk_core),
    .d   ({clear_needed, clear_done, write_gray}),
    .q   ({clear_needed_core, clear_done_core, write_gray_core})
  );

  always @(posedge clk_core)
    if (!core_reset_n)
      read_state <= READ_WAIT;
    else
      case (read_state)
        READ_RUN:
          if (clear_needed_core)
            read_state <= READ_CLEAR;
        READ_WAIT:
          if (!clear_done_core)
            read_state <= READ_CLEAR;
        READ_CLEAR:
          if (clear_done_core)
            read_state <= READ_AFTER;
        READ_AFTER:
          if (!clear_done_core)
            read_state <= clear_needed_core ? READ_CLEAR : READ_RUN;
        default:
          read_state <= READ_WAIT;
      endcase

  assign flush             = read_state[2];
  assign empty             = read_gray == write_gray_core;
  assign running           = (read_state == READ_RUN) & !clear_needed_core;
  assign read_load         = running & !empty & (!beat_valid | beat_take);
  assign read_pointer_next = read_pointer + 4'd1;

  // Read pointer, held in reset until the write side takes part. A read
  // can still complete at the first edge in reset, which only takes one
  // more beat that the clear will discard, and keeps the reset tree off
  // the read enable.
  always @(posedge clk_core)
    if (read_state == READ_CLEAR && clear_done_core) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else if (read_load) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
    end

  // Head beat
  always @(posedge clk_core)
    if (!core_reset_n)
      beat_valid <= 1'b0;
    else if (!running)
      beat_valid <= 1'b0;
    else if (!beat_valid || beat_take)
      beat_valid <= !empty;

  kmb_clock_gate u_head_gate (
    .clk       (clk_core),
    .enable    (read_load),
    .scan_en   (scan_en),
    .clk_gated (head_clock)
  );

  always @(posedge head_clock)
    head_word <= fifo[read_pointer[2:0]];

  assign beat_config = head_word[257];
  assign beat_last   = head_word[256];
  assign beat_data   = head_word[255:0];

endmodule
