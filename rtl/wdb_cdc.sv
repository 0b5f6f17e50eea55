// =============================================================================
// wdb_cdc.sv  Register crossing and clk-side bus master
// =============================================================================
module wdb_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,

  // cfg_clk side
  input  logic        x_req,
  input  logic        x_we,
  input  logic [11:0] x_addr,
  input  logic [31:0] x_wdata,
  output logic        x_ack,
  output logic [31:0] x_rdata,

  // Register bus master
  output logic        rb_valid,
  output logic        rb_we,
  output logic [11:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_ready,
  input  logic [31:0] rb_rdata
);

  localparam int SETTLE_BITS = 6;

  logic                   req_sync;
  logic                   ack;
  logic [SETTLE_BITS-1:0] settle;
  logic                   settled;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  wdb_sync u_req_sync (
    .clk (clk),
    .d   (x_req),
    .q   (req_sync)
  );

  wdb_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (ack),
    .q   (x_ack)
  );

  // ---------------------------------------------------------------------------
  // Settling time after rst_n
  // ---------------------------------------------------------------------------
  // The request is ignored for 64 cycles after rst_n. A short rst_n can clear
  // the acknowledge of an access that the cfg side has already seen, and the
  // request level still in the synchronizer would then repeat that access.
  // The cfg side drops its request within about 40 clk cycles of the
  // acknowledge, which this window covers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  assign settled = &settle;

  // ---------------------------------------------------------------------------
  // Four-phase handshake on the synchronized level
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      ack      <= 1'b0;
    end else begin
      if (req_sync && !ack && !rb_valid && settled) begin
        rb_valid <= 1'b1;
      end else if (rb_valid && rb_ready) begin
        rb_valid <= 1'b0;
        ack      <= 1'b1;
      end else if (!req_sync && ack) begin
        ack <= 1'b0;
      end
    end
  end

  // Held data is sampled only while the synchronized request is high, and
  // the cfg side keeps it stable until the acknowledge returns. It is reset
  // although no decode reads it without rb_valid: synthesis may factor the
  // write decode so that, in four-state netlist simulation, an unknown held
  // word reaches the power sequencer's state while rb_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_we    <= 1'b0;
      rb_addr  <= '0;
      rb_wdata <= '0;
    end else if (req_sync && !ack && !rb_valid) begin
      rb_we    <= x_we;
      rb_addr  <= x_addr;
      rb_wdata <= x_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_valid && rb_ready) begin
      x_rdata <= rb_rdata;
    end
  end

endmodule
