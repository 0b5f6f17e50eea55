=================================
WDB implementation specification
=================================

The weight decompress-and-broadcast unit (WDB) is the block of an inference
accelerator's compute tile that receives compressed weights, decodes them and
delivers them to the tile's 16 PE columns. Weights arrive as canonical Huffman
codes of up to 12 bits on a 256-bit AXI4-Stream. Sixteen decode lanes turn them
into 8-bit symbols (FP8 or INT8) at one symbol per lane per cycle, and a
multicast stage sends 64-bit words of symbols to any set of columns under
per-column credits. The block is built for ASAP7 at 1.0 GHz. Its four decode
partitions sit on the rail VDD_DEC, which the package regulator switches off
while the weights stay resident, and the rest of the block is on the always-on
rail VDD.

The ports, stream format, registers and power sequence as seen from outside are
given in *WDB interface and programming*. This document gives the design behind
them, its floorplan, clocking and power plan, and the budgets derived from the
targets.

1 Targets
=========

The block is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
and hold also at the fast corner. These are the targets.

.. list-table:: Targets
   :header-rows: 1

   * - Item
     - Target
   * - ``clk``
     - 1.0 GHz (10 ns in scan shift), uncertainty 30 ps setup and 8 ps hold
   * - ``cfg_clk``
     - 100 MHz, asynchronous to ``clk``
   * - Modes
     - ``func``, ``off`` (clamps set), ``shift``
   * - Port budgets
     - 450 ps on ingress inputs, 500 ps on credits, 550 ps on column data
       outputs, 4 ns each way on the register port, power handshake
       asynchronous
   * - SLVT share
     - At most 35% of cells at each level
   * - Static IR drop
     - Under 3% per rail at 1.25 times the power of the sustained decode run
   * - Throughput
     - One symbol per lane per cycle
   * - Staging read to column port
     - At most 5 cycles without contention
   * - Size
     - About 175,000 synthesized cells (first estimate 111,000) and 28 SRAM
       macros
   * - Outline
     - Partition at most 19,000 um2, top at most 180,000 um2

2 Levels and units
==================

The design has two levels, each signed off on its own.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Rail
     - Planned cells
   * - ``wdb_dec``
     - ``wdb_dec``
     - ``u_dec0`` to ``u_dec3``
     - VDD_DEC
     - 36,000 each (first estimate 24,000)
   * - ``wdb``
     - ``wdb``
     - one
     - VDD
     - 30,000 of its own (first estimate 15,000)

Each level's ``cells`` setting in its sign-off limits is 32,000 (partition)
and 40,000 (top). The size check allows 1.5 times the setting, 48,000 and
60,000, which leaves room for the clock tree, hold buffers and repair.
The units, in data-flow order, are listed below. Every kit cell stands behind a
wrapper: ``wdb_sram_256x128``, ``wdb_sram_256x64`` and ``wdb_sram_256x32`` for
the SRAMs, ``wdb_cg`` for the clock gate (ICGx1 with its SE pin on the test
enable), ``wdb_sync`` for two-flop synchronizers, ``wdb_rstsync`` for reset
synchronizers and ``wdb_clamp`` for the clamp cells.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``wdb_inslice``
     - top
     - AXI4-Stream slave, register slice beside the ingress pins
   * - ``wdb_ingress``
     - top
     - 256-entry FIFO in two 256x128 SRAMs with a bypass while empty, skid
       buffers on both sides, ``LOAD_COUNT``
   * - ``wdb_split``
     - top
     - Chunk parser, beat bus, lane beat credits, column order holds, quiet
       point stop, reload holds
   * - ``wdb_lane``
     - partition
     - Two-beat bit buffer, bit-pointer loop, symbol lookup, 4 codebook slots
   * - ``wdb_pack``
     - partition
     - Word packing, two double-buffered staging banks, output to the top
   * - ``wdb_cbstore``
     - top
     - Master codebooks, descriptors, slot map, reload engine, ``STATUS``
   * - ``wdb_mcast``
     - top
     - Receive queues, column credits, multicast arbiter, column registers
   * - ``wdb_regs``
     - top, cfg_clk
     - Register port, ``ID`` and ``SCRATCH``
   * - ``wdb_cdc``
     - top
     - Request and acknowledge crossing, clk-side register bus
   * - ``wdb_pwrseq``
     - top
     - Power sequencer, clamp and partition reset control
   * - ``wdb_clamp``
     - top
     - One AND or OR cell on each partition output

2.1 Lane count
--------------

The lane count per partition is the package parameter ``LANES``. The feed
budget bounds it. Each lane needs at most 12 bits per cycle, and the ingress
carries at most 256 bits per cycle, of which one beat in 17 is a chunk header,
so at most 241 bits per cycle of payload reach the lanes. Four partitions of
``LANES`` lanes need ``48 * LANES`` bits per cycle at 12-bit codes, which is
192 at 4 lanes, 240 at 5 and 288 at 6. Six lanes cannot be fed, and five
leave no room for descriptors and padding. ``LANES`` is 4, because only four
lanes in each of four partitions give the required 16 lanes and 28 SRAMs. The
first estimate of 111,000 placed cells was too low: four lanes synthesize to
about 36,000 cells a partition (each lane holds about 1,600 flops of codebook
limits, offsets and bit buffer), and the top to about 30,000, so the block is
about 175,000 cells before the clock tree and repair. The counts for 3, 4 and 5
lanes are in the run records.

