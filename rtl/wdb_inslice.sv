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
  output logic                 slice_last,
  input  logic                 slice_ready
);

  // ===========================================================================
  // Handshake
  // ===========================================================================
  // The main register takes the port whenever ready_q is high, so no mux
  // stands between a port and its flop. A beat that cannot leave moves to the
  // skid, which then holds the older beat and drives the output.
  logic ready_q;
  logic main_valid;
  logic skid_valid;

  logic accept;
  logic pop;
  logic main_leaves;
  logic move;
  logic main_valid_next;
  logic skid_valid_next;

  // Port gate: own synchronizer and the slice's reset leaf
  assign in_tready = ready_q & port_en & rst_n;
  assign accept    = in_tvalid & in_tready;

  assign slice_valid = main_valid | skid_valid;
  assign pop         = slice_valid & slice_ready;
  assign main_leaves = pop & !skid_valid;
  assign move        = ready_q & main_valid & !main_leaves;

  assign main_valid_next = ready_q ? accept : main_valid;
  assign skid_valid_next = move || (skid_valid && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b1;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q    <= !(main_valid_next && skid_valid_next);
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // ===========================================================================
  // Beat registers
  // ===========================================================================
  logic                 main_clk;
  logic                 skid_clk;
  logic [BEAT_BITS:0]   main_beat;
  logic [BEAT_BITS:0]   skid_beat;

  // The main gate follows ready_q alone, to keep in_tvalid off its enable
  wdb_cg u_main_cg (
    .clk       (clk),
    .enable    (ready_q),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  wdb_cg u_skid_cg (
    .clk       (clk),
    .enable    (move),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_beat <= {in_tlast, in_tdata};
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= main_beat;
  end

  // ===========================================================================
  // Output to the ingress buffer
  // ===========================================================================
  // The wire south to the band takes the rest of the cycle
  assign {slice_last, slice_data} = skid_valid ? skid_beat : main_beat;

endmodule
