// ----------------------------------------------------------------------
// kmb_tb.sv  Self-checking top-level testbench of Kirkbean-KMB
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// A derivative's bench defines its own design and cases folder before it
// includes this file.
`ifndef KMB_DUT
`define KMB_DUT kmb_top
`endif
`ifndef KMB_CASES
`define KMB_CASES "tests/cases/"
`endif

module kmb_tb;

  localparam int SLICES       = 8;
  localparam int LINK_DEPTH   = 16;
  localparam int MEMORY_WORDS = 65536;
  localparam int MAX_TILES    = 128;
  localparam int MAX_FLAGS    = 64;
  localparam int GRACE        = 10;
  localparam int RESET_REACH  = 7;
  localparam int READY_FALL   = 4;
  localparam int MAX_REPORTS  = 20;

  // ingress program
  localparam int FE_END    = 0;
  localparam int FE_BEAT   = 1;
  localparam int FE_TILE   = 2;
  localparam int FE_IDLE   = 3;
  localparam int FE_RESET  = 4;
  localparam int FE_SIGNAL = 5;
  localparam int FE_WAIT   = 6;
  localparam int FE_DRAIN  = 7;

  // core program
  localparam int CORE_END     = 0;
  localparam int CORE_CREDIT  = 1;
  localparam int CORE_IDLE    = 2;
  localparam int CORE_RESET   = 3;
  localparam int CORE_STALL   = 4;
  localparam int CORE_TILE    = 5;
  localparam int CORE_BEATS   = 6;
  localparam int CORE_SIGNAL  = 7;
  localparam int CORE_WAIT    = 8;
  localparam int CORE_RELEASE = 9;
  localparam int CORE_EXTRA   = 10;
  localparam int CORE_QUIET   = 11;

  // credit modes
  localparam int AT_ONCE  = 0;
  localparam int WITHHOLD = 1;
  localparam int RANDOM   = 2;

  // tile states
  localparam int PENDING  = 0;
  localparam int ACTIVE   = 1;
  localparam int COMPLETE = 2;
  localparam int ABORTED  = 3;
  localparam int CUT      = 4;
  localparam int DROPPED  = 5;

  localparam int ANY_SLICE = 15;

  // ingress flush
  localparam int FLUSH_IDLE = 0;
  localparam int FLUSH_FALL = 1;
  localparam int FLUSH_RISE = 2;

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  logic         clk_core;
  logic         clk_fe;
  logic         rst_core_n;
  logic         rst_fe_n;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [7:0]   evt_tile_done;
  wire  [7:0]   evt_error;
  wire  [7:0]   pair_valid   [SLICES];
  wire  [39:0]  pair_kernel  [SLICES];
  wire  [127:0] pair_in_row  [SLICES];
  wire  [127:0] pair_out_row [SLICES];
  logic [7:0]   pair_credit;
  logic         scan_en;
  logic         test_mode;
  logic [67:0]  scan_in;
  wire  [67:0]  scan_out;

  `KMB_DUT dut (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .evt_tile_done (evt_tile_done),
    .evt_error     (evt_error),
    .pair0_valid   (pair_valid[0]),
    .pair0_kernel  (pair_kernel[0]),
    .pair0_in_row  (pair_in_row[0]),
    .pair0_out_row (pair_out_row[0]),
    .pair0_credit  (pair_credit[0]),
    .pair1_valid   (pair_valid[1]),
    .pair1_kernel  (pair_kernel[1]),
    .pair1_in_row  (pair_in_row[1]),
    .pair1_out_row (pair_out_row[1]),
    .pair1_credit  (pair_credit[1]),
    .pair2_valid   (pair_valid[2]),
    .pair2_kernel  (pair_kernel[2]),
    .pair2_in_row  (pair_in_row[2]),
    .pair2_out_row (pair_out_row[2]),
    .pair2_credit  (pair_credit[2]),
    .pair3_valid   (pair_valid[3]),
    .pair3_kernel  (pair_kernel[3]),
    .pair3_in_row  (pair_in_row[3]),
    .pair3_out_row (pair_out_row[3]),
    .pair3_credit  (pair_credit[3]),
    .pair4_valid   (pair_valid[4]),
    .pair4_kernel  (pair_kernel[4]),
    .pair4_in_row  (pair_in_row[4]),
    .pair4_out_row (pair_out_row[4]),
    .pair4_credit  (pair_credit[4]),
    .pair5_valid   (pair_valid[5]),
    .pair5_kernel  (pair_kernel[5]),
    .pair5_in_row  (pair_in_row[5]),
    .pair5_out_row (pair_out_row[5]),
    .pair5_credit  (pair_credit[5]),
    .pair6_valid   (pair_valid[6]),
    .pair6_kernel  (pair_kernel[6]),
    .pair6_in_row  (pair_in_row[6]),
    .pair6_out_row (pair_out_row[6]),
    .pair6_credit  (pair_credit[6]),
    .pair7_valid   (pair_valid[7]),
    .pair7_kernel  (pair_kernel[7]),
    .pair7_in_row  (pair_in_row[7]),
    .pair7_out_row (pair_out_row[7]),
    .pair7_credit  (pair_credit[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Run data
  // ----------------------------------------------------------------------

  logic [303:0] mem [MEMORY_WORDS];

  string test_name;
  real   core_period;
  real   fe_period;
  int    fe_base;
  int    fe_count;
  int    core_base;
  int    core_count;
  int    tile_base;
  int    tile_count;
  int    beat_base;
  int    beat_count;
  int    event_min [8];
  int    event_max [8];
  int    watchdog;
  bit    rate_run;

  // tile table, from the file
  int    tile_start   [MAX_TILES];
  int    tile_beats   [MAX_TILES];
  int    tile_slice   [MAX_TILES];
  int    tile_errors  [MAX_TILES];
  int    tile_flags   [MAX_TILES];
  int    tile_sites   [MAX_TILES];

  // tile state, from the run
  int    status       [MAX_TILES];
  int    received     [MAX_TILES];
  int    sent         [MAX_TILES];
  int    epoch        [MAX_TILES];
  bit    may_abort    [MAX_TILES];
  bit    may_drop     [MAX_TILES];
  bit    may_complete [MAX_TILES];
  longint first_cycle [MAX_TILES];
  longint last_cycle  [MAX_TILES];

  // scoreboard
  int     errors;
  longint cycle;
  bit     checking = 1'b0;
  int     queue_tile  [SLICES][4];
  int     queue_count [SLICES];
  int     last_tile   [SLICES];
  int     last_done   [SLICES];
  int     event_count [8];
  int     core_epoch;
  bit     ingress_flush;
  bit     core_in_reset;
  longint grace_end;
  longint reach_end;
  bit     grace_open;
  longint quiet_until [SLICES];
  longint last_activity;
  bit     fe_done;
  bit     core_done;
  bit     programs_go = 1'b0;
  int     flush_wait;
  bit     flag_set    [MAX_FLAGS];
  event   flag_event;

  // credits
  int     credit_mode [SLICES];
  int     owed        [SLICES];
  int     dut_owed    [SLICES];
  bit     credit_d1   [SLICES];
  bit     credit_d2   [SLICES];
  bit     release_request [SLICES];
  bit     release_wait    [SLICES];
  longint release_deadline [SLICES];
  bit     extra_request   [SLICES];
  bit     reset_access;
  longint beat_seen   [SLICES];
  logic [15:0] lfsr   [SLICES];

  // ingress
  bit     fe_accept;
  realtime fe_edge_time;
  int     stall_run;
  int     stall_max;
  int     tready_watch;
  bit     trace;

  // ----------------------------------------------------------------------
  // Reports
  // ----------------------------------------------------------------------

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("kmb_tb: cycle %0d: %s", cycle, message);
    if (errors == 1) begin
      $display("BENCH FAIL");
      $error("kmb_tb: %s", message);
    end
  endtask

  function automatic string beat_text(input logic [303:0] word);
    return $sformatf("valid %02h kernel %010h in %032h out %032h",
                     word[303:296], word[295:256], word[255:128], word[127:0]);
  endfunction

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // The ingress handshake is sampled just before each clk_fe edge, so the
  // asynchronous clear of s_axis_tready counts the way the design sees it.
  task automatic sample_ingress();
    fe_accept = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
    if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1)
      stall_run++;
    else
      stall_run = 0;
    if (stall_run > stall_max)
      stall_max = stall_run;
    if (checking && $isunknown(s_axis_tready))
      fail("s_axis_tready unknown");
    if (checking && !rst_fe_n && s_axis_tready === 1'b1)
      fail("s_axis_tready high during rst_fe_n");
    if (tready_watch > 0) begin
      if (s_axis_tready !== 1'b1)
        tready_watch = 0;
      else if (--tready_watch == 0)
        fail($sformatf("s_axis_tready still high %0d clk_fe edges after rst_core_n", READY_FALL));
    end

    // The flush after a clk_core reset ends once s_axis_tready has fallen and risen again.
    if (flush_wait == FLUSH_FALL && (s_axis_tready !== 1'b1 || tready_watch == 0))
      flush_wait = FLUSH_RISE;
    else if (flush_wait == FLUSH_RISE && s_axis_tready === 1'b1) begin
      ingress_flush = 1'b0;
      flush_wait = FLUSH_IDLE;
    end
  endtask

  initial begin
    clk_fe = 1'b0;
    fe_accept = 1'b0;
    fe_edge_time = -1.0;
    #0.237;
    forever begin
      #(fe_period / 2.0);
      sample_ingress();
      fe_edge_time = $realtime;
      clk_fe = 1'b1;
      #(fe_period / 2.0);
      clk_fe = 1'b0;
    end
  end

  initial begin
    int total_ps;
    int high_ps;
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.7407;
    fe_period = 1.0;
    total_ps = $rtoi(core_period * 1000.0 + 0.5);
    high_ps = total_ps / 2;
    forever begin
      #((total_ps - high_ps) / 1000.0);
      clk_core = 1'b1;
      #(high_ps / 1000.0);
      clk_core = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Loading
  // ----------------------------------------------------------------------

  task automatic load_run();
    logic [303:0] directory;
    logic [303:0] record;
    string path;
    int bits [5];
    bits = '{0, 1, 2, 3, 7};
    for (int i = 0; i < MEMORY_WORDS; i++)
      mem[i] = '0;
    path = {`KMB_CASES, test_name, ".hex"};
    $readmemh(path, mem);
    directory  = mem[0];
    fe_base    = directory[15:0];
    fe_count   = directory[31:16];
    core_base  = directory[47:32];
    core_count = directory[63:48];
    tile_base  = directory[79:64];
    tile_count = directory[95:80];
    beat_base  = directory[111:96];
    beat_count = directory[127:112];
    watchdog   = directory[239:208];
    rate_run   = directory[240];
    for (int b = 0; b < 8; b++) begin
      event_min[b] = 0;
      event_max[b] = 255;
    end
    for (int j = 0; j < 5; j++) begin
      event_min[bits[j]] = directory[128 + 16 * j +: 8];
      event_max[bits[j]] = directory[136 + 16 * j +: 8];
    end
    if (fe_count == 0 || core_count == 0 || tile_count > MAX_TILES
        || beat_base + beat_count > MEMORY_WORDS) begin
      $display("kmb_tb: cannot read %s", path);
      fail("no run data");
    end
    for (int t = 0; t < MAX_TILES; t++) begin
      record = (t < tile_count) ? mem[tile_base + t] : '0;
      tile_start[t]   = record[15:0];
      tile_beats[t]   = record[31:16];
      tile_slice[t]   = record[35:32];
      tile_errors[t]  = record[38:36];
      tile_flags[t]   = record[47:40];
      tile_sites[t]   = record[63:48];
      status[t]       = PENDING;
      received[t]     = 0;
      sent[t]         = 0;
      epoch[t]        = 0;
      may_abort[t]    = 1'b0;
      may_drop[t]     = 1'b0;
      may_complete[t] = 1'b1;
      first_cycle[t]  = 0;
      last_cycle[t]   = 0;
    end
  endtask

  task automatic clear_state();
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    core_epoch = 0;
    ingress_flush = 1'b0;
    core_in_reset = 1'b0;
    grace_end = 0;
    reach_end = 0;
    grace_open = 1'b0;
    last_activity = 0;
    fe_done = 1'b0;
    core_done = 1'b0;
    reset_access = 1'b0;
    stall_run = 0;
    stall_max = 0;
    tready_watch = 0;
    flush_wait = FLUSH_IDLE;
    for (int b = 0; b < 8; b++)
      event_count[b] = 0;
    for (int f = 0; f < MAX_FLAGS; f++)
      flag_set[f] = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      queue_count[s] = 0;
      last_tile[s] = -1;
      last_done[s] = -1;
      quiet_until[s] = 0;
      credit_mode[s] = AT_ONCE;
      owed[s] = 0;
      dut_owed[s] = 0;
      credit_d1[s] = 1'b0;
      credit_d2[s] = 1'b0;
      release_request[s] = 1'b0;
      release_wait[s] = 1'b0;
      release_deadline[s] = 0;
      extra_request[s] = 1'b0;
      beat_seen[s] = 0;
      lfsr[s] = 16'hACE1 ^ (16'h1357 * (s + 1));
    end
  endtask

  // ----------------------------------------------------------------------
  // Tile lookup
  // ----------------------------------------------------------------------

  function automatic bit resolved(input int t);
    return status[t] == COMPLETE || status[t] == ABORTED || status[t] == CUT
        || status[t] == DROPPED;
  endfunction

  function automatic bit settled(input int t);
    return resolved(t) || (status[t] == PENDING && (may_drop[t] || sent[t] == 0));
  endfunction

  function automatic int outstanding(input int s);
    int count = 0;
    for (int t = 0; t < tile_count; t++)
      if (tile_slice[t] == s && sent[t] > 0 && !resolved(t))
        count++;
    return count;
  endfunction

  function automatic bit slice_fits(input int t, input int s);
    return tile_slice[t] == ANY_SLICE || tile_slice[t] == s;
  endfunction

  function automatic bit old_tile(input int t);
    return epoch[t] != core_epoch;
  endfunction

  // An older tile of the same slice that had to be served first.
  task automatic check_skipped(input int t, input int s, input bit silent);
    for (int o = last_done[s] + 1; o < t; o++)
      if (status[o] == PENDING && tile_slice[o] == s && sent[o] > 0
          && !may_drop[o] && !old_tile(o) && (silent || tile_beats[o] > 0))
        fail($sformatf("slice %0d served tile %0d before tile %0d", s, t, o));
  endtask

  function automatic int match_first_beat(input logic [303:0] word);
    for (int t = 0; t < tile_count; t++)
      if (status[t] == PENDING && tile_beats[t] > 0 && sent[t] > 0
          && mem[beat_base + tile_start[t]] === word)
        return t;
    return -1;
  endfunction

  // ----------------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------------

  task automatic queue_pop(input int s);
    for (int i = 1; i < queue_count[s]; i++)
      queue_tile[s][i - 1] = queue_tile[s][i];
    queue_count[s]--;
  endtask

  // A tile with no pairs shows only by its tile_done, which may come after
  // the first beats of the next tile of its slice.
  function automatic int silent_tile(input int s, input int below, input bit abort_seen);
    for (int c = last_done[s] + 1; c < below; c++) begin
      if (status[c] != PENDING || sent[c] == 0 || !slice_fits(c, s))
        continue;
      if (old_tile(c) && cycle > reach_end)
        continue;
      if (abort_seen && may_abort[c])
        return c;
      if (tile_beats[c] == 0 && may_complete[c])
        return c;
    end
    return -1;
  endfunction

  task automatic take_done(input int s, inout int low, inout int high, input bit abort_seen);
    int t;
    int head;
    head = (queue_count[s] > 0) ? queue_tile[s][0] : tile_count;
    t = silent_tile(s, head, abort_seen);
    if (t >= 0) begin
      check_skipped(t, s, 1'b1);
      last_done[s] = t;
      if (t > last_tile[s])
        last_tile[s] = t;
      if (abort_seen && may_abort[t]) begin
        status[t] = ABORTED;
        low |= 8'h40;
        high |= 8'h40 | (tile_errors[t] << 4 & 8'h30);
      end else begin
        status[t] = COMPLETE;
        low |= tile_errors[t] << 4 & 8'h30;
        high |= tile_errors[t] << 4 & 8'h30;
      end
      return;
    end

    if (queue_count[s] == 0) begin
      fail($sformatf("slice %0d tile_done with no tile to complete", s));
      return;
    end
    t = head;
    if (received[t] != tile_beats[t])
      fail($sformatf("slice %0d tile %0d done after %0d of %0d beats", s, t, received[t],
                     tile_beats[t]));
    if (!may_complete[t])
      fail($sformatf("slice %0d completed tile %0d, which was never sent whole", s, t));
    if (old_tile(t) && !grace_open)
      fail($sformatf("slice %0d tile %0d done after a clk_core reset", s, t));
    check_skipped(t, s, 1'b1);
    status[t] = COMPLETE;
    low |= tile_errors[t] << 4 & 8'h30;
    high |= tile_errors[t] << 4 & 8'h30;
    last_done[s] = t;
    queue_pop(s);
  endtask

  task automatic take_beat(input int s, input logic [303:0] word);
    int t;
    int newer;
    logic [303:0] expected;
    t = (queue_count[s] > 0) ? queue_tile[s][queue_count[s] - 1] : -1;
    if (t < 0 || received[t] >= tile_beats[t]) begin
      newer = match_first_beat(word);
      if (newer < 0) begin
        if (t >= 0)
          fail($sformatf("slice %0d tile %0d extra beat: %s", s, t, beat_text(word)));
        else
          fail($sformatf("slice %0d beat of no expected tile: %s", s, beat_text(word)));
        return;
      end
      t = newer;
      if (t <= last_tile[s])
        fail($sformatf("slice %0d tile %0d after tile %0d", s, t, last_tile[s]));
      if (!slice_fits(t, s))
        fail($sformatf("tile %0d on slice %0d, expected slice %0d", t, s, tile_slice[t]));
      if (sent[t] != 2)
        fail($sformatf("slice %0d sends pairs of tile %0d, which was never sent whole", s, t));
      if (old_tile(t) && cycle > reach_end)
        fail($sformatf("slice %0d starts tile %0d after a clk_core reset", s, t));
      check_skipped(t, s, 1'b0);
      if (queue_count[s] == 4) begin
        fail($sformatf("slice %0d starts a fifth tile before any tile_done", s));
        return;
      end
      if (trace)
        $display("kmb_tb: cycle %0d: slice %0d starts tile %0d", cycle, s, t);
      queue_tile[s][queue_count[s]] = t;
      queue_count[s]++;
      status[t] = ACTIVE;
      last_tile[s] = t;
      first_cycle[t] = cycle;
    end
    if (old_tile(t) && !grace_open)
      fail($sformatf("slice %0d beat of tile %0d after a clk_core reset", s, t));
    expected = mem[beat_base + tile_start[t] + received[t]];
    if (word !== expected) begin
      fail($sformatf("slice %0d tile %0d beat %0d", s, t, received[t]));
      if (errors <= MAX_REPORTS) begin
        $display("    got      %s", beat_text(word));
        $display("    expected %s", beat_text(expected));
      end
    end
    received[t]++;
    last_cycle[t] = cycle;
  endtask

  // Tiles in flight at a clk_core reset may have been cut anywhere.
  task automatic close_grace();
    for (int t = 0; t < tile_count; t++) begin
      if (!old_tile(t))
        continue;
      if (status[t] == ACTIVE)
        status[t] = CUT;
      else if (status[t] == PENDING && sent[t] > 0)
        status[t] = DROPPED;
    end
    for (int s = 0; s < SLICES; s++) begin
      while (queue_count[s] > 0 && old_tile(queue_tile[s][0]))
        queue_pop(s);
      owed[s] = 0;
      dut_owed[s] = 0;
      credit_d1[s] = 1'b0;
      credit_d2[s] = 1'b0;
      release_wait[s] = 1'b0;
    end
    grace_open = 1'b0;
  endtask

  function automatic bit next_credit(input int s);
    logic feedback;
    feedback = lfsr[s][15] ^ lfsr[s][13] ^ lfsr[s][12] ^ lfsr[s][10];
    lfsr[s] = {lfsr[s][14:0], feedback};
    case (credit_mode[s])
      AT_ONCE: return 1'b1;
      RANDOM:  return int'(lfsr[s][3:0]) < 2 + 4 * ((int'(cycle >> 6) + s) % 4);
      default: return 1'b0;
    endcase
  endfunction

  task automatic monitor_cycle();
    int low;
    int high;
    bit abort_seen;
    logic [303:0] word;
    bit credit;

    cycle++;
    if ($isunknown(evt_tile_done) || $isunknown(evt_error))
      fail("evt outputs unknown");
    for (int b = 0; b < 8; b++)
      if (evt_error[b] === 1'b1)
        event_count[b]++;
    if (trace && (evt_error != 0 || evt_tile_done != 0))
      $display("kmb_tb: cycle %0d: evt_tile_done %08b evt_error %08b", cycle, evt_tile_done,
               evt_error);

    // completions
    low = 0;
    high = 0;
    abort_seen = evt_error[6] === 1'b1;
    for (int s = 0; s < SLICES; s++)
      if (evt_tile_done[s] === 1'b1) begin
        take_done(s, low, high, abort_seen);
        last_activity = cycle;
      end
    if ((evt_error[6:4] & ~high[6:4]) != 0 || (low[6:4] & ~evt_error[6:4]) != 0)
      fail($sformatf("evt_error[6:4] %03b, expected from %03b to %03b", evt_error[6:4], low[6:4],
                     high[6:4]));

    // pair beats
    for (int s = 0; s < SLICES; s++) begin
      word = {pair_valid[s], pair_kernel[s], pair_in_row[s], pair_out_row[s]};
      if ($isunknown(word)) begin
        fail($sformatf("slice %0d pair outputs unknown", s));
        continue;
      end
      if (credit_d2[s] && dut_owed[s] > 0)
        dut_owed[s]--;
      credit_d2[s] = credit_d1[s];
      if (pair_valid[s] == 8'h00) begin
        if (word != '0)
          fail($sformatf("slice %0d pair fields not 0 with no valid lane", s));
        continue;
      end
      last_activity = cycle;
      beat_seen[s] = cycle;
      if (quiet_until[s] >= cycle)
        fail($sformatf("slice %0d beat while its credits are spent", s));
      if (!core_in_reset && !grace_open) begin
        if (dut_owed[s] >= LINK_DEPTH)
          fail($sformatf("slice %0d beat with no credit left", s));
        dut_owed[s]++;
        owed[s]++;
      end
      if (release_wait[s]) begin
        if (cycle > release_deadline[s])
          fail($sformatf("slice %0d used a credit %0d cycles after it was sampled", s,
                         cycle - release_deadline[s] + 3));
        note($sformatf("slice %0d beat %0d cycles after its credit", s,
                       cycle - release_deadline[s] + 3));
        release_wait[s] = 1'b0;
      end
      take_beat(s, word);
    end

    if (grace_open && cycle >= grace_end)
      close_grace();

    // credits
    for (int s = 0; s < SLICES; s++) begin
      credit = 1'b0;
      if (release_wait[s] && cycle > release_deadline[s]) begin
        fail($sformatf("slice %0d held its beat three cycles after a credit", s));
        release_wait[s] = 1'b0;
      end
      if (core_in_reset || grace_open) begin
        credit = reset_access;
      end else if (release_request[s]) begin
        if (owed[s] > 0) begin
          credit = 1'b1;
          owed[s]--;
          release_wait[s] = 1'b1;
          release_deadline[s] = cycle + 4;
          note($sformatf("slice %0d gets one credit", s));
        end else
          fail($sformatf("slice %0d release with no beat owed", s));
        release_request[s] = 1'b0;
      end else if (extra_request[s]) begin
        credit = 1'b1;
        extra_request[s] = 1'b0;
      end else if (owed[s] > 0 && next_credit(s)) begin
        credit = 1'b1;
        owed[s]--;
      end
      pair_credit[s] = credit;
      credit_d1[s] = credit && !core_in_reset && !grace_open;
    end
    reset_access = 1'b0;

    if (cycle > watchdog) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
  endtask

  always @(negedge clk_core)
    if (checking)
      monitor_cycle();

  // ----------------------------------------------------------------------
  // Ingress program
  // ----------------------------------------------------------------------

  task automatic set_flag(input int number);
    flag_set[number] = 1'b1;
    -> flag_event;
  endtask

  task automatic fe_beat(input logic [303:0] op);
    int tile;
    int gap;
    tile = op[287:272];
    gap = op[303:288];
    repeat (gap) @(negedge clk_fe);

    // Woken at a clk_fe edge after it was sampled, so wait for the next low phase.
    if ($realtime == fe_edge_time)
      @(negedge clk_fe);
    s_axis_tdata = op[255:0];
    s_axis_tlast = op[256];
    s_axis_tuser = op[257];
    s_axis_tvalid = 1'b1;
    do
      @(posedge clk_fe);
    while (!fe_accept);

    // A packet that starts while a clk_core reset flushes the ingress is cut
    // there, so its missing-configuration event never comes.
    if (op[258] && ingress_flush) begin
      note("packet cut by the ingress flush");
      event_min[2]--;
      event_max[2]--;
    end
    if (tile > 0) begin
      tile--;
      if (sent[tile] == 0) begin
        note($sformatf("tile %0d enters", tile));
        epoch[tile] = ingress_flush ? core_epoch - 1 : core_epoch;
        sent[tile] = 1;
      end
      if (op[256])
        sent[tile] = 2;
    end
    @(negedge clk_fe);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic fe_reset(input int width, input int phase);
    @(posedge clk_fe);
    #(fe_period * phase / 1000.0);
    s_axis_tvalid = 1'b0;
    rst_fe_n = 1'b0;
    note($sformatf("rst_fe_n low for %0.3f cycles", width / 1000.0));
    for (int t = 0; t < tile_count; t++)
      if (sent[t] > 0 && status[t] == PENDING) begin
        may_abort[t] = 1'b1;
        may_drop[t] = 1'b1;
        if (sent[t] == 1)
          may_complete[t] = 1'b0;
      end
    #(fe_period * width / 1000.0);
    rst_fe_n = 1'b1;
  endtask

  task automatic wait_settled(input int upto, input int quiet);
    bit busy;
    do begin
      @(negedge clk_core);
      busy = 1'b0;
      for (int t = 0; t < upto; t++)
        if (!settled(t))
          busy = 1'b1;
      for (int s = 0; s < SLICES; s++)
        if (queue_count[s] > 0)
          busy = 1'b1;
      if (grace_open || core_in_reset)
        busy = 1'b1;
    end while (busy || cycle - last_activity < quiet);
  endtask

  task automatic note(input string message);
    if (trace)
      $display("kmb_tb: cycle %0d: %s", cycle, message);
  endtask

  task automatic fe_program();
    logic [303:0] op;
    int a;
    int b;
    for (int pc = 0; pc < fe_count; pc++) begin
      op = mem[fe_base + pc];
      a = op[287:272];
      b = op[303:288];
      case (int'(op[271:264]))
        FE_END:    break;
        FE_BEAT:   fe_beat(op);
        FE_TILE:   while (outstanding(tile_slice[a]) >= 2)
                     @(negedge clk_fe);
        FE_IDLE:   repeat (a) @(negedge clk_fe);
        FE_RESET:  fe_reset(a, b);
        FE_SIGNAL: set_flag(a);
        FE_WAIT:   while (!flag_set[a])
                     @(flag_event);
        FE_DRAIN:  wait_settled(tile_count, a);
        default:   fail($sformatf("bad ingress operation %0d", op[271:264]));
      endcase
    end
    fe_done = 1'b1;
  endtask

  // ----------------------------------------------------------------------
  // Core program
  // ----------------------------------------------------------------------

  task automatic core_reset(input int width, input int phase);
    @(posedge clk_core);
    #(core_period * phase / 1000.0);
    rst_core_n = 1'b0;
    note($sformatf("rst_core_n low for %0.3f cycles", width / 1000.0));
    tready_watch = READY_FALL + 1;
    core_in_reset = 1'b1;
    core_epoch++;
    reach_end = cycle + RESET_REACH;
    grace_end = cycle + watchdog;
    ingress_flush = 1'b1;
    flush_wait = FLUSH_IDLE;
    grace_open = 1'b1;
    #(core_period * width / 1000.0);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    grace_end = cycle + GRACE;
    reset_access = 1'b1;
    flush_wait = FLUSH_FALL;
  endtask

  task automatic core_program();
    logic [303:0] op;
    int a;
    int b;
    for (int pc = 0; pc < core_count; pc++) begin
      op = mem[core_base + pc];
      a = op[287:272];
      b = op[303:288];
      case (int'(op[271:264]))
        CORE_END:     break;
        CORE_CREDIT:  for (int s = 0; s < SLICES; s++)
                        if (a[s])
                          credit_mode[s] = b;
        CORE_IDLE:    repeat (a) @(negedge clk_core);
        CORE_RESET:   core_reset(a, b);
        CORE_STALL:   while (stall_run < a)
                        @(negedge clk_fe);
        CORE_TILE:    while (!resolved(a))
                        @(negedge clk_core);
        CORE_BEATS:   while (received[a] < b)
                        @(negedge clk_core);
        CORE_SIGNAL:  set_flag(a);
        CORE_WAIT:    while (!flag_set[a])
                        @(flag_event);
        CORE_RELEASE: repeat (b) begin
                        for (int s = 0; s < SLICES; s++)
                          if (a[s])
                            release_request[s] = 1'b1;
                        repeat (8) @(negedge clk_core);
                      end
        CORE_EXTRA:   begin
                        while (owed[a] != 0 || dut_owed[a] != 0 || queue_count[a] > 0
                               || cycle - beat_seen[a] < 8)
                          @(negedge clk_core);
                        extra_request[a] = 1'b1;
                        repeat (2) @(negedge clk_core);
                      end
        CORE_QUIET:   begin
                        for (int s = 0; s < SLICES; s++)
                          if (a[s])
                            quiet_until[s] = cycle + b;
                        repeat (b) @(negedge clk_core);
                      end
        default:      fail($sformatf("bad core operation %0d", op[271:264]));
      endcase
    end
    core_done = 1'b1;
  endtask

  // both programs, side by side
  initial begin
    wait (programs_go);
    fe_program();
  end

  initial begin
    wait (programs_go);
    core_program();
  end

  // ----------------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------------

  task automatic finish_run();
    int aborted;
    longint sites;
    longint spans;
    int bits [5];
    bits = '{0, 1, 2, 3, 7};
    checking = 1'b0;
    aborted = 0;
    sites = 0;
    spans = 0;
    for (int t = 0; t < tile_count; t++) begin
      case (status[t])
        ACTIVE:   if (received[t] == tile_beats[t])
                    fail($sformatf("tile %0d sent every beat but no tile_done", t));
                  else
                    fail($sformatf("tile %0d stopped after %0d of %0d beats", t, received[t],
                                   tile_beats[t]));
        PENDING:  if (sent[t] > 0 && !may_drop[t] && !old_tile(t))
                    fail($sformatf("tile %0d never completed", t));
                  else if (sent[t] == 0)
                    fail($sformatf("tile %0d never sent", t));
        ABORTED:  aborted++;
        default:  ;
      endcase
      if (tile_flags[t][1] && status[t] == COMPLETE && tile_beats[t] > 0) begin
        sites += tile_sites[t];
        spans += last_cycle[t] - first_cycle[t] + 1;
      end
    end
    if (event_count[3] != aborted)
      fail($sformatf("%0d aborted tiles but %0d evt_error[3] pulses", aborted, event_count[3]));
    for (int j = 0; j < 5; j++)
      if (event_count[bits[j]] < event_min[bits[j]] || event_count[bits[j]] > event_max[bits[j]])
        fail($sformatf("evt_error[%0d] pulsed %0d times, expected %0d to %0d", bits[j],
                       event_count[bits[j]], event_min[bits[j]], event_max[bits[j]]));
    if (!fe_done || !core_done)
      fail("programs did not finish");
    $display("kmb_tb: %s: %0d tiles, %0d cycles of %0.4f ns, longest ingress stall %0d",
             test_name, tile_count, cycle, core_period, stall_max);
    if (rate_run && spans > 0)
      $display("FIGURE sites_per_cycle %0.4f", real'(sites) / real'(spans));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("kmb_tb: %0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    pair_credit = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clear_state();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_run();

    // power-on reset, both domains
    repeat (12) @(negedge clk_core);
    checking = 1'b1;
    repeat (8) @(negedge clk_core);
    rst_fe_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_fe);
    while (s_axis_tready !== 1'b1)
      @(negedge clk_fe);

    programs_go = 1'b1;
    wait (fe_done && core_done);
    wait_settled(tile_count, 100);
    finish_run();
  end

endmodule