3 Data path
===========

3.1 Ingress and splitter
------------------------

The ingress port is registered in the north strip, beside its pins, by the
register slice ``wdb_inslice``. Its output register drives the wire south
straight from its flops, and loads at every edge at which it is free: from
the skid register if that holds a beat, else from ``in_tdata``, so one
two-input mux stands between a data pin and its flop. A
beat accepted (``in_tvalid`` and the gated ``in_tready`` both high) while the
output register cannot leave goes to the skid register, and ``in_tready``
falls at the same edge. It rises again at the edge at which the skid
register's beat moves to the output register. ``in_tready`` is a flop output,
gated only by the port's reset gate of section 5. The slice holds two beats
and passes one beat per cycle while the buffer takes one per cycle. The output
and skid registers hold their beats through clock gates, so the buffer's
ready, at the end of its wire, drives only the output register's gate enable,
the skid flag and the ``in_tready`` flop, and no data mux. The wire from the
slice south over the partitions to the buffer in the band has a cycle of its
own, and the buffer's ready has a cycle for its wire north and that small
fan-out, which is why the buffer keeps its own input skid register. The buffer's ready is a flop set
from the next state of its input and skid registers, low from the edge at
which a beat fills the last free one of them. The slice uses that flop's
output at the end of its wire without registering it again, so a beat it
sends at an edge with ready high always finds a free register. In the top's
first sign-off run the port was registered in the band, and 101 ``in_tdata``
bits missed setup at SS by up to 107 ps, since the 450 ps input delay left
too little of the cycle for 180 um of wire and the skid mux. A first slice
drove the wire through its skid mux, whose select fanned out to all 257 bits:
with global-route parasitics, that path from the skid flag through the mux
and the wire to the band missed setup by 302 ps (``wdb_route_7``), which is
why the slice now ends in a register. The slice adds one cycle to the ingress latency. A
beat accepted at edge ``n`` enters the buffer at edge ``n+1`` and, while the
buffer is empty, is offered to the splitter from edge ``n+2``.

``in_tlast`` is not carried with the beat and has no use other than
``LOAD_COUNT``. A flop of the slice (``last_accepted``) registers each
acceptance with ``in_tlast`` high. The buffer registers it again, because the
wire from the north strip has a cycle of its own as the beats do, and its
counter then adds it. A last beat is therefore counted when the port accepts
it, and a stopped splitter or a full buffer does not delay the count.

The ingress buffer stores each beat across both 256x128 SRAMs at one address,
so a cycle is either a write or a read and data that passes through the SRAMs
moves at 128 bits per cycle at most. While the FIFO holds no beat and no read
is in flight, an incoming beat bypasses the SRAMs, and reads have priority
over writes, so beats leave the buffer in the order they entered. The buffer therefore
stays near empty while the lanes keep up, and the ingress then passes one beat
per cycle.

The splitter parses each chunk header and sends each payload beat on the beat
bus to its lane, at most one beat per cycle in all. It keeps, for each lane, a
beat credit count (2 after reset) and the number of the lane's payload beats
still to come in the stream. For each column it keeps the number of
undelivered words and the lane that sent them. An opening beat adds the
substream's word count to every column of its mask, and a delivery subtracts
one. These counts decide the holds of section 4.1 of the interface document,
the ``order_error`` flag and the quiet point at which a power-down stops the
stream.

The beat bus has one 256-bit data register, which all four partitions read,
and one set of valid, lane and head registers under each partition. A
partition takes the data only in the cycle of its own ``bs_valid``, so the
data register follows every payload beat at the head of the stream. The bus
crosses the band in a cycle of its own before it reaches the partitions' input
registers.

3.2 Lane
--------

The bit-pointer loop is the only single-cycle loop in the design. It works on
a window of two 32-bit words and a 6-bit pointer. In one cycle it takes the 12
bits at the pointer, compares them with the 12 limits of the active slot,
encodes the smallest length that matches and adds it to the pointer. A decode
is accepted when the code lies within the loaded bits of the window. Bits past
the loaded words read as zero, and a code that lies within loaded bits is
decoded correctly whatever follows it, by the prefix property. A refill stage
keeps the window topped up from the two-beat buffer at 32 bits per cycle, so
the loop sees a short shifter and not a 512-bit one. At an opening beat the
slot's limits and offsets are copied into active registers, which keeps the
slot select out of the loop.

