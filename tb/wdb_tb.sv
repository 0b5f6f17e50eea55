// =============================================================================
// wdb_tb.sv  Self-checking top-level testbench of the WDB
// =============================================================================
module wdb_tb;
  import wdb_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes of the case tables
  // ---------------------------------------------------------------------------
  localparam int MAX_BEATS  = 16384;
  localparam int MAX_WORDS  = 65536;
  localparam int MAX_OPS    = 4096;
  localparam int MAX_META   = 4096;
  localparam int MAX_SEGS   = 16;
  localparam int MAX_PHASES = 8;
  localparam int MAX_CHECKS = 16;
  localparam int MAX_RATES  = 4;
  localparam int NONE       = 32'hFFFF_FFFF;

  // Script operations, as model/gen_cases.py writes them
  localparam int OP_END        = 8'h00;
  localparam int OP_WR         = 8'h01;
  localparam int OP_RD         = 8'h02;
  localparam int OP_POLL       = 8'h03;
  localparam int OP_GO         = 8'h04;
  localparam int OP_WAIT_BEATS = 8'h05;
  localparam int OP_WAIT_WORDS = 8'h06;
  localparam int OP_WAIT_CHECK = 8'h07;
  localparam int OP_CHECK      = 8'h08;
  localparam int OP_RST        = 8'h09;
  localparam int OP_WAIT_RST   = 8'h0A;
  localparam int OP_CFGRST     = 8'h0B;
  localparam int OP_GLITCH     = 8'h0C;
  localparam int OP_DELAY      = 8'h0D;
  localparam int OP_REGULATOR  = 8'h0E;
  localparam int OP_COLCFG     = 8'h0F;
  localparam int OP_PRODUCER   = 8'h10;
  localparam int OP_QUIET      = 8'h11;
  localparam int OP_MARK       = 8'h12;
  localparam int OP_RATE       = 8'h13;
  localparam int OP_HEADWATCH  = 8'h14;
  localparam int OP_PWR_EN     = 8'h15;
  localparam int OP_TEST_MODE  = 8'h16;
  localparam int OP_RST_COVER  = 8'h17;
  localparam int OP_INGRESS    = 8'h18;
  localparam int OP_LOAD_COUNT = 8'h19;

  localparam int RATE_FIGURE    = 0;
  localparam int RATE_LANES     = 1;
  localparam int RATE_AGGREGATE = 2;

  localparam int ACK_LIMIT   = 32;     // cfg_clk cycles to reg_ack
  localparam int POLL_LIMIT  = 20000;  // reads of one poll

  // The clamps come at the earliest one edge after the multicast has let its
  // last word go, and pwr_en falls five edges after the clamps, so the bench
  // sees the fall at least six edges after it sees that word
  localparam int DOWN_EDGES  = 6;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic                    clk        = 1'b0;
  logic                    rst_n      = 1'b1;
  logic                    cfg_clk    = 1'b0;
  logic                    cfg_rst_n  = 1'b1;
  logic [BEAT_BITS-1:0]    in_tdata   = '0;
  logic                    in_tvalid  = 1'b0;
  logic                    in_tlast   = 1'b0;
  logic                    in_tready;
  logic [COLS*64-1:0]      col_data;
  logic [COLS-1:0]         col_valid;
  logic [COLS-1:0]         col_credit = '0;
  logic                    reg_req    = 1'b0;
  logic                    reg_we     = 1'b0;
  logic [11:0]             reg_addr   = '0;
  logic [31:0]             reg_wdata  = '0;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic                    pwr_en;
  logic                    pwr_good;
  logic                    scan_en    = 1'b0;
  logic                    test_mode  = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in    = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;

  wdb dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .in_tdata   (in_tdata),
    .in_tvalid  (in_tvalid),
    .in_tlast   (in_tlast),
    .in_tready  (in_tready),
    .col_data   (col_data),
    .col_valid  (col_valid),
    .col_credit (col_credit),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .pwr_en     (pwr_en),
    .pwr_good   (pwr_good),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case tables
  // ---------------------------------------------------------------------------
  logic [259:0] stream_mem [MAX_BEATS];
  logic [63:0]  expect_mem [MAX_WORDS];
  logic [127:0] script_mem [MAX_OPS];
  logic [31:0]  meta_mem   [MAX_META];

  string test_name = "workload";
  real   period_ns = 1.0;
  real   cfg_phase_ns = 2.3;
  int    watchdog_cycles = 0;
  int    average_milli = 0;
  int    segments = 0;
  int    phases = 0;
  int    checks = 0;
  int    rates = 0;

  int seg_start   [MAX_SEGS];
  int seg_beats   [MAX_SEGS];
  int phase_start [MAX_PHASES][COLS];
  int phase_words [MAX_PHASES][COLS];
  int check_phase [MAX_CHECKS];
  int check_words [MAX_CHECKS][COLS];
  int rate_symbols [MAX_RATES][COLS];
  int rate_total   [MAX_RATES];

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  longint cycle = 0;
  int     phase = 0;
  int     received [COLS];
  int     credits  [COLS];
  bit     finished = 1'b0;

  // Producer
  int  go_queue [$];
  bit  producing = 1'b0;
  int  prod_seg = 0;
  int  prod_index = 0;
  int  prod_end = 0;
  int  gap_percent = 0;
  int  seg_accepted [MAX_SEGS];
  bit  filler = 1'b0;
  bit  withdrawn = 1'b0;
  int  drive_epoch = 0;
  bit  restart_armed = 1'b0;
  longint restart_cycle = 0;
  int  restart_seg = NONE;
  int  restart_mode = 0;
  bit  rst_released = 1'b1;

  // Resets and ingress handshakes seen
  int     resets_ready = 0;
  int     resets_valid = 0;
  int     release_edge = 0;
  int     release_open = 4;
  bit     release_late = 1'b0;
  int     cfg_release_edges = 0;
  int     ingress_stalls = 0;
  int     ingress_drops = 0;
  int     ingress_run = 0;
  int     ingress_longest = 0;
  bit     accepted_last = 1'b0;
  int     loads_accepted = 0;
  longint last_accept = 0;

  // Power-down order
  longint last_word = -1;
  logic   pwr_en_before = 1'b1;

  // Columns
  int     drain_min [COLS];
  int     drain_max [COLS];
  int     stuck     [COLS];
  int     held      [COLS];
  longint free_at   [COLS][$];
  longint last_free [COLS];
  int     release_held [COLS];

  // Rate window and watches
  bit     window = 1'b0;
  longint window_start = 0;
  longint first_seen [COLS];
  longint last_seen  [COLS];
  longint any_first = -1;
  longint any_last = -1;
  int     headwatch = 0;
  int     headwatch_check = 0;
  longint last_delivery [COLS];
  longint quiet_until = 0;

  // Regulator
  int  rise_ns = 100;
  int  fall_ns = 150;
  bit  rail = 1'b0;
  bit  glitch = 1'b0;
  logic rail_target = 1'b0;
  real rail_since = 0.0;

  // Host and script
  bit host_immediate = 1'b0;
  int script_line = 0;

  assign pwr_good = rail & !glitch;

  // ===========================================================================
  // Failure
  // ===========================================================================
  function automatic void fail(input string text);
    $display("BENCH FAIL %s: %s (cycle %0d, time %0t)", test_name, text, cycle, $realtime);
    $finish;
  endfunction

  // ===========================================================================
  // Case files
  // ===========================================================================
  task automatic read_case();
    string folder;
    int    cursor;
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "stream.hex"}, stream_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "script.hex"}, script_mem);
    $readmemh({folder, "meta.hex"}, meta_mem);
    if (meta_mem[0] !== 32'd1)
      fail({"cannot read ", folder, "meta.hex"});
    segments        = meta_mem[1];
    phases          = meta_mem[2];
    checks          = meta_mem[3];
    rates           = meta_mem[4];
    watchdog_cycles = meta_mem[5];
    average_milli   = meta_mem[6];
    if (segments > MAX_SEGS || phases > MAX_PHASES || checks > MAX_CHECKS || rates > MAX_RATES)
      fail("case tables exceed the bench's sizes");
    cursor = 8;
    for (int s = 0; s < segments; s++) begin
      seg_start[s] = meta_mem[cursor];
      seg_beats[s] = meta_mem[cursor + 1];
      cursor += 2;
    end
    for (int p = 0; p < phases; p++) begin
      for (int c = 0; c < COLS; c++) begin
        phase_start[p][c] = meta_mem[cursor];
        phase_words[p][c] = meta_mem[cursor + 1];
        cursor += 2;
      end
    end
    for (int k = 0; k < checks; k++) begin
      check_phase[k] = meta_mem[cursor];
      cursor++;
      for (int c = 0; c < COLS; c++) begin
        check_words[k][c] = meta_mem[cursor];
        cursor++;
      end
    end
    for (int r = 0; r < rates; r++) begin
      for (int c = 0; c < COLS; c++) begin
        rate_symbols[r][c] = meta_mem[cursor];
        cursor++;
      end
      rate_total[r] = meta_mem[cursor];
      cursor++;
    end
  endtask

  // ===========================================================================
  // Clocks and cycle count
  // ===========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    for (int i = 0; i < test_name.len(); i++)
      cfg_phase_ns += 0.071 * test_name.getc(i);
    cfg_phase_ns = cfg_phase_ns - 10.0 * $floor(cfg_phase_ns / 10.0);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_phase_ns);
        forever #(5.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // VDD_DEC regulator
  // ===========================================================================
  initial begin
    forever begin
      #(1.0);
      if (pwr_en !== rail_target) begin
        rail_target = pwr_en;
        rail_since = $realtime;
      end
      if (rail_target === 1'b1 && $realtime - rail_since >= rise_ns)
        rail = 1'b1;
      if (rail_target !== 1'b1 && $realtime - rail_since >= fall_ns)
        rail = 1'b0;
    end
  end

  // ===========================================================================
  // AXI4-Stream producer
  // ===========================================================================
  // Beats are driven a fifth of a period after the edge, as a master's
  // clock-to-output delay, so that a path from in_tvalid to in_tready would
  // move in_tready between edges.
  localparam int DRIVE_KEEP = 0;
  localparam int DRIVE_BEAT = 1;
  localparam int DRIVE_IDLE = 2;

  function automatic logic [BEAT_BITS-1:0] poison_header();
    logic [BEAT_BITS-1:0] header;
    header = BEAT_BITS'(HDR_MAX_BEATS);
    for (int i = 0; i < HDR_MAX_BEATS; i++)
      header[32 + 8 * i +: 8] = 8'h80 | 8'(i);
    return header;
  endfunction

  function automatic void drive_beat(input int index);
    in_tdata  = stream_mem[index][BEAT_BITS-1:0];
    in_tlast  = stream_mem[index][BEAT_BITS];
    in_tvalid = 1'b1;
    filler = 1'b0;
  endfunction

  // A chunk header whose beats would open a substream on every lane, offered
  // only under reset
  function automatic void drive_filler();
    in_tdata  = poison_header();
    in_tlast  = 1'b0;
    in_tvalid = 1'b1;
    filler = 1'b1;
  endfunction

  function automatic void start_segment(input int segment);
    producing = 1'b0;
    filler = 1'b0;
    if (segment != NONE && seg_beats[segment] > 0) begin
      prod_seg = segment;
      prod_index = seg_start[segment];
      prod_end = seg_start[segment] + seg_beats[segment];
      producing = 1'b1;
    end
  endfunction

  // The case's beat raised at the instant rst_n rises
  function automatic void offer_at_release();
    restart_armed = 1'b0;
    withdrawn = 1'b0;
    drive_epoch++;
    go_queue.delete();
    start_segment(restart_seg);
    if (producing)
      drive_beat(prod_index);
  endfunction

  always @(posedge clk) begin
    bit offered;
    bit restart;
    int decision;
    int epoch;
    offered = in_tvalid;
    restart = 1'b0;

    // Handshake
    if (rst_n && in_tvalid && in_tready) begin
      offered = 1'b0;
      if (filler) begin
        filler = 1'b0;
      end else begin
        seg_accepted[prod_seg]++;
        prod_index++;
        if (prod_index == prod_end)
          producing = 1'b0;
      end
    end

    // Last edge of rst_n: stale beats dropped, and the case's beat offered
    // now (0), at the release (1) or at the first edge after it (2)
    if (restart_armed && cycle == restart_cycle) begin
      go_queue.delete();
      producing = 1'b0;
      offered = 1'b0;
      filler = 1'b0;
      if (restart_mode == 0) begin
        restart_armed = 1'b0;
        restart = 1'b1;
        if (restart_seg != NONE)
          go_queue.push_back(restart_seg);
      end else begin
        withdrawn = 1'b1;
      end
    end
    if (restart_armed && restart_mode == 2 && cycle == restart_cycle + 1) begin
      restart_armed = 1'b0;
      withdrawn = 1'b0;
      restart = 1'b1;
      if (restart_seg != NONE)
        go_queue.push_back(restart_seg);
    end

    // A filler beat offered only under reset is taken back after it
    if (rst_n && filler && offered) begin
      filler = 1'b0;
      offered = 1'b0;
    end

    // Next segment
    if (!producing && go_queue.size() > 0)
      start_segment(go_queue.pop_front());

    // Offer a beat, with gaps between beats only
    if (offered)
      decision = DRIVE_KEEP;
    else if (producing && (restart || !rst_n || gap_percent == 0 || $urandom_range(99) >= gap_percent))
      decision = DRIVE_BEAT;
    else
      decision = DRIVE_IDLE;

    // Drive after the output delay, unless the release offered a beat since.
    // Under reset an idle producer offers the filler beat, so that every
    // edge of a reset sees a transfer offered.
    epoch = drive_epoch;
    #(0.2 * period_ns);
    if (epoch == drive_epoch) begin
      if (decision == DRIVE_BEAT) begin
        drive_beat(prod_index);
      end else if (decision == DRIVE_IDLE) begin
        if (!rst_n && !withdrawn) begin
          drive_filler();
        end else begin
          in_tvalid = 1'b0;
          in_tlast  = 1'b0;
          filler = 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // PE columns: 4-entry buffers, one credit pulse per freed entry
  // ===========================================================================
  always @(posedge clk) begin
    logic [COLS-1:0] pulse;
    pulse = '0;
    for (int c = 0; c < COLS; c++) begin
      if (!rst_n) begin
        free_at[c].delete();
        held[c] = 0;
        release_held[c] = 0;
        credits[c] = COL_CREDITS;
        last_free[c] = 0;
      end else begin
        logic [63:0] word;
        word = col_data[64*c +: 64];

        // Delivery: credit, order and word
        if (col_valid[c]) begin
          if (credits[c] <= 0)
            fail($sformatf("column %0d got a word with no credit", c));
          if (cycle < quiet_until)
            fail($sformatf("column %0d got a word while the block must be quiet", c));
          if (received[c] >= phase_words[phase][c])
            fail($sformatf("column %0d got word %0d, beyond the %0d expected: %h", c, received[c],
                           phase_words[phase][c], word));
          if (word !== expect_mem[phase_start[phase][c] + received[c]])
            fail($sformatf("column %0d word %0d is %h, expected %h", c, received[c], word,
                           expect_mem[phase_start[phase][c] + received[c]]));
          received[c]++;
          last_delivery[c] = cycle;
          if (window) begin
            if (first_seen[c] < 0)
              first_seen[c] = cycle;
            last_seen[c] = cycle;
            if (any_first < 0)
              any_first = cycle;
            any_last = cycle;
          end

          // Entry kept, or drained after a delay
          if (held[c] < stuck[c]) begin
            held[c]++;
          end else begin
            longint at;
            at = cycle + drain_min[c] + $urandom_range(drain_max[c] - drain_min[c]);
            if (at <= last_free[c])
              at = last_free[c] + 1;
            last_free[c] = at;
            free_at[c].push_back(at);
          end
        end
        credits[c] = credits[c] - int'(col_valid[c]) + int'(col_credit[c]);
        if (credits[c] > COL_CREDITS)
          fail($sformatf("column %0d credit count above %0d", c, COL_CREDITS));

        // Kept entries given back
        if (release_held[c] > 0 && held[c] > 0) begin
          longint at;
          at = (cycle + 1 > last_free[c]) ? cycle + 1 : last_free[c] + 1;
          last_free[c] = at;
          free_at[c].push_back(at);
          held[c]--;
          release_held[c]--;
        end

        if (free_at[c].size() > 0 && free_at[c][0] <= cycle) begin
          void'(free_at[c].pop_front());
          pulse[c] = 1'b1;
        end

        // Waiting with words owed
        if (headwatch > 0 && received[c] < check_words[headwatch_check][c] && cycle - last_delivery[c] > headwatch)
          fail($sformatf("column %0d waited over %0d cycles for a word", c, headwatch));
      end
    end
    col_credit <= pulse;
  end

  // ===========================================================================
  // Handshakes under reset
  // ===========================================================================
  // No transfer while a port's reset is asserted. After rst_n rises, edge 1
  // being the first at which it is high, in_tready and col_valid are low up
  // to edge 4 (edge 2 in test mode) and a beat can be taken at the next, or
  // one edge later when rst_n rose within a tenth of a period of an edge.
  always @(posedge clk) begin
    if (!rst_n && in_tvalid && in_tready)
      fail("a beat was accepted while rst_n was low");
    if (!rst_n && in_tready !== 1'b0)
      fail("in_tready high at a clk edge while rst_n was low");
    if (!rst_n && col_valid !== '0)
      fail($sformatf("col_valid %h at a clk edge while rst_n was low", col_valid));
    if (release_edge > 0) begin
      if (release_edge <= release_open && (in_tready !== 1'b0 || col_valid !== '0))
        fail($sformatf("in_tready %b, col_valid %h at edge %0d after rst_n rose, before the port gates open",
                       in_tready, col_valid, release_edge));
      if (release_edge > release_open && in_tready !== 1'b1 && (release_edge > release_open + 1 || !release_late))
        fail($sformatf("in_tready low at edge %0d after rst_n rose, after the port gates open", release_edge));
      release_edge = release_edge > release_open && (in_tready === 1'b1 || !release_late) ? 0 : release_edge + 1;
    end
    if (watchdog_cycles > 0 && cycle > watchdog_cycles)
      fail($sformatf("watchdog, script operation %0d (%h) not done", script_line, script_mem[script_line][127:96]));
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && reg_ack)
      fail("reg_ack high while cfg_rst_n was low");
    if (cfg_release_edges > 0) begin
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack high at edge %0d after cfg_rst_n rose, before its synchronizer released",
                       3 - cfg_release_edges));
      cfg_release_edges--;
    end
  end

  always @(negedge rst_n) begin
    #(0.01);
    if (!rst_n && (in_tready !== 1'b0 || col_valid !== '0))
      fail("in_tready or col_valid not low at once when rst_n fell");
  end

  always @(negedge cfg_rst_n) begin
    #(0.01);
    if (!cfg_rst_n && reg_ack !== 1'b0)
      fail("reg_ack not low at once when cfg_rst_n fell");
  end

  // in_tready comes from a register: it moves only at a clk edge, or falls
  // when rst_n asserts
  function automatic bit at_clk_edge();
    real offset;
    offset = $realtime - period_ns / 2.0;
    offset = offset - period_ns * $floor(offset / period_ns + 0.5);
    return offset < 0.0005 && offset > -0.0005;
  endfunction

  always @(in_tready) begin
    if (cycle > 2 && !at_clk_edge() && !(!rst_n && in_tready === 1'b0))
      fail($sformatf("in_tready changed to %b between clk edges", in_tready));
  end

  // ===========================================================================
  // Ingress handshake statistics
  // ===========================================================================
  always @(posedge clk) begin
    bit accepted;
    accepted = rst_n && in_tvalid && in_tready;
    if (rst_n && in_tvalid && !in_tready) begin
      ingress_stalls++;
      if (accepted_last)
        ingress_drops++;
    end
    ingress_run = accepted ? ingress_run + 1 : 0;
    if (ingress_run > ingress_longest)
      ingress_longest = ingress_run;
    accepted_last = accepted;

    // Loads for LOAD_COUNT, which rst_n clears
    if (!rst_n)
      loads_accepted = 0;
    else if (accepted && in_tlast)
      loads_accepted++;
    if (accepted)
      last_accept = cycle;
  end

  // ===========================================================================
  // Power-down order
  // ===========================================================================
  // pwr_en falling with pwr_good still high ends a requested power-down,
  // which must leave the partitions' units time to take their reset. The
  // bench cannot see the clamps, so it bounds the fall from the last word
  // delivered before it. The bound is weak: it also held on the sequencer
  // that lowered pwr_en one edge after the clamps, since the drain waits for
  // 16 quiet cycles first. The four-state power run checks the partitions'
  // reset registers at the fall.
  always @(posedge clk) begin
    if (rst_n && !test_mode && pwr_en_before === 1'b1 && pwr_en === 1'b0 && pwr_good === 1'b1) begin
      if (last_word < 0) begin
        $display("pwr_en fell at cycle %0d, no word delivered before it", cycle);
      end else begin
        $display("pwr_en fell at cycle %0d, %0d edges after the last word was delivered", cycle, cycle - last_word);
        if (cycle - last_word < DOWN_EDGES)
          fail($sformatf("pwr_en fell %0d edges after the last word, before the partitions can be in reset (%0d)",
                         cycle - last_word, DOWN_EDGES));
      end
    end
    if (col_valid !== '0)
      last_word = cycle;
    pwr_en_before = pwr_en;
  end

  // ===========================================================================
  // Host on the register port
  // ===========================================================================
  function automatic bit cfg_side(input logic [11:0] addr);
    return addr[11:2] == REG_ID[11:2] || addr[11:2] == REG_SCRATCH[11:2];
  endfunction

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    if (!host_immediate)
      @(negedge cfg_clk);
    host_immediate = 1'b0;
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;

    // Acknowledge within the limit while clk runs and rst_n is high
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (rst_n)
        waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("no reg_ack within %0d cfg_clk cycles for address %h", ACK_LIMIT, addr));
    end while (!reg_ack);
    if (!cfg_side(addr) && !rst_n)
      fail($sformatf("reg_ack rose for address %h while rst_n was low", addr));
    rdata = reg_rdata;

    @(negedge cfg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("reg_ack stayed high after reg_req fell, address %h", addr));
    end while (reg_ack);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  // cfg_rst_n alone: idle (0), while waiting for reg_ack (1), or with reg_ack
  // high (2). It falls and rises at the given times after a cfg_clk edge (in
  // 10 ps, 0 for the falling edge). A request stands at every cfg_clk edge
  // of the reset but the last, and the next one is raised as it rises.
  task automatic cfg_reset(input int mode, input logic [11:0] addr, input logic [31:0] timing);
    real fall_ns;
    real release_ns;
    fall_ns = timing[15:0] != 0 ? timing[15:0] / 100.0 : 5.0;
    release_ns = timing[31:16] != 0 ? timing[31:16] / 100.0 : 5.0;
    @(negedge cfg_clk);
    host_immediate = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = addr;
    reg_wdata = '0;
    if (mode == 1) begin
      reg_req = 1'b1;
      @(negedge cfg_clk);
    end else if (mode == 2) begin
      reg_req = 1'b1;
      do @(posedge cfg_clk); while (!reg_ack);
    end
    @(posedge cfg_clk);
    #(fall_ns);
    if (mode == 1 && reg_ack)
      fail("reg_ack rose before the reset that was to catch its access");
    if (mode == 2 && !reg_ack)
      fail("reg_ack fell with reg_req still high");
    cfg_rst_n = 1'b0;
    reg_req = 1'b1;
    repeat (4) @(posedge cfg_clk);
    #(0.5);
    reg_req = 1'b0;
    @(posedge cfg_clk);
    #(release_ns);

    // Release, and raise the next request at once
    cfg_rst_n = 1'b1;
    cfg_release_edges = 2;
    host_immediate = 1'b1;
  endtask

  // ===========================================================================
  // rst_n alone, asserted and released between clk edges
  // ===========================================================================
  // timing holds the fall and the release in thousandths of a period after a
  // clk edge ([9:0] and [19:10], 0 for 0.37) and in [21:20] when the case's
  // beat is offered: before the release (0), at it (1) or at the edge after
  // it (2). With [22] set, rst_n falls only in a cycle with in_tready high and
  // a word on col_valid, within 4096 cycles. Every edge of the reset sees a
  // beat offered.
  task automatic reset_block(input int low_cycles, input int offered_seg, input logic [31:0] timing);
    real fall;
    real rise;
    int  waited;
    fall = timing[9:0] != 0 ? timing[9:0] / 1000.0 : 0.37;
    rise = timing[19:10] != 0 ? timing[19:10] / 1000.0 : 0.37;
    waited = 0;
    do begin
      @(posedge clk);
      #(fall * period_ns);
      waited++;
    end while (timing[22] && !(in_tready === 1'b1 && col_valid !== '0) && waited < 4096);

    // Ports as they stood just before the fall
    if (in_tready === 1'b1)
      resets_ready++;
    if (col_valid !== '0)
      resets_valid++;
    $display("rst_n falls at %0.3f of cycle %0d with in_tready %b, col_valid %h", fall, cycle, in_tready, col_valid);

    rst_n = 1'b0;
    rst_released = 1'b0;
    if (!in_tvalid)
      drive_filler();
    phase++;
    if (phase >= phases)
      fail("reset beyond the case's phases");
    for (int c = 0; c < COLS; c++)
      received[c] = 0;
    restart_seg = offered_seg;
    restart_mode = int'(timing[21:20]);
    restart_cycle = cycle + low_cycles;
    restart_armed = 1'b1;
    fork
      begin
        do @(posedge clk); while (cycle != restart_cycle);
        #(rise * period_ns);
            rst_n = 1'b1;
        rst_released = 1'b1;
        release_open = test_mode ? 2 : 4;
        release_late = rise < 0.1 || rise > 0.9;
        release_edge = 1;
        if (restart_mode == 1)
          offer_at_release();
      end
    join_none
  endtask

  // ===========================================================================
  // Rates
  // ===========================================================================
  task automatic report_rate(input int kind, input int table_index, input int bound_milli);
    real    lowest;
    real    plain;
    int     lowest_col;
    longint span;
    lowest = 1.0e9;
    plain = 1.0e9;
    lowest_col = -1;
    if (kind == RATE_AGGREGATE) begin
      real aggregate;
      span = any_last - any_first;
      if (span <= 0)
        fail("no deliveries in the rate window");
      aggregate = real'(rate_total[table_index]) / real'(span + 8);
      $display("broadcast: %0d symbols over %0d cycles, %0.4f symbols per cycle for the block",
               rate_total[table_index], span, aggregate);
      if (aggregate > bound_milli / 1000.0 * 1.01)
        fail($sformatf("broadcast rate %0.4f is above the %0.3f that the column order allows",
                       aggregate, bound_milli / 1000.0));
      return;
    end
    for (int c = 0; c < COLS; c++) begin
      if (rate_symbols[table_index][c] > 0) begin
        real rate;
        span = last_seen[c] - first_seen[c];
        if (first_seen[c] < 0 || span <= 0)
          fail($sformatf("column %0d has no span in the rate window", c));
        rate = real'(rate_symbols[table_index][c]) / real'(span);
        if (rate < lowest) begin
          lowest = rate;
          lowest_col = c;
          plain = real'(rate_symbols[table_index][c]) / real'(span + 8);
        end
      end
    end
    $display("average code length %0.3f bits", average_milli / 1000.0);
    $display("lowest lane rate on column %0d: %0.4f symbols per cycle (%0.4f counting the first word's 8 cycles)",
             lowest_col, lowest, plain);
    if (plain < bound_milli / 1000.0)
      fail($sformatf("lane rate %0.4f is below %0.3f", plain, bound_milli / 1000.0));
    if (kind == RATE_FIGURE) begin
      $display("FIGURE lane_symbols_per_cycle %0.4f", lowest);
      $display("FIGURE cycles %0d", any_last - window_start);
    end else begin
      $display("%s lane_symbols_per_cycle %0.4f", test_name, lowest);
    end
  endtask

  // ===========================================================================
  // Script
  // ===========================================================================
  task automatic column_config(input logic [15:0] mask, input int low, input int high, input int keep);
    for (int c = 0; c < COLS; c++) begin
      if (mask[c]) begin
        drain_min[c] = low;
        drain_max[c] = high;
        if (keep < held[c])
          release_held[c] = held[c] - keep;
        stuck[c] = keep;
      end
    end
  endtask

  function automatic bit checkpoint_reached(input int k, input bit exact);
    if (check_phase[k] != phase)
      fail($sformatf("checkpoint %0d belongs to phase %0d, the bench is in phase %0d", k, check_phase[k], phase));
    for (int c = 0; c < COLS; c++) begin
      if (exact ? received[c] != check_words[k][c] : received[c] < check_words[k][c])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_script();
    int pc;
    pc = 0;
    forever begin
      logic [31:0] op, a, b, c;
      logic [31:0] data;
      {op, a, b, c} = script_mem[pc];
      script_line = pc;
      pc++;
      case (op)
        OP_END: begin
          for (int col = 0; col < COLS; col++) begin
            if (received[col] != phase_words[phase][col])
              fail($sformatf("column %0d received %0d words of %0d", col, received[col], phase_words[phase][col]));
          end
          if (producing || go_queue.size() > 0)
            fail("the producer still holds beats");
          return;
        end
        OP_WR:
          reg_write(a[11:0], b);
        OP_RD: begin
          reg_read(a[11:0], data);
          if ((data & c) !== (b & c))
            fail($sformatf("read of %h gave %h, expected %h under mask %h (script line %0d)", a[11:0], data, b, c, pc));
        end
        OP_POLL: begin
          int tries;
          tries = 0;
          do begin
            reg_read(a[11:0], data);
            tries++;
            if (tries > POLL_LIMIT)
              fail($sformatf("poll of %h never gave %h under mask %h, last %h", a[11:0], b, c, data));
          end while ((data & c) !== (b & c));
        end
        OP_GO:
          go_queue.push_back(a);
        OP_WAIT_BEATS:
          while (seg_accepted[a] < b)
            @(posedge clk);
        OP_WAIT_WORDS: begin
          int total;
          do begin
            @(posedge clk);
            total = 0;
            for (int col = 0; col < COLS; col++)
              total += received[col];
          end while (total < a);
        end
        OP_WAIT_CHECK:
          while (!checkpoint_reached(a, 1'b0))
            @(posedge clk);
        OP_CHECK:
          if (!checkpoint_reached(a, 1'b1))
            fail($sformatf("columns do not hold exactly the words of checkpoint %0d", a));
        OP_RST:
          reset_block(a, b, c);
        OP_WAIT_RST:
          while (!rst_released)
            @(posedge clk);
        OP_CFGRST:
          cfg_reset(a, b[11:0], c);
        OP_GLITCH: begin
          glitch = 1'b1;
          #(real'(a));
          glitch = 1'b0;
        end
        OP_DELAY:
          repeat (a) @(posedge clk);
        OP_REGULATOR: begin
          rise_ns = a;
          fall_ns = b;
        end
        OP_COLCFG:
          column_config(a[15:0], b[15:0], b[31:16], c);
        OP_PRODUCER:
          gap_percent = a;
        OP_QUIET: begin
          quiet_until = cycle + a;
          while (cycle < quiet_until)
            @(posedge clk);
        end
        OP_MARK: begin
          for (int col = 0; col < COLS; col++) begin
            first_seen[col] = -1;
            last_seen[col] = -1;
          end
          any_first = -1;
          any_last = -1;
          window_start = cycle;
          window = 1'b1;
        end
        OP_RATE:
          report_rate(a, b, c);
        OP_HEADWATCH: begin
          for (int col = 0; col < COLS; col++)
            last_delivery[col] = cycle;
          headwatch_check = b;
          headwatch = a;
        end
        OP_PWR_EN:
          if (pwr_en !== a[0])
            fail($sformatf("pwr_en is %b, expected %b", pwr_en, a[0]));
        OP_TEST_MODE: begin
          @(negedge clk);
          test_mode = a[0];
        end
        OP_RST_COVER: begin
          $display("rst_n fell %0d times with in_tready high and %0d times with col_valid high",
                   resets_ready, resets_valid);
          if (resets_ready < a || resets_valid < b)
            fail($sformatf("rst_n must fall at least %0d times with in_tready high and %0d times with col_valid high",
                           a, b));
        end
        OP_LOAD_COUNT: begin
          int          counted;
          longint      start;
          logic [31:0] count;
          start = cycle;
          do @(posedge clk); while (cycle - start < a || cycle - last_accept < a);
          if (b[0] && !(in_tvalid === 1'b1 && in_tready === 1'b0))
            fail("the ingress port is not holding a beat back");
          counted = loads_accepted;
          reg_read(REG_LOAD_COUNT, count);
          $display("LOAD_COUNT %0d, beats accepted with in_tlast %0d", count, counted);
          if (loads_accepted != counted)
            fail("a beat with in_tlast was accepted during the read of LOAD_COUNT");
          if (count !== counted)
            fail($sformatf("LOAD_COUNT is %0d, %0d beats with in_tlast were accepted", count, counted));
        end
        OP_INGRESS: begin
          $display("ingress: %0d stalled cycles, %0d after a beat taken, longest run %0d beats",
                   ingress_stalls, ingress_drops, ingress_longest);
          if (ingress_stalls < a || ingress_drops < b || ingress_longest < c)
            fail($sformatf("ingress must see at least %0d stalled cycles, %0d after a beat taken and a run of %0d beats",
                           a, b, c));
        end
        default:
          fail($sformatf("unknown script operation %h at line %0d", op, pc));
      endcase
    end
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================
  initial begin
    for (int c = 0; c < COLS; c++) begin
      received[c] = 0;
      credits[c] = COL_CREDITS;
      drain_min[c] = 1;
      drain_max[c] = 1;
      stuck[c] = 0;
      held[c] = 0;
      release_held[c] = 0;
      last_free[c] = 0;
      first_seen[c] = -1;
      last_seen[c] = -1;
      last_delivery[c] = 0;
    end
    for (int s = 0; s < MAX_SEGS; s++)
      seg_accepted[s] = 0;
    read_case();
    $display("test %s: %0d segments, %0d phases, average code length %0.3f bits",
             test_name, segments, phases, average_milli / 1000.0);

    // Both resets at start
    #(0.2);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b1;
    release_edge = 1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);

    run_script();
    repeat (20) @(posedge clk);
    $display("test %s done at cycle %0d", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
