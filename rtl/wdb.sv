// =============================================================================
// wdb.sv  Weight decompress-and-broadcast block top
// =============================================================================
module wdb
  import wdb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,

  // Ingress stream
  input  logic [BEAT_BITS-1:0]    in_tdata,
  input  logic                    in_tvalid,
  input  logic                    in_tlast,
  output logic                    in_tready,

  // Column ports
  output logic [COLS*WORD_BITS-1:0] col_data,
  output logic [COLS-1:0]         col_valid,
  input  logic [COLS-1:0]         col_credit,

  // Register port
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // Regulator handshake
  output logic                    pwr_en,
  input  logic                    pwr_good,

  // Test
  input  logic                    scan_en,
  input  logic                    test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // Chains 16 to 20 are stitched in the flow
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================
  // The clk side has a synchronizer chain for the reset tree root, one beside
  // in_tready on the north edge and one beside each column group on the south
  // edge. Each port gate is its chain ANDed with the reset leaf of the logic
  // behind the port, so a port is low from the edge at which rst_n asserts
  // and never opens before that logic leaves reset.
  logic                  rst_sync_n;
  logic                  port_en_in;
  logic [COL_GROUPS-1:0] port_en_col;
  logic                  cfg_port_en;

  wdb_rstsync #(
    .CHAINS (COL_GROUPS + 2)
  ) u_rstsync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n ({port_en_col, port_en_in, rst_sync_n})
  );

  wdb_rstsync u_cfg_rstsync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_port_en)
  );

  // Pipelined reset tree: one root flop, then one leaf flop per unit or port
  // group placed beside it, so every unit leaves reset in the same cycle. The
  // leaves are kept apart through synthesis, which would otherwise merge them.
  logic                  rst_root_n;
  logic                  rst_inslice_n;
  logic                  rst_ingress_n;
  logic                  rst_split_n;
  logic                  rst_mcast_n;
  logic [COL_GROUPS-1:0] rst_col_n;
  logic                  rst_cbstore_n;
  logic                  rst_pwrseq_n;
  logic                  rst_cdc_n;

  always_ff @(posedge clk) begin
    rst_root_n <= rst_sync_n;
  end

  (* keep *) always_ff @(posedge clk) rst_inslice_n <= rst_root_n;
  (* keep *) always_ff @(posedge clk) rst_ingress_n <= rst_root_n;
  (* keep *) always_ff @(posedge clk) rst_split_n   <= rst_root_n;
  (* keep *) always_ff @(posedge clk) rst_mcast_n   <= rst_root_n;
  (* keep *) always_ff @(posedge clk) rst_cbstore_n <= rst_root_n;
  (* keep *) always_ff @(posedge clk) rst_pwrseq_n  <= rst_root_n;
  (* keep *) always_ff @(posedge clk) rst_cdc_n     <= rst_root_n;

  for (genvar g = 0; g < COL_GROUPS; g++) begin : g_col_reset
    (* keep *) always_ff @(posedge clk) rst_col_n[g] <= rst_root_n;
  end

  // ===========================================================================
  // Register port and crossing
  // ===========================================================================
  logic        x_req;
  logic        x_we;
  logic [11:0] x_addr;
  logic [31:0] x_wdata;
  logic        x_ack;
  logic [31:0] x_rdata;

  logic        rb_valid;
  logic        rb_we;
  logic [11:0] rb_addr;
  logic [31:0] rb_wdata;
  logic        rb_ready;
  logic [31:0] rb_rdata;
  logic [31:0] ingress_rdata;
  logic [31:0] cbstore_rdata;
  logic [31:0] pwrseq_rdata;

  wdb_regs u_regs (
    .cfg_clk   (cfg_clk),
    .rst_n     (cfg_port_en),
    .port_en   (cfg_port_en),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .x_req     (x_req),
    .x_we      (x_we),
    .x_addr    (x_addr),
    .x_wdata   (x_wdata),
    .x_ack     (x_ack),
    .x_rdata   (x_rdata)
  );

  wdb_cdc u_cdc (
    .clk      (clk),
    .rst_n    (rst_cdc_n),
    .cfg_clk  (cfg_clk),
    .x_req    (x_req),
    .x_we     (x_we),
    .x_addr   (x_addr),
    .x_wdata  (x_wdata),
    .x_ack    (x_ack),
    .x_rdata  (x_rdata),
    .rb_valid (rb_valid),
    .rb_we    (rb_we),
    .rb_addr  (rb_addr),
    .rb_wdata (rb_wdata),
    .rb_ready (rb_ready),
    .rb_rdata (rb_rdata)
  );

  // Slaves return 0 unless addressed
  assign rb_rdata = ingress_rdata | cbstore_rdata | pwrseq_rdata;

  // ===========================================================================
  // Top datapath
  // ===========================================================================
  logic                                slice_valid;
  logic [BEAT_BITS-1:0]                slice_data;
  logic                                last_accepted;
  logic                                slice_ready;

  logic                                ig_valid;
  logic [BEAT_BITS-1:0]                ig_data;
  logic                                ig_ready;

  logic [PARTS-1:0]                    bs_valid;
  logic [PARTS-1:0][LANE_BITS-1:0]     bs_lane;
  logic [PARTS-1:0]                    bs_head;
  logic [PARTS-1:0][BEAT_BITS-1:0]     bs_data;
  logic [PARTS-1:0][LANES-1:0]         bs_credit;

  logic [PARTS-1:0]                    sw_valid;
  logic [PARTS-1:0][COLS-1:0]          sw_mask;
  logic [PARTS-1:0][WORD_BITS-1:0]     sw_data;
  logic [PARTS-1:0]                    sw_credit;

  logic [PARTS-1:0]                    cb_valid;
  logic [PARTS-1:0][LANES-1:0]         cb_lanes;
  logic [PARTS-1:0][7:0]               cb_addr;
  logic [PARTS-1:0][31:0]              cb_wdata;
  logic [PARTS-1:0]                    cb_desc;

  logic [PARTS-1:0][LANES-1:0]         lane_busy;
  logic [PARTS-1:0]                    dec_idle;
  logic [PARTS-1:0]                    part_rst_n;

  logic [COLS-1:0]                     deliver;
  logic [NLANES-1:0]                   hold_lane;
  logic [NLANES-1:0]                   lane_held;
  logic                                split_stop;
  logic                                split_stopped;
  logic                                lane_error;
  logic                                order_error;
  logic                                mcast_empty;
  logic                                power_on;
  logic                                replay_start;
  logic                                replay_done;
  logic                                reload_busy;
  logic [PARTS-1:0]                    clamp_n;
  logic [PARTS-1:0]                    clamp;

  wdb_inslice u_inslice (
    .clk           (clk),
    .rst_n         (rst_inslice_n),
    .port_en       (port_en_in),
    .scan_en       (scan_en),
    .in_tdata      (in_tdata),
    .in_tvalid     (in_tvalid),
    .in_tlast      (in_tlast),
    .in_tready     (in_tready),
    .slice_valid   (slice_valid),
    .slice_data    (slice_data),
    .last_accepted (last_accepted),
    .slice_ready   (slice_ready)
  );

  wdb_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_ingress_n),
    .scan_en       (scan_en),
    .slice_data    (slice_data),
    .slice_valid   (slice_valid),
    .last_accepted (last_accepted),
    .slice_ready   (slice_ready),
    .ig_valid      (ig_valid),
    .ig_data       (ig_data),
    .ig_ready      (ig_ready),
    .rb_valid      (rb_valid),
    .rb_we         (rb_we),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ready      (rb_ready),
    .rb_rdata      (ingress_rdata)
  );

  wdb_split u_split (
    .clk         (clk),
    .rst_n       (rst_split_n),
    .scan_en     (scan_en),
    .ig_valid    (ig_valid),
    .ig_data     (ig_data),
    .ig_ready    (ig_ready),
    .bs_valid    (bs_valid),
    .bs_lane     (bs_lane),
    .bs_head     (bs_head),
    .bs_data     (bs_data),
    .bs_credit   (bs_credit),
    .deliver     (deliver),
    .hold_lane   (hold_lane),
    .lane_held   (lane_held),
    .stop        (split_stop),
    .stopped     (split_stopped),
    .lane_error  (lane_error),
    .order_error (order_error)
  );

  wdb_mcast u_mcast (
    .clk        (clk),
    .rst_n      (rst_mcast_n),
    .col_rst_n  (rst_col_n),
    .port_en    (port_en_col),
    .scan_en    (scan_en),
    .sw_valid   (sw_valid),
    .sw_mask    (sw_mask),
    .sw_data    (sw_data),
    .sw_credit  (sw_credit),
    .col_data   (col_data),
    .col_valid  (col_valid),
    .col_credit (col_credit),
    .deliver    (deliver),
    .empty      (mcast_empty)
  );

  wdb_cbstore u_cbstore (
    .clk          (clk),
    .rst_n        (rst_cbstore_n),
    .scan_en      (scan_en),
    .rb_valid     (rb_valid),
    .rb_we        (rb_we),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ready     (rb_ready),
    .rb_rdata     (cbstore_rdata),
    .cb_valid     (cb_valid),
    .cb_lanes     (cb_lanes),
    .cb_addr      (cb_addr),
    .cb_wdata     (cb_wdata),
    .cb_desc      (cb_desc),
    .hold_lane    (hold_lane),
    .lane_held    (lane_held),
    .lane_busy    (lane_busy),
    .lane_error   (lane_error),
    .order_error  (order_error),
    .power_on     (power_on),
    .replay_start (replay_start),
    .replay_done  (replay_done),
    .reload_busy  (reload_busy)
  );

  wdb_pwrseq u_pwrseq (
    .clk           (clk),
    .rst_n         (rst_pwrseq_n),
    .test_mode     (test_mode),
    .rb_valid      (rb_valid),
    .rb_we         (rb_we),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_ready      (rb_ready),
    .rb_rdata      (pwrseq_rdata),
    .pwr_good      (pwr_good),
    .pwr_en        (pwr_en),
    .dec_idle      (dec_idle),
    .mcast_empty   (mcast_empty),
    .split_stopped (split_stopped),
    .reload_busy   (reload_busy),
    .replay_done   (replay_done),
    .split_stop    (split_stop),
    .replay_start  (replay_start),
    .power_on      (power_on),
    .clamp_n       (clamp_n),
    .clamp         (clamp),
    .part_rst_n    (part_rst_n)
  );

  // ===========================================================================
  // Decode partitions (VDD_DEC)
  // ===========================================================================
  logic [PARTS-1:0][LANES-1:0]      bs_credit_dec;
  logic [PARTS-1:0]                 sw_valid_dec;
  logic [PARTS-1:0][COLS-1:0]       sw_mask_dec;
  logic [PARTS-1:0][WORD_BITS-1:0]  sw_data_dec;
  logic [PARTS-1:0][LANES-1:0]      lane_busy_dec;
  logic [PARTS-1:0]                 idle_dec;
  logic [PARTS-1:0][DEC_CHAINS-1:0] scan_out_dec;
  logic [PARTS-1:0][DEC_CHAINS-1:0] part_scan_out;

  wdb_dec u_dec0 (
    .clk       (clk),
    .rst_n     (part_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[DEC_CHAINS*0 +: DEC_CHAINS]),
    .scan_out  (scan_out_dec[0]),
    .bs_valid  (bs_valid[0]),
    .bs_lane   (bs_lane[0]),
    .bs_head   (bs_head[0]),
    .bs_data   (bs_data[0]),
    .bs_credit (bs_credit_dec[0]),
    .cb_valid  (cb_valid[0]),
    .cb_lanes  (cb_lanes[0]),
    .cb_addr   (cb_addr[0]),
    .cb_wdata  (cb_wdata[0]),
    .cb_desc   (cb_desc[0]),
    .sw_valid  (sw_valid_dec[0]),
    .sw_mask   (sw_mask_dec[0]),
    .sw_data   (sw_data_dec[0]),
    .sw_credit (sw_credit[0]),
    .dec_idle  (idle_dec[0]),
    .lane_busy (lane_busy_dec[0])
  );

  wdb_dec u_dec1 (
    .clk       (clk),
    .rst_n     (part_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[DEC_CHAINS*1 +: DEC_CHAINS]),
    .scan_out  (scan_out_dec[1]),
    .bs_valid  (bs_valid[1]),
    .bs_lane   (bs_lane[1]),
    .bs_head   (bs_head[1]),
    .bs_data   (bs_data[1]),
    .bs_credit (bs_credit_dec[1]),
    .cb_valid  (cb_valid[1]),
    .cb_lanes  (cb_lanes[1]),
    .cb_addr   (cb_addr[1]),
    .cb_wdata  (cb_wdata[1]),
    .cb_desc   (cb_desc[1]),
    .sw_valid  (sw_valid_dec[1]),
    .sw_mask   (sw_mask_dec[1]),
    .sw_data   (sw_data_dec[1]),
    .sw_credit (sw_credit[1]),
    .dec_idle  (idle_dec[1]),
    .lane_busy (lane_busy_dec[1])
  );

  wdb_dec u_dec2 (
    .clk       (clk),
    .rst_n     (part_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[DEC_CHAINS*2 +: DEC_CHAINS]),
    .scan_out  (scan_out_dec[2]),
    .bs_valid  (bs_valid[2]),
    .bs_lane   (bs_lane[2]),
    .bs_head   (bs_head[2]),
    .bs_data   (bs_data[2]),
    .bs_credit (bs_credit_dec[2]),
    .cb_valid  (cb_valid[2]),
    .cb_lanes  (cb_lanes[2]),
    .cb_addr   (cb_addr[2]),
    .cb_wdata  (cb_wdata[2]),
    .cb_desc   (cb_desc[2]),
    .sw_valid  (sw_valid_dec[2]),
    .sw_mask   (sw_mask_dec[2]),
    .sw_data   (sw_data_dec[2]),
    .sw_credit (sw_credit[2]),
    .dec_idle  (idle_dec[2]),
    .lane_busy (lane_busy_dec[2])
  );

  wdb_dec u_dec3 (
    .clk       (clk),
    .rst_n     (part_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[DEC_CHAINS*3 +: DEC_CHAINS]),
    .scan_out  (scan_out_dec[3]),
    .bs_valid  (bs_valid[3]),
    .bs_lane   (bs_lane[3]),
    .bs_head   (bs_head[3]),
    .bs_data   (bs_data[3]),
    .bs_credit (bs_credit_dec[3]),
    .cb_valid  (cb_valid[3]),
    .cb_lanes  (cb_lanes[3]),
    .cb_addr   (cb_addr[3]),
    .cb_wdata  (cb_wdata[3]),
    .cb_desc   (cb_desc[3]),
    .sw_valid  (sw_valid_dec[3]),
    .sw_mask   (sw_mask_dec[3]),
    .sw_data   (sw_data_dec[3]),
    .sw_credit (sw_credit[3]),
    .dec_idle  (idle_dec[3]),
    .lane_busy (lane_busy_dec[3])
  );

  // ===========================================================================
  // Isolation clamps
  // ===========================================================================
  // The only load of every partition output. Data, valid, credit, busy and
  // scan outputs clamp to 0, dec_idle clamps to 1.
  for (genvar p = 0; p < PARTS; p++) begin : g_clamp
    wdb_clamp #(
      .WIDTH    (LANES + 1 + COLS + WORD_BITS + LANES + DEC_CHAINS),
      .OR_CLAMP (1'b0)
    ) u_clamp (
      .data_in  ({bs_credit_dec[p], sw_valid_dec[p], sw_mask_dec[p], sw_data_dec[p], lane_busy_dec[p],
                  scan_out_dec[p]}),
      .control  (clamp_n[p]),
      .data_out ({bs_credit[p], sw_valid[p], sw_mask[p], sw_data[p], lane_busy[p], part_scan_out[p]})
    );

    wdb_clamp #(
      .WIDTH    (1),
      .OR_CLAMP (1'b1)
    ) u_clamp_idle (
      .data_in  (idle_dec[p]),
      .control  (clamp[p]),
      .data_out (dec_idle[p])
    );
  end

  // ===========================================================================
  // Scan outputs
  // ===========================================================================
  // Top chains are stitched by the flow and read 0 until then
  assign scan_out = {{(TOP_CHAINS + CFG_CHAINS){1'b0}}, part_scan_out};

endmodule