The table index (offset plus the code's value), the table SRAM read and the
byte select follow in later pipeline stages. A slot is 64 table words holding
256 symbols, four per word.

3.3 Staging and multicast
-------------------------

The packer collects eight symbols per lane into a word and writes it into the
fill bank, in the lane's own region. The drain bank is read while the fill bank
is written, and the banks swap whenever the drain bank is empty and the fill
bank holds a word. Each lane keeps a queue of (column mask, word count) for its
substreams in the banks, so a word's mask is not stored with it.

Each partition pushes words with their masks into its 4-entry receive queue in
the top under queue credits. The arbiter grants queue heads as section 4.2 of
the interface document states and writes each granted word into the output
register of every column in its mask.

The latency from a staging bank's read to the column port is 2 cycles to the
partition's output flops and at most 3 more in the top, 5 in all.

4 Memories
==========

There are 28 SRAM macros at ``LANES = 4``. All are single-port and have
typical-only timing views, so they carry a 10% derate, and figures that rest on
them are estimates.

.. list-table:: Memories
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Level
   * - Ingress buffer
     - fakeram_256x128
     - 16.72 x 84.0
     - 2
     - top
   * - Master codebooks
     - fakeram_256x64
     - 16.72 x 42.0
     - 2
     - top
   * - Staging banks
     - fakeram_256x64
     - 16.72 x 42.0
     - 2 per partition
     - partition
   * - Lane tables
     - fakeram7_256x32
     - 8.36 x 42.0
     - 1 per lane
     - partition

The kit's behavioural models OR a write into the old word. The testbench and
gate-level runs use the project's own models with the kit's module and pin
names, in which a write replaces the word.

4.1 SRAM power
--------------

Each SRAM counts 3 mW (256x128 and 256x64) or 2 mW (256x32) in the power that
sets the IR-drop load. The Liberty view of every one of these macros gives
1.345 pJ on each edge of its clock pin and 0.129 mW of leakage, so at 1 GHz a
macro whose clock runs every cycle already counts
``2 * 1.345 + 0.129 = 2.82 mW``. The sign-off configuration adds
``3.00 - 2.82 = 0.18 mW`` to each 256x128 and 256x64 macro. For the 256x32
lane tables the Liberty figure alone is 0.82 mW above the 2 mW that the
requirement counts, and nothing can be subtracted, so the lane tables are
counted at 2.82 mW each. The IR-drop load is therefore 13.1 mW above the
requirement's count over the 16 lane tables (3.3 mW a partition), which is
kept as margin in the IR-drop figures.

5 Clocks, resets and modes
==========================

The block has two clocks and a reset for each, and generates no clock.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.0 ns (10 ns in shift)
     - Everything but the register port
   * - ``cfg_clk``
     - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - ``wdb_regs`` and its half of ``wdb_cdc``

``rst_n`` and ``cfg_rst_n`` are asynchronous active-low inputs. Each enters
two-flop reset synchronizers (``wdb_rstsync``) that assert asynchronously and
release on the second rising edge of their clock. In the clk domain a
pipelined register tree carries a synchronous reset from a synchronizer of its
own to every other flop, since ASAP7 has no scan flop with an asynchronous
reset.
The tree has one root flop and one leaf flop beside each unit and each port
group, so every unit leaves reset on the same edge.

No port may accept a transfer while the logic behind it is in reset, so the
handshake outputs (``in_tready``, ``col_valid``, ``reg_ack``) must be low from
the edge at which their reset asserts. The clk ports are up to 300 um apart,
and a single flop cannot reach all of them within the 0.42 ns that the 550 ps
output delay and the uncertainty leave. Each port group therefore has a
synchronizer of its own placed beside its port registers, and its gate is
that synchronizer's output ANDed with the reset leaf of the logic behind the
port. The synchronizer closes the port when ``rst_n`` asserts, before the
reset has passed the tree, and the leaf holds it closed until that logic
leaves reset, also when two synchronizers' first stages resolve a cycle
apart. Copies that sample the output of one shared second stage were not
used, because they assert a cycle after ``rst_n``. A beat offered at the first
edge of the reset would then be accepted while the logic behind the port is
being reset, and lost. Nor may one first stage feed several second stages,
since the reset scheme lets every stage but the last feed only the next flop.

The reset synchronizers and leaves are listed below. Every chain of
``u_rstsync`` is a first stage ``first[i]`` feeding only its second stage
``second[i]``, and the flow finds them by these names.

.. list-table:: Reset synchronizers and leaves
   :header-rows: 1

   * - Port group
     - Synchronizer
     - Reset leaf
     - Gates
     - Placement
   * - Reset tree
     - ``u_rstsync`` chain 0
     - ``rst_root_n`` (root)
     - none
     - free
   * - Ingress
     - ``u_rstsync`` chain 1
     - ``rst_inslice_n``
     - ``in_tready``
     - north strip, beside ``in_tready``
   * - Column group ``g`` (0 to 3)
     - ``u_rstsync`` chain ``g+2``
     - ``rst_col_n[g]``
     - ``col_valid[4g+3:4g]``
     - south edge, under the group's pins
   * - Register port
     - ``u_cfg_rstsync``
     - none, the synchronizer resets ``wdb_regs``
     - ``reg_ack``
     - west end of the band

The other leaves (``rst_ingress_n``, ``rst_split_n``, ``rst_mcast_n``,
``rst_cbstore_n``, ``rst_pwrseq_n``, ``rst_cdc_n``) stand beside their units.
The column group's leaf resets the group's column output registers. After
``rst_n`` rises, the clk side is released in the order of the next table, in
which edge 1 is the first rising clk edge at which ``rst_n`` is high. When the
synchronizers' first stages resolve late, each step moves one edge later.

.. list-table:: Release after rst_n
   :header-rows: 1

   * - Edge
     - Released
   * - 2
     - Synchronizer outputs
   * - 3
     - Tree root
   * - 4
     - Every leaf, the port gates, ``in_tready``
   * - 5
     - First edge at which the units leave their reset state and a beat can
       be accepted

In test mode the synchronizers pass ``rst_n`` through, so the root follows
``rst_n`` at edge 1 and the leaves and port gates at edge 2. On the cfg_clk
side the synchronizer's output is both the reset of ``wdb_regs`` and the gate
of ``reg_ack``, so the port and its logic leave reset together, on the second
cfg_clk edge.

A partition's reset is the AND of the top's synchronized reset and the
sequencer's partition reset, driven from a top flop (``part_rst_n``), and is
registered again at the partition's pin. Inside ``wdb_dec`` the pin register
feeds one branch register for each lane, one for the packer and one for the
port registers, and the units take their synchronous reset from these.

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``cfg_clk``
     - Case analysis
     - Levels
   * - ``func``
     - 1.0 ns
     - 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0 (partition: ``scan_en`` only)
     - ``wdb``, ``wdb_dec``
   * - ``off``
     - 1.0 ns
     - 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0, clamps set
     - ``wdb``
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1 (partition: ``scan_en`` only)
     - ``wdb``, ``wdb_dec``

The crossings are the register request and acknowledge (two-flop
synchronizers, with held address, data and read data qualified by them),
``pwr_good`` (synchronizer) and both resets (reset synchronizers). No partition
has a crossing.

6 Power intent
==============

The partitions are on VDD_DEC and the top on VDD, at the same voltage, with a
shared VSS. The block contains no power switch, since the package regulator
switches VDD_DEC. The library has no isolation cells, so every partition output
net has exactly one load, its clamp cell in ``wdb_clamp``, placed in the top's
rows directly below the partition pin. Data, valid, credit, status and scan
outputs are AND-clamped to 0, and ``dec_idle`` is OR-clamped to 1. No other top
cell reads a partition output, and no top cell is on VDD_DEC. The UPF
(``upf/wdb.upf``) states both domains, the supply nets and the clamps as the
isolation of PD_DEC.

The sequencer's steps are given in section 6 of the interface document. A
power-down takes effect at a quiet point of the stream, after the substreams in
progress have received all their beats. In DRAIN the sequencer sets
``clamp_flop``, and the clamp registers under the partitions follow at the
next edge, together with ``part_reset``. The partition reset then passes
``part_rst_n``, the partition's pin register and its branch registers, so the
units take it at the fourth edge after ``part_reset``. The sequencer counts
these edges (``RESET_STAGES`` = 4) and lowers ``pwr_en`` at the next one, so
that the rail drops only after every partition flop is in reset.

7 Floorplan
===========

The floorplan follows the data flow: from the ingress pins on the north edge
down to the ingress buffer in the south band and back up into the partitions,
and from the partitions down to the column pins on the south edge.

7.1 Partition
-------------

The partition's core is sized so that standard cells and macros fill 52% of it
on the final database, at an aspect ratio of 1:1.5 (width to height). The lane
tables stand in two columns on the west and east core edges, two per edge, with
their pins facing the core and each lane's logic beside its table. The staging
banks stand near the south edge, between the output queue and the lanes. Every
signal pin is on the south edge. Signal routing uses M1 to M6, with a third of
the M6 tracks kept free in horizontal bands and left open in the abstract for
the top's ingress and codebook buses. The grid is on M1, M2, M5 and M6, with the
power pins on M6. Inside an M6 band the rails are fed only through the M5
straps, so these stand every 2.88 um (0.12 um wide, 0.072 um apart). The two
lane tables of each edge stand six M4 tracks (0.288 um) apart, so that the
router can reach the lowest data pin of the upper table.

The core is derived from the first synthesis of the committed RTL as the next
table shows. The synthesized cells take 5,204 um2, the swap to scan flops adds
662 um2 (9,076 flops at 0.0729 um2 each), the clock tree, hold buffers and
repair are allowed 12% (704 um2), and the six macros take 2,809 um2. The sum,
9,379 um2, fills 52% of 18,036 um2.

.. list-table:: Partition floorplan
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 110.16 x 165.24 um (1:1.5)
   * - Outline
     - 112.32 x 167.40 um
   * - Predicted final utilization
     - 51.5% (50.3% at 8% growth, 52.8% at 16%)
   * - M6 bands kept free
     - core y = 18.36 to 36.72, 73.44 to 91.80 and 128.52 to 146.88 um
   * - Signal pins
     - 408, on M5 along the south edge, x = 22.2 to 90.2 um
   * - Scan chains
     - 4 chains of 2,269 flops

The partition holds about 50% more cells than the first estimate of 24,000,
so four partitions and their channels need about 499 um of die width instead
of 440 um. The outline, 18,802 um2, is within the goal of 19,000 um2.

7.2 Top
-------

The die is 498.96 x 352.89 um (176,078 um2, within the goal of 180,000 um2),
wider and taller than the first estimate of 440 x 310 um because each
partition's outline is 112.32 x 167.40 um. A north
strip about 8 um tall holds the ingress port buffers, the register slice and
the ingress port's synchronizer and reset leaf. The four partitions stand in a row below it, wholly in the north
half, and the south band lies below the midline. The band is 167.40 um
tall (0 to 167.40 um), the channel above it 9.99 um, the partitions stand
from 177.39 to 344.79 um, and the north strip is 8.10 um tall. Every channel
between partitions, band and die edge is at most 12 um.

The ingress SRAMs and master codebook SRAMs stand at the center of the band,
below the middle channel, with the splitter and codebook store beside them.
Each ingress SRAM stands six M4 tracks above the codebook SRAM under it. Top
pins on M5 keep off the tracks of the grid's M5 straps.
Each partition's receive queue, beat-bus control registers and clamps stand
under it. The shared beat data register is placed where global placement puts
it, between the splitter and the partitions.
The column output registers stand under their pins along the south edge,
each group of four columns with its synchronizer and reset leaf, and the
register file, crossing and sequencer at the west end. ``clk`` enters on the
south edge between the pins of columns 7 and 8, and every other clock,
reset, test and register pin on the west edge.

Signal routing goes to M7, which is used only for via stacks into the
partitions' M6 pins and for the wires between the north strip and the band
(the ingress bus, the strip's control and the strip's clock), which run
south over the partitions. Power is on M8 and M9.

The three inner channels carry no wire on M2 to M5 along the partition row,
so that every crossing between the strip and the band is on M7, whose lower
resistance keeps a 176 um crossing within the slew limit without repeaters
(the channels have no rows). The global router copies a macro's obstructions
on the layer below its top layer onto the top layer, which closed M7 over the
partitions when M7 was the top layer. Global routing therefore runs with M8
as its top layer at zero capacity, and the routing layers return to M2 to M7
before detailed routing.

The flow repairs slew and capacitance on global-route parasitics and then
routes the repaired nets again, which can lengthen nets that the repair had
passed. A second repair with the same margins (25% slew, 20% capacitance)
therefore runs on the parasitics of the final global route, and the nets it
changes are routed again. On the global-route database of ``wdb_route_12``
it found 39 pins over the slew limit by estimate, on synthesis buffers that
drive ten loads along the south edge with twice the wire of their placement
estimate, repaired 33 nets with 47 buffers and left none, with the worst
setup slack unchanged (-33.8 ps). In ``wdb_route_13`` it took 42 misses to
5, all on one such net, which detailed routing then brought under the
limit.

Detailed routing left one M6 short in ``wdb_route_13``: a strip-to-band
wire that uses M6 in the middle channel, where M2 to M5 are closed, ends
against the partition's M6 obstruction at the partition's edge. The wire
had jogged down from an M7 track over the partition's edge, where the
partition leaves M7 free and the edge's M6 obstruction lies below, since
every M7 track of the channel beside it was taken. The closing ECO's route
phase routes the nets of the marker report again; for a short against a
partition's obstruction it closes the layer above over that obstruction,
except over the power straps there and one spacing beside them, while they
are routed, and opens it again after. Without that, the phase cleared one
of the two shorts of ``wdb_route_13`` and kept the other.

7.3 Power grid and bumps
------------------------

The top grid carries VDD, VDD_DEC and VSS on M8 (horizontal) and M9
(vertical). Over the partitions M8 and M9 carry VDD_DEC and VSS only, apart
from the VDD feed to the north strip and the channels, and VDD_DEC drops
through M7 to each partition's M6 pins. Bump sites stand on a 50 um grid. The
supply sites alternate VDD and VDD_DEC in a checkerboard over the whole die,
and the band's VDD_DEC sites land on VDD_DEC straps. VSS bumps stand on the same
grid shifted by 25 um in both axes. Each bump is a 16 um pad on the M9 straps,
and the sign-off power sources are spread over each pad's area. The grid's origin
is (49.48, 11.09) um, which gives 31 VDD, 32 VDD_DEC and 70 VSS pads. The
sources are generated from the floorplan by the flow's bump script.

8 Budgets
=========

8.1 Partition port crossing
---------------------------

Every partition input but ``clk``, ``scan_en`` and ``scan_in`` is registered
next to its pin, and every output comes from a flop next to its pin. A path
across the partition edge therefore has a flop at each end, one in the
partition and one in the top, and the cycle is split 40% inside and 60%
outside. At the partition level this gives 600 ps of input delay and 600 ps of
output delay against the mean clock arrival. The top's side holds the other
400 ps for the clamp, the wire to the band register and its setup.

8.2 Static IR drop
------------------

The requirement allows 3% of the supply at 1.25 times the power of the
sustained decode run. Static drop is linear in current, so this is 2.4% at the
run's own power. The drops of the two levels add on VDD_DEC: the top's drop
from bump to partition pin and the partition's own drop from its M6 pins to its
cells. The shares are 1.0% for the partition and 1.4% for the top, on each
rail, both at the run's own power (1x), which is the load of the sign-off IR
runs: the power of the sustained workload at SS from its own activity. The first full pass measured 0.87% (VDD) and 1.02% (VSS) inside the
partition and 0.76% (VDD), 1.22% (VDD_DEC) and 0.87% (VSS) at the top, so a
partition share of 0.3%, first planned, could not be met with a third of M6
given to the top. The partition grid aims at 0.9% to keep margin. The load
counts the lane tables at 2.82 mW each, 3.3 mW a partition above the
requirement's count (section 4.1).

8.3 Timing
----------

The bit-pointer loop must close in one cycle at SS with scan flops, clock
gates, OCV and uncertainty, since it sets the symbol rate. Placed setup slack
at SS before routing is held within 5% of the period (-50 ps) for the trial
netlist and closed afterwards, because routing has cost 20 to 45 ps on ASAP7.
The SRAM views are typical only and carry a 10% derate.

8.4 SLVT share
--------------

At most 35% of the cells at each level may be SLVT. The count covers every
standard cell of the level's final database, clock-tree and repair buffers
included. Fill, decap, tap and end-cap cells are left out, and so are macros,
the partitions among them at the top.

8.5 Clock tree
--------------

The sinks of a clock tree are the clock pins of the flops and SRAMs, and the
clock gates are part of the tree. A sink's latency is taken at SS in the
functional mode with propagated clocks and extracted parasitics. It is the
mean of the sink's early and late arrival at its active edge, so that the
derates cancel, counted from the clock's edge at its port with the port's
driving cell. The figures below are taken over the sinks of one clock.

- Insertion delay is the largest latency.
- Skew is the largest latency less the smallest.
- Local skew is the largest difference, in either direction, between the
  latencies of a launch sink and a capture sink that a data path joins. Every
  structural path counts, scan paths included, whatever the mode's case
  analysis.

The 5% derates cost 10% of the clock path that a launch and its capture do not
share, so the insertion delay bounds that cost on paths whose branches part
near the root. A capture clocked later than its launch must be met by hold
buffers on paths as short as a scan flop's QN to SI, and one clocked earlier
takes the difference from the bit-pointer loop. The limits are given in the
next table.

.. list-table:: Clock tree limits
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Reason
   * - Insertion delay
     - 400 ps
     - 550 ps
     - Derate cost at most 55 ps, with 150 ps for the top's trunk to the
       partitions' clock pins
   * - Skew
     - 100 ps
     - 100 ps
     - A tenth of the period
   * - Local skew
     - 50 ps
     - 50 ps
     - Hold buffers on short paths, setup of the bit-pointer loop

At the top the sinks are the top's own. Flat timing (section 11.2) adds the
partitions' sinks and reports the latency of each partition against the top.

At both levels the tree builder builds the tree over the flops and clock
gates, with the SRAM clock pins held off it, and each SRAM then joins the
leaf net nearest its pin. At the top the partitions' clock pins are held off
too. Each then gets a chain of buffers from the ungated tree net on its side of
the SRAM column, or from the root, whose arrival plus the partition's
insertion delay comes nearest the mean latency of the top's flops. The
chain runs along x first and then north, so that a chain from the root
passes under the column. The partition's insertion delay is the
mean of the minimum and maximum clock tree path in its slow timing model.
Left to the tree builder, the partitions shared its macro tree with the
top's clock gates, which it delayed to match them, and the top's flops came
840 to 1,130 ps from the port.

At the top, clk enters on the south edge between the pins of columns 7 and
8, below the column of four SRAMs at the band's center, and one root buffer
stands in the rows under the column. Every branch starts with a buffer
beside the root, so that the root drives one short net. The band's sinks
are split at the column's center line, and each side's sinks hang on a root
buffer of their own at their centroid, beside the column, on which the
builder grows that side's tree. Only the two side roots' nets pass the
column, so no branch of the builder's crosses it. The strip's tree starts
behind a chain that runs west under the column, up its west flank, over its
top to the foot of the middle channel, and up the channel. The channel holds
no rows, so the chain has one buffer at its foot and one at its head, with
176 um of wire on M7 between them. The chains to the strip and to the
partitions' clock pins are BUFx12f at SL, one every 100 um: at SS, by the
placement estimate, such a chain reached ``u_dec0``'s pin, 347 um from the
root, in 207 ps, where BUFx12 at L every 60 um took 292 ps.

A partition's flops come its insertion delay after its clock pin, so the
band must wait for the partition whose pin is latest from the root. Once
the builder has built the trees, a trial chain from the root to each
partition's pin, one buffer every 60 um, gives the pin's earliest arrival,
and each side's root takes delay buffers until its flops' mean is 5 ps past
the latest of these arrivals plus the partition's insertion delay, and no
earlier than the other side's mean. The last buffer of each side is the
flavor of BUFx12 that lands nearest. Wire delay changes less between
corners than cell delay, so the strip comes earlier against the band at SS
than at FF. Buffers at the strip's root bring its mean to 30 ps before the
band's by the tree step's estimate, which routing turned into about 30 ps
later, and each of the strip's leaves whose flops come more than 20 ps
before the strip's mean gets a buffer too. A flop that the builder hangs on a net that also drives
the next level of the tree moves to the nearest leaf net. A register or
clock gate more than 60 um from its leaf buffer gets a buffer of its own
beside it. Small buffers beside a partition's clock pin bring an early chain
to within 3 ps of its target, each the one of five sizes and threshold
voltages that lands nearest.

The registers on the top's port paths of clk are spread over the whole die,
and sign-off holds their clock arrivals within 5% of the period (50 ps) of
their mean at every corner. The top's closing ECO brings them within 40 ps
of their mean on the routed database, one corner and mode a session
(functional mode at SS, TT and FF, mode off at SS): the clock cell that
drives a late port register, or the nearest one up to three levels above it
that has a faster twin, takes the next faster threshold-voltage flavor, and
one behind an early register the next slower, round by round. A flavor
shares footprint and pins, so no wire changes. On the routed database of
``wdb_route_12`` this took the port register skew from 56.1 to 39.6 ps at SS
(sign-off had read 54.3 ps) with 15 clock buffers, and read 38.5 ps at TT
after them, with setup slack unchanged. On ``wdb_route_13`` it took 51.8 to
35.2 ps at SS with 15 clock buffers, and sign-off read 41.9 ps at SS, 43.2
at TT and 44.7 at FF (``wdb_signoff_4``).

Before its setup step, the top's ECO makes the driver of each pin over its
slew limit one flavor faster, round by round. A net with a standard cell's
input still over 305 ps at SS after that takes a routing rule of three
times the least spacing on M4 to M7, and the route phase routes it again.
A strip-to-band wire runs 167 um of M7 in a channel between neighbours at
the least spacing: in ``wdb_route_13`` four fifths of the 52.7 fF of
``wire5632``'s input net was coupling, and its slew read 0.340 ns at SS
behind a BUFx12f at SL; a BUFx24 in its place read 0.328 ns in a trial,
so a stronger driver does not cure it. The closing ECO does not resize or
add cells.

The top's ECO starts with a balance of the tree
(``flow/wdb/clock_balance.tcl``). The builder left whole level-5 branches of
the register tree late against the rest: their means ran from 526 to 587 ps,
and 2,529 pairs of the local skew measure were over 50 ps, in 93 groups of
registers all over the band (``wdb_route_14``). Round by round, the balance
gives the next faster flavor to the highest tree cell on a late sink's path
whose sinks all stay later than 25 ps before the sinks' mean after the
swap, until no sink is more than 20 ps after the mean. Where an early
branch beside a late one keeps their common cell from qualifying, the early branch takes the next slower flavor
first. Cells above a partition's clock pin keep their flavor, since the
partitions' flops are balanced against the top's through them. The
partition's local-skew phase follows (the clock cell that drives the later
sink of a pair over 44 ps, one flavor faster, round by round), then the port
phase.

