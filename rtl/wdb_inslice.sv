// =============================================================================
// wdb_inslice.sv  Ingress register slice beside the north pins
// =============================================================================
module wdb_inslice
  import wdb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_en,
  input  logic                 scan_en,

  input  logic [BEAT_BITS-1:0] in_tdata,
  input  logic                 in_tvalid,
  input  logic                 in_tlast,
  output logic                 in_tready,

  output logic                 slice_valid,
  output logic [BEAT_BITS-1:0] slice_data,
  output logic                 last_accepted,
  input  logic                 slice_ready
);

  // ===========================================================================
  // Handshake
  // ===========================================================================
  // The output register drives the wire south to the ingress buffer straight
  // from its flops, so that wire has the whole cycle. It loads whenever it is
  // free: from the skid register if that holds a beat, else from the port.
  // A beat that arrives while the output register cannot leave goes to the
  // skid register, and in_tready falls at the same edge, so the skid never
  // holds a beat while the port is offered another.
  logic ready_q;
  logic out_valid;
  logic skid_valid;

  logic accept;
  logic out_free;
  logic out_valid_next;
  logic skid_valid_next;

  // Port gate: own synchronizer and the slice's reset leaf
  assign in_tready = ready_q & port_en & rst_n;
  assign accept    = in_tvalid & in_tready;

  assign out_free        = !out_valid || slice_ready;
  assign out_valid_next  = out_free ? (skid_valid || accept) : 1'b1;
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b1;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q    <= !skid_valid_next;
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // ===========================================================================
  // Beat registers
  // ===========================================================================
  // Both gates leave in_tvalid off their enables: the output register loads
  // whenever it is free and the skid register whenever it is empty.
  logic                 out_clk;
  logic                 skid_clk;
  logic [BEAT_BITS-1:0] out_beat;
  logic [BEAT_BITS-1:0] skid_beat;

  wdb_cg u_out_cg (
    .clk       (clk),
    .enable    (out_free),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  wdb_cg u_skid_cg (
    .clk       (clk),
    .enable    (!skid_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= skid_valid ? skid_beat : in_tdata;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= in_tdata;
  end

  // ===========================================================================
  // Output to the ingress buffer
  // ===========================================================================
  assign slice_valid = out_valid;
  assign slice_data  = out_beat;

  // ===========================================================================
  // Load end
  // ===========================================================================
  // LOAD_COUNT counts a last beat when the port accepts it, not when it
  // leaves the slice, so that beats held here while the buffer is full are
  // counted too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_accepted <= 1'b0;
    end else begin
      last_accepted <= accept & in_tlast;
    end
  end

endmodule
