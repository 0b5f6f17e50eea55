// =============================================================================
// wdb_pwrseq.sv  Decode partition power sequencer
// =============================================================================
module wdb_pwrseq
  import wdb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Register bus slave
  input  logic             rb_valid,
  input  logic             rb_we,
  // verilator lint_off UNUSEDSIGNAL
  // Byte address, bits 1:0 ignored, and the defined data bits only
  input  logic [11:0]      rb_addr,
  input  logic [31:0]      rb_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             rb_ready,
  output logic [31:0]      rb_rdata,

  // Regulator handshake
  input  logic             pwr_good,
  output logic             pwr_en,

  // Block status
  input  logic [PARTS-1:0] dec_idle,
  input  logic             mcast_empty,
  input  logic             split_stopped,
  input  logic             reload_busy,
  input  logic             replay_done,

  // Control
  output logic             split_stop,
  output logic             replay_start,
  output logic             power_on,
  output logic [PARTS-1:0] clamp_n,
  output logic [PARTS-1:0] clamp,
  output logic [PARTS-1:0] part_rst_n
);

  // Partition resets are held this many cycles after pwr_good, the partitions
  // get as long out of reset before the replay, and they must look idle as
  // many cycles in a row before the clamps set
  localparam int WAIT_CYCLES = 16;
  localparam int COUNT_BITS  = $clog2(WAIT_CYCLES);

  // The partition reset passes part_rst_n, the partition's pin register and
  // its branch registers before the units take it, so pwr_en falls one
  // cycle after the fourth edge that follows part_reset
  localparam int RESET_STAGES = 4;
  localparam int AGE_BITS     = $clog2(RESET_STAGES + 1);

  logic [2:0]            state;
  logic                  good_sync;
  logic                  good_seen;
  logic                  good_fell;
  logic                  fault;
  logic [COUNT_BITS-1:0] count;
  logic                  count_done;
  logic                  en_flop;
  logic                  clamp_flop;
  logic                  part_reset;
  logic [AGE_BITS-1:0]   reset_age;
  logic                  replay_issued;
  logic [PARTS-1:0]      idle_q;
  logic                  quiet;
  logic                  write;
  logic                  down_request;
  logic                  up_request;
  logic                  fault_clear;

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------
  wdb_sync u_good_sync (
    .clk (clk),
    .d   (pwr_good),
    .q   (good_sync)
  );

  always_ff @(posedge clk) begin
    idle_q <= dec_idle;
    quiet  <= &idle_q && mcast_empty && split_stopped && !reload_busy;
  end

  assign write        = rb_valid && rb_ready && rb_we;
  assign down_request = write && rb_addr[11:2] == REG_POWER_CTRL[11:2] && rb_wdata[0];
  assign up_request   = write && rb_addr[11:2] == REG_POWER_CTRL[11:2] && rb_wdata[1];
  assign fault_clear  = write && rb_addr[11:2] == REG_POWER_STATUS[11:2] && rb_wdata[8];

  // A fall of pwr_good counts only where the rail is expected up
  assign good_fell = !good_sync && (state == PWR_ON || state == PWR_DRAIN || state == PWR_RELOAD ||
                                    (state == PWR_WAKE && good_seen));

  assign count_done = &count;

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= PWR_WAKE;
      en_flop       <= 1'b1;
      clamp_flop    <= 1'b1;
      part_reset    <= 1'b1;
      reset_age     <= '0;
      good_seen     <= 1'b0;
      replay_issued <= 1'b0;
      count         <= '0;
      fault         <= 1'b0;
    end else begin
      if (fault_clear) begin
        fault <= 1'b0;
      end

      if (good_fell) begin
        clamp_flop <= 1'b1;
        part_reset <= 1'b1;
        en_flop    <= 1'b0;
        fault      <= 1'b1;
        state      <= PWR_OFF;
      end else begin
        case (state)
          PWR_ON: begin
            count     <= '0;
            reset_age <= '0;
            if (down_request) begin
              state <= PWR_DRAIN;
            end
          end

          // Clamp, then reset, then drop pwr_en once every partition flop
          // has taken the reset
          PWR_DRAIN: begin
            if (!quiet) begin
              count <= '0;
            end else if (!count_done) begin
              count <= count + 1'b1;
            end

            if (count_done || clamp_flop) begin
              clamp_flop <= 1'b1;
            end
            if (clamp_flop) begin
              part_reset <= 1'b1;
            end
            if (part_reset) begin
              reset_age <= reset_age + 1'b1;
            end
            if (reset_age == AGE_BITS'(RESET_STAGES)) begin
              en_flop <= 1'b0;
              state   <= PWR_DOWN;
            end
          end

          PWR_DOWN: begin
            if (!good_sync) begin
              state <= PWR_OFF;
            end
          end

          PWR_OFF: begin
            if (up_request) begin
              en_flop   <= 1'b1;
              good_seen <= 1'b0;
              count     <= '0;
              state     <= PWR_WAKE;
            end
          end

          // Hold the partition resets for 16 cycles after pwr_good
          PWR_WAKE: begin
            if (good_sync) begin
              good_seen <= 1'b1;
            end
            if (good_seen) begin
              count <= count + 1'b1;
            end
            if (good_seen && count_done) begin
              part_reset    <= 1'b0;
              replay_issued <= 1'b0;
              count         <= '0;
              state         <= PWR_RELOAD;
            end
          end

          // Let the partitions leave reset, replay the slot map, then open
          // the clamps
          PWR_RELOAD: begin
            if (!count_done) begin
              count <= count + 1'b1;
            end else if (!replay_issued) begin
              replay_issued <= 1'b1;
            end
            if (replay_issued && replay_done) begin
              clamp_flop <= 1'b0;
              state      <= PWR_ON;
            end
          end

          default: begin
            state <= PWR_OFF;
          end
        endcase
      end
    end
  end

  assign replay_start = state == PWR_RELOAD && count_done && !replay_issued;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  // Partition resets are flops that AND the top reset with the sequencer's
  // own, and follow the top reset alone in test_mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_rst_n <= '0;
    end else begin
      part_rst_n <= {PARTS{test_mode || !part_reset}};
    end
  end

  // Each partition's clamps take their control from a register of their own
  // under the partition, so that the control never crosses the die in the
  // cycle that uses it. The clamps follow clamp_flop a cycle later, still
  // ahead of the partition resets and pwr_en when powering down. The copies
  // are kept apart through synthesis, which would otherwise merge them.
  logic [PARTS-1:0] clamp_part;

  for (genvar p = 0; p < PARTS; p++) begin : g_clamp_part
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        clamp_part[p] <= 1'b1;
      end else begin
        clamp_part[p] <= clamp_flop;
      end
    end
  end

  // Test mode keeps the rail up and the clamps open for scan
  assign pwr_en  = en_flop || test_mode;
  assign clamp_n = ~clamp_part | {PARTS{test_mode}};
  assign clamp   = clamp_part & {PARTS{!test_mode}};
  assign power_on   = state == PWR_ON;
  assign split_stop = state != PWR_ON;

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------
  always_comb begin
    rb_rdata = '0;
    if (rb_valid && rb_addr[11:2] == REG_POWER_STATUS[11:2]) begin
      rb_rdata[2:0] = state;
      rb_rdata[4]   = good_sync;
      rb_rdata[5]   = pwr_en;
      rb_rdata[8]   = fault;
    end
  end

endmodule