9 Test
======

Scan chains stay inside one domain. Each partition has 4 chains on VDD_DEC, the
top's clk domain has 4 and the cfg_clk domain 1, so the block has 21 chains.
Partition scan outputs pass their clamps, which test mode holds open. Flops are
swapped to SDFHx1 and stitched by location by the project's own odb script,
because the flow's scan insertion crashes on ASAP7. No chain ends on a
synchronizer's first stage. The reset synchronizers' asynchronous flops stay
out of the chains, and the ``pwr_en`` flop is overridden by test mode, so that
scan data never drops the rail.

The scan shift simulation (``make scan-sim-dec`` and ``make scan-sim-wdb``)
writes a level's netlist from its placed database and shifts all of its chains
at once at 10 ns in Verilator, with zero-delay cell models written from the
Liberty functions of the kit. The top runs with the partition's own netlist in
its four instances. Every chain gets alternating data, a walking one and random
data, each longer than the longest chain, first with both clocks running and
then on clk alone and on cfg_clk alone, so a chain that crosses a domain
fails. A chain passes when its output follows its input after exactly its
reported length, inverted for an odd length, and when every link in the netlist
matches the flow's chain report. At the top, ``pwr_en`` must stay high and every
clamp on a partition output must stay open and pass its data at every sample
and edge. Shift timing is left to the shift mode of the timing check. ``make
scan-sim-selftest`` skips one flop of a chain in a copy of each netlist, clocks
one top flop from cfg_clk, swaps two flops in a chain order and holds test_mode
low, and the check must fail on each of these, and only on the chain changed.

