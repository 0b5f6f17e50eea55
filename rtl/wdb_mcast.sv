// =============================================================================
// wdb_mcast.sv  Receive queues, column credits and multicast arbiter
// =============================================================================
module wdb_mcast
  import wdb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [COL_GROUPS-1:0]              col_rst_n,    // reset leaf of each column group
  input  logic [COL_GROUPS-1:0]              port_en,      // synchronizer of each column group
  input  logic                               scan_en,

  input  logic [PARTS-1:0]                   sw_valid,
  input  logic [PARTS-1:0][COLS-1:0]         sw_mask,
  input  logic [PARTS-1:0][WORD_BITS-1:0]    sw_data,
  output logic [PARTS-1:0]                   sw_credit,

  output logic [COLS*WORD_BITS-1:0]          col_data,
  output logic [COLS-1:0]                    col_valid,
  input  logic [COLS-1:0]                    col_credit,

  output logic [COLS-1:0]                    deliver,
  output logic                               empty
);

  localparam int QUEUE_PTR_BITS = $clog2(RXQ_DEPTH);
  localparam int COUNT_BITS     = $clog2(RXQ_DEPTH + 1);
  localparam int CREDIT_BITS    = $clog2(COL_CREDITS + 1);
  localparam int GROUP_COLS     = COLS / COL_GROUPS;

  // ===========================================================================
  // Receive queues
  // ===========================================================================
  // Each entry holds a word and its mask behind its own clock gate. The head's
  // mask is also kept in a register of its own, and the grant only picks its
  // next value from two candidates prepared from flops, so the arbiter loop
  // ends one mux after the grant. The read pointer is one-hot, so the head
  // word and the next mask are AND-OR selects.
  logic [COLS-1:0]           mask_entry [PARTS][RXQ_DEPTH];
  logic [WORD_BITS-1:0]      word_entry [PARTS][RXQ_DEPTH];
  logic [QUEUE_PTR_BITS-1:0] write_ptr  [PARTS];
  logic [RXQ_DEPTH-1:0]      head_entry [PARTS];
  logic [RXQ_DEPTH-1:0]      next_entry [PARTS];
  logic [COUNT_BITS-1:0]     mask_count [PARTS];
  logic [PARTS-1:0]          head_valid;
  logic [COLS-1:0]           head_mask  [PARTS];
  logic [WORD_BITS-1:0]      word_head  [PARTS];
  logic [PARTS-1:0]          grant;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    for (genvar i = 0; i < RXQ_DEPTH; i++) begin : g_entry
      logic                 entry_clk;
      logic [COLS-1:0]      mask;
      logic [WORD_BITS-1:0] word;

      wdb_cg u_cg (
        .clk       (clk),
        .enable    (sw_valid[p] && write_ptr[p] == QUEUE_PTR_BITS'(i)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        mask <= sw_mask[p];
        word <= sw_data[p];
      end

      assign mask_entry[p][i] = mask;
      assign word_entry[p][i] = word;
    end
  end

  // Head candidates: after a pop, and after no pop
  logic [COLS-1:0]       pop_mask   [PARTS];
  logic [COLS-1:0]       keep_mask  [PARTS];
  logic [PARTS-1:0]      pop_valid;
  logic [PARTS-1:0]      keep_valid;
  logic [COUNT_BITS-1:0] pop_count  [PARTS];
  logic [COUNT_BITS-1:0] keep_count [PARTS];
  logic [PARTS-1:0]      queue_idle_next;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      logic [COLS-1:0] second_mask;
      next_entry[p] = {head_entry[p][RXQ_DEPTH-2:0], head_entry[p][RXQ_DEPTH-1]};
      second_mask   = '0;
      word_head[p]  = '0;
      for (int i = 0; i < RXQ_DEPTH; i++) begin
        second_mask  = second_mask | (mask_entry[p][i] & {COLS{next_entry[p][i]}});
        word_head[p] = word_head[p] | (word_entry[p][i] & {WORD_BITS{head_entry[p][i]}});
      end
      pop_mask[p]   = (mask_count[p] > COUNT_BITS'(1)) ? second_mask : sw_mask[p];
      keep_mask[p]  = head_valid[p] ? head_mask[p] : sw_mask[p];
      pop_valid[p]  = (mask_count[p] > COUNT_BITS'(1)) || sw_valid[p];
      keep_valid[p] = head_valid[p] || sw_valid[p];
      keep_count[p] = mask_count[p] + COUNT_BITS'(sw_valid[p]);
      pop_count[p]  = keep_count[p] - 1'b1;
      queue_idle_next[p] = grant[p] ? !pop_valid[p] : !keep_valid[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      for (int p = 0; p < PARTS; p++) begin
        write_ptr[p]  <= '0;
        head_entry[p] <= RXQ_DEPTH'(1);
        mask_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        if (sw_valid[p]) begin
          write_ptr[p] <= write_ptr[p] + 1'b1;
        end
        if (grant[p]) begin
          head_entry[p] <= next_entry[p];
        end
        mask_count[p] <= grant[p] ? pop_count[p] : keep_count[p];
        head_valid[p] <= grant[p] ? pop_valid[p] : keep_valid[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      head_mask[p] <= grant[p] ? pop_mask[p] : keep_mask[p];
    end
  end

  // ===========================================================================
  // Column credits
  // ===========================================================================
  logic [COLS-1:0]        credit_in;
  logic [CREDIT_BITS-1:0] credit_count [COLS];
  logic [CREDIT_BITS-1:0] credit_next  [COLS];
  logic [CREDIT_BITS-1:0] credit_keep  [COLS];
  logic [COLS-1:0]        credit_left;
  logic [COLS-1:0]        has_credit;
  logic [COLS-1:0]        spend;

  always_comb begin
    spend = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (grant[p]) begin
        spend = spend | head_mask[p];
      end
    end
    for (int c = 0; c < COLS; c++) begin
      credit_keep[c] = credit_count[c] + CREDIT_BITS'(credit_in[c]);
      credit_next[c] = spend[c] ? credit_keep[c] - 1'b1 : credit_keep[c];
      credit_left[c] = spend[c] ? (credit_keep[c] > CREDIT_BITS'(1)) : (credit_keep[c] != '0);
    end
  end

  // has_credit is registered from the next count, so the arbiter starts
  // from flops. Both outcomes of the spend are prepared, and the grant picks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in  <= '0;
      has_credit <= '1;
      for (int c = 0; c < COLS; c++) begin
        credit_count[c] <= CREDIT_BITS'(COL_CREDITS);
      end
    end else begin
      credit_in <= col_credit;
      for (int c = 0; c < COLS; c++) begin
        credit_count[c] <= credit_next[c];
        has_credit[c]   <= credit_left[c];
      end
    end
  end

  // ===========================================================================
  // Arbiter
  // ===========================================================================
  logic [PARTS-1:0] first;
  logic [COLS-1:0]  reserved;
  logic [PARTS-1:0] fits;
  logic [PARTS-1:0] clear;
  logic [PARTS-1:0] overlap [PARTS];
  logic [PARTS-1:0] grant_from [PARTS];
  logic             first_valid;
  logic             first_granted;
  logic [COLS-1:0]  first_mask;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      fits[p]  = head_valid[p] && ((head_mask[p] & ~has_credit) == '0);
      clear[p] = ((head_mask[p] & reserved) == '0);
      for (int q = 0; q < PARTS; q++) begin
        overlap[p][q] = |(head_mask[p] & head_mask[q]);
      end
    end
  end

  // One grant chain for each first partition, picked by the one-hot pointer.
  // The first head is exempt from the reserved mask, which is its own.
  always_comb begin
    for (int f = 0; f < PARTS; f++) begin
      grant_from[f] = '0;
      for (int k = 0; k < PARTS; k++) begin
        grant_from[f][(f+k) % PARTS] = fits[(f+k) % PARTS] && (k == 0 || clear[(f+k) % PARTS]);
        for (int j = 0; j < PARTS; j++) begin
          if (j < k && grant_from[f][(f+j) % PARTS] && overlap[(f+j) % PARTS][(f+k) % PARTS]) begin
            grant_from[f][(f+k) % PARTS] = 1'b0;
          end
        end
      end
    end
    grant = '0;
    for (int f = 0; f < PARTS; f++) begin
      if (first[f]) begin
        grant = grant | grant_from[f];
      end
    end
  end

  assign first_valid   = |(first & head_valid);
  assign first_granted = |(first & grant);

  always_comb begin
    first_mask = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (first[p]) begin
        first_mask = first_mask | head_mask[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first    <= PARTS'(1);
      reserved <= '0;
    end else begin
      if (first_granted || !first_valid) begin
        first <= {first[PARTS-2:0], first[PARTS-1]};
      end
      reserved <= (first_valid && !first_granted) ? first_mask : '0;
    end
  end

  // ===========================================================================
  // Grant stage
  // ===========================================================================
  // The head word is registered whether or not it is granted, so the column
  // stage starts from flops under each partition.
  logic [COLS-1:0]      grant_cols [PARTS];
  logic [WORD_BITS-1:0] grant_word [PARTS];
  logic [PARTS-1:0]     granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted   <= '0;
      sw_credit <= '0;
      for (int p = 0; p < PARTS; p++) begin
        grant_cols[p] <= '0;
      end
    end else begin
      granted   <= grant;
      sw_credit <= grant;
      for (int p = 0; p < PARTS; p++) begin
        grant_cols[p] <= grant[p] ? head_mask[p] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      grant_word[p] <= word_head[p];
    end
  end

  // ===========================================================================
  // Column output registers
  // ===========================================================================
  logic [WORD_BITS-1:0] col_word [COLS];
  logic [COLS-1:0]      col_full;
  logic [WORD_BITS-1:0] col_pick [COLS];

  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      col_pick[c] = '0;
      for (int p = 0; p < PARTS; p++) begin
        if (grant_cols[p][c]) begin
          col_pick[c] = col_pick[c] | grant_word[p];
        end
      end
    end
  end

  // Each column group resets from its own leaf beside its pins
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLS; c++) begin
      if (!col_rst_n[c / GROUP_COLS]) begin
        col_full[c] <= 1'b0;
      end else begin
        col_full[c] <= 1'b0;
        for (int p = 0; p < PARTS; p++) begin
          if (grant_cols[p][c]) begin
            col_full[c] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLS; c++) begin
      col_word[c] <= col_pick[c];
    end
  end

  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      col_data[c*WORD_BITS +: WORD_BITS] = col_word[c];
    end
  end

  // Port gate: the group's own synchronizer and its reset leaf
  always_comb begin
    for (int c = 0; c < COLS; c++) begin
      col_valid[c] = col_full[c] & port_en[c / GROUP_COLS] & col_rst_n[c / GROUP_COLS];
    end
  end

  assign deliver   = col_full;

  // ===========================================================================
  // Empty
  // ===========================================================================
  // Low from the cycle after a word arrives until it has left its column
  // register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= (&queue_idle_next) && (grant == '0) && (granted == '0);
    end
  end

endmodule
