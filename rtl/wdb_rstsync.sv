// =============================================================================
// wdb_rstsync.sv  Reset synchronizers, asynchronous assert
// =============================================================================
// Each chain is a two-flop synchronizer of its own, placed beside the ports or
// the tree root that it serves. A first stage feeds its own second stage and
// nothing else, since a shared first stage would feed several flops across the
// die. Chains may release a cycle apart when a first stage resolves late, so
// every port gate is also ANDed with the reset leaf of the logic behind it.
module wdb_rstsync #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [CHAINS-1:0] rst_sync_n
);

  logic [CHAINS-1:0] first;
  logic [CHAINS-1:0] second;

  // Asynchronous reset is kept here only. These flops stay out of the scan
  // chains, so test_mode passes the port straight through. The chains are
  // kept apart through synthesis, which would otherwise merge them.
  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first[i]  <= 1'b0;
        second[i] <= 1'b0;
      end else begin
        first[i]  <= 1'b1;
        second[i] <= first[i];
      end
    end
  end

  assign rst_sync_n = test_mode ? {CHAINS{rst_n}} : second;

endmodule