10 Verification
===============

The Python reference model (``model``) encodes codebooks and chunk streams in
need order, decodes bit-exactly and gives each column's expected word sequence.
Its generator writes the testbench's cases into ``tests/cases``. The
self-checking top-level testbench was written from this specification and the
interface document by an engineer who did not write the RTL. It tests each
partition where it stands, through the top.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Purpose
   * - ``workload``
     - Sustained load of over 8,000 symbols per lane, mixed code lengths up to
       12 bits, disjoint masks, several substreams per lane; prints the rate
       and the average code length, and gives the activity for power
   * - ``all12``
     - Every code 12 bits long
   * - ``flat8``
     - Flat 8-bit codebook, and a codebook that uses all 12 lengths
   * - ``overlap``
     - Overlapping masks with random credit delays, same-lane successors,
       broadcast-heavy traffic
   * - ``starve``
     - Two-column credit starvation pattern, mask changes on every substream
   * - ``reload``
     - Reload of two lanes during a load, and between loads
   * - ``rst``
     - ``rst_n`` alone in mid-traffic, beat offered in the first cycle after it
   * - ``cfgrst``
     - ``cfg_rst_n`` alone in mid-access, request in the first cycle after it
   * - ``pwrdown``
     - Power-down in mid-load with substreams ending apart, wake, rest of the
       stream
   * - ``pwrfast``
     - Fast OFF then ON with a slow regulator, ``pwr_good`` glitch while ON
   * - ``order``
     - Stream rule 1 broken, and an out-of-range lane number

