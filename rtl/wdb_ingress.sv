// =============================================================================
// wdb_ingress.sv  Ingress stream buffer with SRAM FIFO
// =============================================================================
module wdb_ingress
  import wdb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [BEAT_BITS-1:0] slice_data,
  input  logic                 slice_valid,
  input  logic                 last_accepted,
  output logic                 slice_ready,

  output logic                 ig_valid,
  output logic [BEAT_BITS-1:0] ig_data,
  input  logic                 ig_ready,

  input  logic                 rb_valid,
  input  logic                 rb_we,
  // A read-only slave ignores write data, the global stall and the byte offset
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]          rb_addr,
  input  logic [31:0]          rb_wdata,
  input  logic                 rb_ready,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]          rb_rdata
);

  localparam int FIFO_DEPTH = 256;
  localparam int FIFO_ADDR  = $clog2(FIFO_DEPTH);
  localparam int OUT_DEPTH  = 3;
  localparam int HALF_BITS  = BEAT_BITS / 2;

  // ===========================================================================
  // Input skid buffer
  // ===========================================================================
  // slice_ready comes from a flop, because it runs back to the register slice
  // in the north strip in a cycle of its own.
  logic                 ready_q;
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_data;

  logic accept;
  logic head_free;
  logic head_load;
  logic skid_valid_next;

  logic fifo_read;
  logic fifo_write;
  logic bypass;
  logic bypass_next;

  assign slice_ready = ready_q;
  assign accept      = slice_valid & ready_q;

  assign head_free       = !head_valid || bypass || fifo_write;
  assign head_load       = head_free && (skid_valid || accept);
  assign skid_valid_next = head_free ? 1'b0 : (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q    <= !skid_valid_next;
      head_valid <= head_load || (head_valid && !head_free);
      skid_valid <= skid_valid_next;
    end
  end

  // Wide registers are clock gated. The skid loads whenever it is empty and
  // the head whenever it is free, so neither gate waits for slice_valid.
  logic head_clk;
  logic skid_clk;

  wdb_cg u_head_cg (
    .clk       (clk),
    .enable    (head_free),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  wdb_cg u_skid_cg (
    .clk       (clk),
    .enable    (!skid_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : slice_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= slice_data;
  end

  // ===========================================================================
  // SRAM FIFO
  // ===========================================================================
  logic [FIFO_ADDR-1:0] write_ptr;
  logic [FIFO_ADDR-1:0] read_ptr;
  logic [FIFO_ADDR:0]   fifo_count;
  logic                 read_pending;
  logic                 fifo_empty;
  logic                 fifo_full;

  logic [OUT_DEPTH-1:0] out_valid;
  logic                 pop;
  logic                 out_room;
  logic                 out_room_read;

  logic                 sram_ce;
  logic [FIFO_ADDR-1:0] sram_addr;
  logic [BEAT_BITS-1:0] sram_rdata;

  assign fifo_empty = (fifo_count == '0);
  assign fifo_full  = fifo_count[FIFO_ADDR];

  // Output room without counting this cycle's pop
  // The pop follows the splitter's decision, so it is kept off the SRAM pins
  // and the head's clock gate. A third output entry makes up for it, and a
  // read, which lands a cycle later, also counts the read in flight.
  assign pop           = out_valid[0] && ig_ready;
  assign out_room      = !out_valid[2];
  assign out_room_read = !out_valid[2] && !(out_valid[1] && read_pending);

  // Reads first, bypass while empty, else write
  assign fifo_read = !fifo_empty && out_room_read;
  assign bypass    = head_valid && fifo_empty && !read_pending && out_room;

  // While the last read lands, the head waits a cycle for the bypass instead
  // of writing. Otherwise reads and writes alternate at full input rate and
  // the buffer never empties.
  assign bypass_next = fifo_empty && read_pending && out_room_read;
  assign fifo_write  = head_valid && !fifo_read && !bypass && !bypass_next && !fifo_full;

  assign sram_ce   = fifo_read || fifo_write;
  assign sram_addr = fifo_read ? read_ptr : write_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      fifo_count   <= '0;
      read_pending <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (fifo_read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (fifo_write && !fifo_read) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (fifo_read && !fifo_write) begin
        fifo_count <= fifo_count - 1'b1;
      end
      read_pending <= fifo_read;
    end
  end

  // Each beat split across both macros at one address
  wdb_sram_256x128 u_sram_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (fifo_write),
    .addr  (sram_addr),
    .wdata (head_data[HALF_BITS-1:0]),
    .rdata (sram_rdata[HALF_BITS-1:0])
  );

  wdb_sram_256x128 u_sram_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (fifo_write),
    .addr  (sram_addr),
    .wdata (head_data[BEAT_BITS-1:HALF_BITS]),
    .rdata (sram_rdata[BEAT_BITS-1:HALF_BITS])
  );

  // ===========================================================================
  // Output buffer
  // ===========================================================================
  logic [BEAT_BITS-1:0] out_data [OUT_DEPTH];
  logic                 insert;
  logic [BEAT_BITS-1:0] insert_data;
  logic [OUT_DEPTH-1:0] shift_valid;
  logic [OUT_DEPTH-1:0] insert_here;
  logic [OUT_DEPTH-1:0] out_valid_next;

  assign insert      = read_pending || bypass;
  assign insert_data = read_pending ? sram_rdata : head_data;

  // Entries move up on a pop, and a new beat fills the first free one
  always_comb begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (i == OUT_DEPTH - 1) begin
        shift_valid[i] = out_valid[i] && !pop;
      end else begin
        shift_valid[i] = pop ? out_valid[i+1] : out_valid[i];
      end
    end
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (i == 0) begin
        insert_here[i] = insert && !shift_valid[i];
      end else begin
        insert_here[i] = insert && !shift_valid[i] && shift_valid[i-1];
      end
    end
    out_valid_next = shift_valid | insert_here;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  logic [OUT_DEPTH-1:0] out_load;

  always_comb begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_load[i] = insert_here[i] || (pop && i < OUT_DEPTH - 1);
    end
  end

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry;

    wdb_cg u_cg (
      .clk       (clk),
      .enable    (out_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (i < OUT_DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        entry <= insert_here[i] ? insert_data : out_data[i+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        entry <= insert_data;
      end
    end

    assign out_data[i] = entry;
  end

  assign ig_valid = out_valid[0];
  assign ig_data  = out_data[0];

  // ===========================================================================
  // LOAD_COUNT
  // ===========================================================================
  // The accepted-last pulse crosses from the north strip in a cycle of its
  // own, as the beats do
  logic        last_seen;
  logic [31:0] load_count;
  logic        count_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seen  <= 1'b0;
      load_count <= '0;
    end else begin
      last_seen  <= last_accepted;
      load_count <= load_count + {31'd0, last_seen};
    end
  end

  assign count_hit = rb_valid && !rb_we && rb_addr[11:2] == REG_LOAD_COUNT[11:2];
  assign rb_rdata  = count_hit ? load_count : '0;

endmodule
