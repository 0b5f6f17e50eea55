// =============================================================================
// power_tb.sv  Gate-level power-down and wake with unknown partition outputs
// =============================================================================
`timescale 1ns/1ps

module power_tb;
  import wdb_pkg::*;

  localparam int MAX_BEATS  = 1024;
  localparam int MAX_WORDS  = 4096;
  localparam int MAX_OPS    = 1024;
  localparam int MAX_META   = 1024;
  localparam int MAX_SEGS   = 8;
  localparam int MAX_CHECKS = 8;
  localparam int POLL_LIMIT = 60;

  // Partition outputs stay forced this many cycles after pwr_good rises,
  // inside the 16 cycles for which the sequencer holds the partition resets
  localparam int RELEASE_CYCLES = 4;

  // Script operations of the case files
  localparam int OP_END        = 8'h00;
  localparam int OP_WR         = 8'h01;
  localparam int OP_RD         = 8'h02;
  localparam int OP_POLL       = 8'h03;
  localparam int OP_GO         = 8'h04;
  localparam int OP_WAIT_BEATS = 8'h05;
  localparam int OP_WAIT_CHECK = 8'h07;
  localparam int OP_CHECK      = 8'h08;
  localparam int OP_REGULATOR  = 8'h0E;
  localparam int OP_QUIET      = 8'h11;
  localparam int OP_PWR_EN     = 8'h15;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  `include "ports.svh"

  `include "host.svh"
  `include "probes.svh"

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %s (cycle %0d, %0t)", text, cycle, $realtime);
    if (errors == 30) begin
      $display("XSIM FAIL after 30 errors");
      $finish;
    end
  endfunction

  task automatic finish();
    if (errors == 0)
      $display("XSIM PASS");
    else
      $display("XSIM FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Case tables
  // ---------------------------------------------------------------------------
  logic [259:0] stream_mem [MAX_BEATS];
  logic [63:0]  expect_mem [MAX_WORDS];
  logic [127:0] script_mem [MAX_OPS];
  logic [31:0]  meta_mem   [MAX_META];

  int segments = 0;
  int checks = 0;
  int watchdog_cycles = 0;
  int seg_start   [MAX_SEGS];
  int seg_beats   [MAX_SEGS];
  int col_start   [COLS];
  int col_words   [COLS];
  int check_words [MAX_CHECKS][COLS];

  task automatic read_case();
    int cursor;
    $readmemh({`CASE_DIR, "stream.hex"}, stream_mem);
    $readmemh({`CASE_DIR, "expect.hex"}, expect_mem);
    $readmemh({`CASE_DIR, "script.hex"}, script_mem);
    $readmemh({`CASE_DIR, "meta.hex"}, meta_mem);
    if (meta_mem[0] !== 32'd1) begin
      fail({"cannot read the case in ", `CASE_DIR});
      finish();
    end
    segments        = meta_mem[1];
    checks          = meta_mem[3];
    watchdog_cycles = meta_mem[5];
    if (segments > MAX_SEGS || meta_mem[2] != 1 || checks > MAX_CHECKS || meta_mem[7] > MAX_BEATS) begin
      fail("the case does not fit this bench (one phase, small tables)");
      finish();
    end
    if (segments == 0 || checks == 0) begin
      fail("the case holds no load or no checkpoint");
      finish();
    end
    cursor = 8;
    for (int s = 0; s < segments; s++) begin
      seg_start[s] = meta_mem[cursor];
      seg_beats[s] = meta_mem[cursor + 1];
      cursor += 2;
    end
    for (int c = 0; c < COLS; c++) begin
      col_start[c] = meta_mem[cursor];
      col_words[c] = meta_mem[cursor + 1];
      cursor += 2;
    end
    for (int k = 0; k < checks; k++) begin
      cursor++;
      for (int c = 0; c < COLS; c++) begin
        check_words[k][c] = meta_mem[cursor];
        cursor++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Stream producer
  // ---------------------------------------------------------------------------
  int go_queue [$];
  bit producing = 1'b0;
  int prod_seg = 0;
  int prod_index = 0;
  int prod_end = 0;
  int seg_accepted [MAX_SEGS];

  always @(posedge clk) begin
    if (in_tvalid && in_tready === 1'b1) begin
      seg_accepted[prod_seg]++;
      prod_index++;
      if (prod_index == prod_end)
        producing = 1'b0;
    end
    if (!producing && go_queue.size() > 0) begin
      prod_seg = go_queue.pop_front();
      prod_index = seg_start[prod_seg];
      prod_end = seg_start[prod_seg] + seg_beats[prod_seg];
      producing = prod_end > prod_index;
    end
    if (producing) begin
      in_tdata  <= stream_mem[prod_index][BEAT_BITS-1:0];
      in_tlast  <= stream_mem[prod_index][BEAT_BITS];
      in_tvalid <= 1'b1;
    end else begin
      in_tdata  <= '0;
      in_tlast  <= 1'b0;
      in_tvalid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // PE columns: every word checked, each credit back two cycles later
  // ---------------------------------------------------------------------------
  int        received [COLS];
  int        credits  [COLS];
  logic [COLS-1:0] pulse_next = '0;
  longint    quiet_until = 0;

  initial
    for (int c = 0; c < COLS; c++) begin
      received[c] = 0;
      credits[c] = COL_CREDITS;
    end

  always @(posedge clk) begin
    col_credit <= pulse_next;
    pulse_next <= '0;
    if (rst_n) begin
      for (int c = 0; c < COLS; c++) begin
        if (col_valid[c] !== 1'b0 && col_valid[c] !== 1'b1) begin
          fail($sformatf("col_valid[%0d] is %b", c, col_valid[c]));
        end else if (col_valid[c]) begin
          logic [63:0] word;
          word = col_data[64*c +: 64];
          if (credits[c] <= 0)
            fail($sformatf("column %0d got a word with no credit", c));
          if (cycle < quiet_until)
            fail($sformatf("column %0d got a word while the block must be quiet", c));
          if (received[c] >= col_words[c])
            fail($sformatf("column %0d got word %0d, beyond the %0d expected", c, received[c], col_words[c]));
          else if (word !== expect_mem[col_start[c] + received[c]])
            fail($sformatf("column %0d word %0d is %h, expected %h", c, received[c], word,
                           expect_mem[col_start[c] + received[c]]));
          received[c]++;
          credits[c]--;
          pulse_next[c] <= 1'b1;
        end
        if (col_credit[c])
          credits[c]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rail off: partition outputs unknown, partition SRAM contents lost
  // ---------------------------------------------------------------------------
  // The window opens when pwr_en falls, the acknowledge after which the rail
  // may drop, and closes a few cycles after pwr_good is back.
  logic [TOP_FLOPS-1:0] known_before;
  logic [COLS*64-1:0]   data_before;
  logic [SCAN_CHAINS-1:0] scan_before;
  bit     window = 1'b0;
  int     window_cycles = 0;
  int     windows = 0;
  longint good_since = -1;

  always @(negedge pwr_en) begin
    if (rst_n && !window) begin
      known_before = ~top_unknown();
      data_before = col_data;
      scan_before = scan_out;
      $display("rail off at cycle %0d: %0d of %0d top flops already unknown, forcing %0d partition outputs",
               cycle, TOP_FLOPS - $countones(known_before), TOP_FLOPS, PARTITION_OUTPUTS);
      partition_outputs_force();
      window = 1'b1;
      windows++;
    end
  end

  always @(negedge pwr_good)
    if (window) begin
      partition_memories_lost();
      $display("pwr_good low at cycle %0d: %0d partition SRAMs lost", cycle, PARTITION_MEMORIES);
    end

  always @(posedge pwr_good)
    if (window) begin
      partition_memories_lost();
      good_since = cycle;
    end

  always @(negedge clk) begin
    if (window) begin
      logic [TOP_FLOPS-1:0] unknown;
      int clamps_bad;
      window_cycles++;

      // Clamp outputs at their clamp value
      clamps_bad = clamp_outputs_wrong(errors < 5);
      if (clamps_bad > 0)
        fail($sformatf("%0d clamp outputs not at their clamp value", clamps_bad));

      // Top flops known before the window stay known
      unknown = top_unknown() & known_before;
      if (unknown != '0) begin
        fail($sformatf("%0d top flops went unknown with the rail off", $countones(unknown)));
        if (errors < 5)
          report_unknown(unknown);
      end

      // Top outputs
      if (in_tready !== 1'b0 && in_tready !== 1'b1)
        fail($sformatf("in_tready is %b with the rail off", in_tready));
      if (^col_valid === 1'bx)
        fail($sformatf("col_valid is %b with the rail off", col_valid));
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail($sformatf("reg_ack is %b with the rail off", reg_ack));
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx)
        fail("reg_rdata unknown with reg_ack high and the rail off");
      if (pwr_en !== 1'b0 && pwr_en !== 1'b1)
        fail($sformatf("pwr_en is %b with the rail off", pwr_en));
      for (int i = 0; i < SCAN_CHAINS; i++)
        if (scan_before[i] !== 1'bx && scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1)
          fail($sformatf("scan_out[%0d] went unknown with the rail off", i));
      for (int i = 0; i < COLS * 64; i++)
        if (data_before[i] !== 1'bx && col_data[i] !== 1'b0 && col_data[i] !== 1'b1) begin
          fail($sformatf("col_data bit %0d went unknown with the rail off", i));
          break;
        end

      if (good_since >= 0 && cycle >= good_since + RELEASE_CYCLES) begin
        partition_outputs_release();
        window = 1'b0;
        good_since = -1;
        $display("partition outputs released at cycle %0d after %0d checked cycles", cycle, window_cycles);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partition resets at a requested power-down
  // ---------------------------------------------------------------------------
  // The units of a partition take a synchronous reset from its branch
  // registers, so each of these must be low at the clk edge before the edge
  // that lowers pwr_en. A fall with pwr_good low is the fault reaction and is
  // not checked.
  int   branch_low [RESET_BRANCHES];
  int   branch_low_before [RESET_BRANCHES];
  int   requested_downs = 0;
  logic pwr_en_last = 1'bx;

  initial
    for (int i = 0; i < RESET_BRANCHES; i++) begin
      branch_low[i] = 0;
      branch_low_before[i] = 0;
    end

  // Consecutive edges at which each register was low
  always @(posedge clk) begin
    logic [RESET_BRANCHES-1:0] level;
    level = reset_branch_levels();
    for (int i = 0; i < RESET_BRANCHES; i++) begin
      branch_low_before[i] = branch_low[i];
      branch_low[i] = level[i] === 1'b0 ? branch_low[i] + 1 : 0;
    end
  end

  always @(pwr_en) begin
    if (pwr_en_last === 1'b1 && pwr_en === 1'b0 && pwr_good === 1'b1) begin
      int late;
      int fewest;
      int most;
      late = 0;
      fewest = branch_low_before[0];
      most = branch_low_before[0];
      for (int i = 0; i < RESET_BRANCHES; i++) begin
        fewest = branch_low_before[i] < fewest ? branch_low_before[i] : fewest;
        most = branch_low_before[i] > most ? branch_low_before[i] : most;
        if (branch_low_before[i] == 0 || branch_low[i] == 0)
          late++;
      end
      requested_downs++;
      $display("pwr_en fell at cycle %0d with pwr_good high: %0d partition reset registers low at %0d to %0d clk edges before the edge that lowered it",
               cycle, RESET_BRANCHES, fewest, most);
      if (late > 0) begin
        fail($sformatf("%0d of %0d partition reset registers not low at the edge before the fall of pwr_en",
                       late, RESET_BRANCHES));
        for (int i = 0; i < RESET_BRANCHES; i++)
          if (branch_low[i] == 0)
            $display("  %s low at %0d clk edges before, not low at the edge that lowered pwr_en",
                     reset_branch_label(i), branch_low_before[i]);
          else if (branch_low_before[i] == 0)
            $display("  %s low at 0 clk edges before, low at the edge that lowered pwr_en",
                     reset_branch_label(i));
      end
    end
    pwr_en_last = pwr_en;
  end

  // ---------------------------------------------------------------------------
  // Master codebook words
  // ---------------------------------------------------------------------------
  // Master words are written straight into the always-on SRAM models, to keep
  // the gate-level run short, and the first word of each block is read back
  // through the register port to prove the layout.
  int          master_addr = 0;
  int          block_start = -1;
  logic [31:0] master_low;
  logic [63:0] block_first;

  task automatic verify_block();
    logic [31:0] data;
    if (block_start < 0)
      return;
    reg_write(REG_CB_ADDR, block_start);
    reg_read(REG_CB_DATA_LO, data);
    if (data !== block_first[31:0])
      fail($sformatf("master word %0d low half reads %h, expected %h", block_start, data, block_first[31:0]));
    reg_read(REG_CB_DATA_HI, data);
    if (data !== block_first[63:32])
      fail($sformatf("master word %0d high half reads %h, expected %h", block_start, data, block_first[63:32]));
    $display("master words %0d to %0d written by the bench, first read back", block_start, master_addr - 1);
    block_start = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Script
  // ---------------------------------------------------------------------------
  function automatic bit checkpoint_reached(input int k, input bit exact);
    for (int c = 0; c < COLS; c++)
      if (exact ? received[c] != check_words[k][c] : received[c] < check_words[k][c])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_script();
    int pc;
    pc = 0;
    forever begin
      logic [31:0] op, a, b, c;
      logic [31:0] data;
      {op, a, b, c} = script_mem[pc];
      pc++;
      if (op == OP_WR && (a[11:0] == REG_CB_DATA_LO || a[11:0] == REG_CB_DATA_HI)) begin
        if (a[11:0] == REG_CB_DATA_LO) begin
          master_low = b;
        end else begin
          if (block_start < 0) begin
            block_start = master_addr;
            block_first = {b, master_low};
          end
          master_write(master_addr, {b, master_low});
          master_addr = (master_addr + 1) % 512;
        end
        continue;
      end
      verify_block();
      $display("cycle %6d: script line %0d, operation %h %h %h %h", cycle, pc - 1, op, a, b, c);
      case (op)
        OP_END: begin
          for (int col = 0; col < COLS; col++)
            if (received[col] != col_words[col])
              fail($sformatf("column %0d received %0d words of %0d", col, received[col], col_words[col]));
          if (producing || go_queue.size() > 0)
            fail("the producer still holds beats");
          return;
        end
        OP_WR: begin
          if (a[11:0] == REG_CB_ADDR)
            master_addr = b[8:0];
          reg_write(a[11:0], b);
        end
        OP_RD: begin
          reg_read(a[11:0], data);
          if ((data & c) !== (b & c))
            fail($sformatf("read of %h gave %h, expected %h under mask %h", a[11:0], data, b, c));
        end
        OP_POLL:
          poll(a[11:0], b, c, POLL_LIMIT);
        OP_GO:
          go_queue.push_back(a);
        OP_WAIT_BEATS:
          while (seg_accepted[a] < b)
            @(posedge clk);
        OP_WAIT_CHECK:
          while (!checkpoint_reached(a, 1'b0))
            @(posedge clk);
        OP_CHECK:
          if (!checkpoint_reached(a, 1'b1))
            fail($sformatf("columns do not hold exactly the words of checkpoint %0d", a));
        OP_REGULATOR: begin
          rise_ns = a;
          fall_ns = b;
        end
        OP_QUIET: begin
          quiet_until = cycle + a;
          while (cycle < quiet_until)
            @(posedge clk);
        end
        OP_PWR_EN:
          if (pwr_en !== a[0])
            fail($sformatf("pwr_en is %b, expected %b", pwr_en, a[0]));
        default: begin
          fail($sformatf("script operation %h at line %0d is not supported here", op, pc));
          return;
        end
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  initial begin
    for (int s = 0; s < MAX_SEGS; s++)
      seg_accepted[s] = 0;
    read_case();

    repeat (20) @(posedge clk);
    #(0.37 * CLK_NS);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);

    run_script();
    repeat (20) @(posedge clk);
    if (windows != 1 || window_cycles == 0)
      fail($sformatf("%0d rail-off windows with %0d checked cycles, expected one", windows, window_cycles));
    if (window)
      fail("partition outputs still forced at the end");
    if (requested_downs == 0)
      fail("pwr_en never fell with pwr_good high, so no partition reset was checked");
    begin
      int words;
      int columns;
      words = 0;
      columns = 0;
      for (int col = 0; col < COLS; col++) begin
        words += received[col];
        columns += int'(received[col] > 0);
      end
      if (words == 0)
        fail("no column word was checked");
      $display("%0d words checked on %0d columns, %0d cycles with the rail off checked",
               words, columns, window_cycles);
    end
    finish();
  end

  initial begin
    #(1.0);
    while (watchdog_cycles == 0 || cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog at %0d cycles", watchdog_cycles));
    finish();
  end

endmodule