Two mutants of the top survive the mutation check. One leaves the reload
engine's step counter unreset. The engine sets the counter to 0 on every way
into the state that reads it, and the partitions ignore the reload bus while
``cb_valid`` is low, so no output changes, but the prover does not finish on
the whole design. The other inverts the clock of one codebook length
register's clock gate, which moves its update by half a cycle. It shows only
when a register write of that count meets a reload's read of it in the same
clk cycle. The interface forbids a ``CB_LEN`` write to a codebook while a
reload or the wake's replay copies it, so no test that keeps the interface can
place that meeting.

The testbench sees the ports only. Its bound on a requested power-down, that
``pwr_en`` falls at least six edges after the last word delivered, also held
on the sequencer that lowered ``pwr_en`` one edge after the clamps, since the
drain waits for 16 quiet cycles before it sets them. The order of the
power-down is checked in the Icarus power run, below.

Icarus runs the four-state checks: no control output unknown after reset, and
a power-down and wake with the partition outputs forced unknown, in which every
partition's lane, packer and port reset registers must be low at the edge
before the one that lowers ``pwr_en``. A scan shift simulation flushes every
chain of each level's final database. The clamp proof script runs on the final
netlist.

11 Sign-off layout
==================

The sign-off command is configured in ``signoff/wdb_dec.toml`` and
``signoff/wdb.toml``, each including the locked limits file of its name.
``design.json`` names the top and ``designs/wdb_dec.json`` the partition, which
is tested where it stands by the top's testbench. The partition's views for the
top are written one corner per session, from an SDC without
``set_driving_cell``.

11.1 Own checks
---------------

The targets that the sign-off command does not measure are held by the
project's own checks, which read a level's final database. Each check prints
its figure and limit, and fails on a miss, on a missing input, or when it finds
nothing to measure. A selftest runs each check on a bad input (limits that
cannot be met, a copy of the database with its cells swapped to SLVT or with a
partition moved) and requires that it fails for that reason. The checks are
listed in the next table.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Level
     - Figure
     - Limit
   * - Utilization
     - Partition
     - Standard cells without fill, decap, taps and end caps, plus macros,
       over the core area
     - 50 to 54% (52% planned)
   * - SLVT share
     - Both
     - As in section 8.4
     - At most 35%
   * - Channels
     - Top
     - Gaps between neighbouring partitions, between the outer partitions and
       the west and east die edges, between each partition and the north die
       edge, and between each partition and the south band's top edge as the
       floorplan places it
     - At most 12 um each
   * - North half
     - Top
     - Four partitions in one row, side by side without overlap, with every
       south edge at or above the die's midline
     - All four
   * - Clock tree
     - Both
     - Insertion delay, skew and local skew as in section 8.5
     - Section 8.5

11.2 Flat timing
----------------

Flat timing reads the top's final netlist, in which each partition instance is
the partition's final netlist, with each level's SPEF (the partition's once for
every instance). One session times one mode at one corner, with the top's SDC
of that mode and the Liberty of that corner. Every driver of a loaded net must
carry parasitics. Each session reports setup and hold WNS and TNS and the worst
paths through the partitions' ports in each direction, and in the functional
mode the clock latency of the top's sinks and of each partition's, and the
local skew between sinks on either side of a partition edge. The table of all
modes and corners sets the top's own sign-off slack beside the flat figures
where that report is given. Flat timing fails on negative slack in any mode or
corner, on a run with ideal clocks, and on a missing or unannotated input.

The port budgets count from the register nearest the mean clock arrival of all
the registers that the session sees, the partitions' included, so slack at the
top's ports can differ slightly from the top's own. In the shift mode OpenSTA
passes no clock through a clock gate held open, and the registers behind one
are timed by the sign-off command only.
