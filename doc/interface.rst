==============================
WDB interface and programming
==============================

The WDB takes compressed weights on a 256-bit AXI4-Stream, decodes them in 16
lanes and multicasts 64-bit words of 8-bit symbols to 16 PE columns. This
document gives everything that is seen at the block's ports and registers. The
package ``wdb_pkg`` holds the same sizes and field positions.

1 Ports
=======

1.1 Top level (``wdb``)
-----------------------

All ports are scalars or packed vectors. Every input is sampled on the rising
edge of its clock.

.. list-table:: Top-level ports
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - 1.0 GHz block clock (10 ns in scan shift)
   * - ``rst_n``
     - in
     - async
     - Active-low reset of the clk domain
   * - ``cfg_clk``
     - in
     -
     - 100 MHz register clock, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - async
     - Active-low reset of the cfg_clk domain
   * - ``in_tdata[255:0]``
     - in
     - clk
     - Ingress stream data
   * - ``in_tvalid``
     - in
     - clk
     - Ingress stream valid
   * - ``in_tlast``
     - in
     - clk
     - Last beat of a load (counted, no framing role)
   * - ``in_tready``
     - out
     - clk
     - Ingress stream ready, from a register
   * - ``col_data[1023:0]``
     - out
     - clk
     - Column c word on bits ``[64c+63:64c]``
   * - ``col_valid[15:0]``
     - out
     - clk
     - One-cycle pulse: column c word delivered
   * - ``col_credit[15:0]``
     - in
     - clk
     - One-cycle pulse: column c freed one input buffer entry
   * - ``reg_req``
     - in
     - cfg_clk
     - Register request, held until ``reg_ack`` rises
   * - ``reg_we``
     - in
     - cfg_clk
     - 1 for a write
   * - ``reg_addr[11:0]``
     - in
     - cfg_clk
     - Byte address, bits [1:0] ignored
   * - ``reg_wdata[31:0]``
     - in
     - cfg_clk
     - Write data
   * - ``reg_ack``
     - out
     - cfg_clk
     - Register acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - cfg_clk
     - Read data, valid while ``reg_ack`` is high
   * - ``pwr_en``
     - out
     - async
     - Asks the regulator to keep VDD_DEC up
   * - ``pwr_good``
     - in
     - async
     - VDD_DEC is in range
   * - ``scan_en``
     - in
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     -
     - Test mode (reset bypass, clamps open, ``pwr_en`` high)
   * - ``scan_in[20:0]``
     - in
     - clk, cfg_clk
     - Scan chain inputs
   * - ``scan_out[20:0]``
     - out
     - clk, cfg_clk
     - Scan chain outputs

Scan chains 0 to 15 are the partitions' (chain ``4p+i`` is chain ``i`` of
partition ``p``), chains 16 to 19 are the top's clk chains and chain 20 is the
cfg_clk chain.

1.2 Decode partition (``wdb_dec``)
----------------------------------

The four partitions ``u_dec0`` to ``u_dec3`` hold lanes ``4p`` to ``4p+3``.
Every input but ``clk``, ``scan_en`` and ``scan_in`` is registered next to its
pin, and every output comes from a flop next to its pin. ``rst_n`` of a
partition is a synchronous reset driven from a flop of the top.

.. list-table:: Partition ports
   :header-rows: 1

   * - Group
     - Port
     - Dir
     - Function
   * - beat bus
     - ``bs_valid``, ``bs_lane[1:0]``, ``bs_head``, ``bs_data[255:0]``
     - in
     - One payload beat for lane ``bs_lane``. ``bs_head`` marks an opening beat.
   * - beat credits
     - ``bs_credit[3:0]``
     - out
     - One-cycle pulse per lane buffer slot freed
   * - reload bus
     - ``cb_valid``, ``cb_lanes[3:0]``, ``cb_addr[7:0]``, ``cb_wdata[31:0]``, ``cb_desc``
     - in
     - One table or length-descriptor write to every lane in ``cb_lanes``
   * - staged words
     - ``sw_valid``, ``sw_mask[15:0]``, ``sw_data[63:0]``
     - out
     - One word and its column mask into the top's receive queue
   * - staged words
     - ``sw_credit``
     - in
     - One-cycle pulse: one receive queue entry freed
   * - status
     - ``dec_idle``
     - out
     - No substream state, no buffered beat and no staged word in the partition
   * - status
     - ``lane_busy[3:0]``
     - out
     - Lane holds a buffered beat or substream state
   * - clock, test
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     -
     -

The top sends a beat to a lane only while it holds a beat credit for that lane.
Each lane's credit count is 2 after a partition reset, the depth of the lane's
bit buffer. The partition sends a staged word only while it holds a receive
queue credit. Its count is 4 after a partition reset, the depth of the receive
queue, which is emptied by the same reset.

On the reload bus, a cycle with ``cb_valid`` high writes every lane ``i`` with
``cb_lanes[i]`` high. With ``cb_desc`` low it writes table word ``cb_addr``
(slot ``cb_addr[7:6]``, word ``cb_addr[5:0]``) with ``cb_wdata``. With
``cb_desc`` high it writes the length descriptor of slot ``cb_addr[7:6]`` and
code length ``cb_addr[3:0] + 1``: limit ``cb_wdata[12:0]`` and offset
``cb_wdata[23:16]``. The top writes a lane only while the lane is idle.

2 Ingress stream
================

2.1 Beats and chunks
--------------------

A beat is accepted in a cycle with ``in_tvalid`` and ``in_tready`` both high,
and beats are taken in order. ``in_tlast`` marks the last beat of a load and is
only counted (``LOAD_COUNT``).

The port is registered beside its pins. ``in_tready`` comes from a register,
does not depend on ``in_tvalid`` in the same cycle, and changes only at a
rising clk edge, apart from its fall when ``rst_n`` asserts (section 7). The
block can take a beat at every edge. A beat accepted at edge ``n`` enters the ingress buffer at edge
``n+1`` and, while the buffer is empty, reaches the splitter from edge
``n+2``.

The stream is a sequence of chunks. A chunk is
one header beat followed by the number of payload beats that the header gives.

The header beat has this layout. All other bits are reserved and ignored.

.. list-table:: Chunk header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[4:0]``
     - count
     - Payload beats that follow, 0 to 16
   * - ``[32+8i+4 : 32+8i]``
     - lane
     - Lane of payload beat ``i`` (0 to 15)
   * - ``[32+8i+7]``
     - opening
     - Payload beat ``i`` opens a substream

A payload beat whose lane number is 16 or more is discarded and sets
``STATUS.lane_error``. A count above 16 is taken as 16, and the header then
holds no entry past the sixteenth.

2.2 Substreams
--------------

A substream is a run of payload beats on one lane, decoded with one codebook
slot and delivered to one set of columns. It starts with an opening beat, whose
bits ``[63:0]`` hold its descriptor. Its other beats are the next ``beats`` - 1
payload beats on its lane, and none of them may be an opening beat.

.. list-table:: Substream descriptor (opening beat bits 63:0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[15:0]``
     - mask
     - Columns that receive every word of the substream
   * - ``[17:16]``
     - slot
     - Codebook slot of the lane, loaded (``SLOT_MAP``) when the substream opens
   * - ``[31:20]``
     - beats
     - Payload beats in the substream, opening beat included, 1 to 4095
   * - ``[51:32]``
     - count
     - Symbols in the substream, 1 to 1,048,575

Bits ``[19:18]``, ``[63:52]`` are reserved. The bit string of a substream is
its beats in order, bit ``k`` being bit ``k mod 256`` of beat ``k div 256``.
Codes start at ``k = 64``, each written with its first (most significant) bit
at the lowest ``k``, one after another without gaps. The bits after the last
code up to the end of its beat are padding. ``beats`` must equal
``ceil((64 + total code bits) / 256)``.

Symbol ``j`` of a substream goes into word ``j div 8``, bits
``[8(j mod 8)+7 : 8(j mod 8)]``. A substream of ``count`` symbols gives
``ceil(count / 8)`` words, and the unused bytes of its last word are zero.
Every word goes to every column in the mask. A word with an empty mask is
removed inside its partition without delivery. A payload beat that is not an
opening beat, sent to a lane on which no substream has beats still to come, is
discarded.

2.3 Stream rules
----------------

The producer must follow these rules. The block's behaviour is given for the
first two when they are broken.

1. The opening beat of a substream on lane ``l`` stands after the last payload
   beat of every earlier substream on another lane whose mask overlaps it. When
   the splitter holds an opening beat for such an overlap while the other lane
   still has beats to come, the stream cannot move again. ``STATUS.order_error``
   is set and the stream stays stopped until ``rst_n``.
2. After the last beat of every load (the beat with ``in_tlast``), no
   substream has beats still to come. A point of the stream between two beats
   at which no substream has beats still to come is a quiet point, at which a
   power-down request can take effect (section 6). A quiet point can fall
   between the payload beats of one chunk.
3. A substream's next payload beat on its lane follows within the lane's
   buffer capacity in the order in which the lanes consume bits. This is needed
   for full rate only, never for correct output.

3 Decoding
==========

3.1 Codebooks
-------------

A codebook holds 256 symbols in canonical order and the number of codes of each
length from 1 to 12 (``n[1]`` to ``n[12]``). Codes are canonical: with
``first[1] = 0`` and ``first[L+1] = (first[L] + n[L]) * 2``, the codes of
length ``L`` are ``first[L]`` to ``first[L] + n[L] - 1`` in order, and code
``first[L] + i`` stands for symbol ``base[L] + i``, where ``base[L]`` is the
sum of ``n[1]`` to ``n[L-1]``. The length counts must satisfy the Kraft
inequality and sum to at most 256.

Each lane has 4 slots. A slot holds the 256 symbols of one codebook (64 table
words of 4 symbols, symbol ``4w+b`` in byte ``b`` of word ``w``) and, for each
length, a 13-bit left-aligned limit and an 8-bit offset:

* ``limit[L] = (first[L] + n[L]) * 2^(12-L)``
* ``offset[L] = (base[L] - first[L]) mod 256``

The limit is 13 bits wide because the limit of the longest length of a complete
code is 4096.

3.2 Symbol decode
-----------------

The lane peeks at the next 12 bits ``P`` of the substream (bits past the end of
its last beat read as 0). The code length ``L`` is the smallest length with
``P < limit[L]``, or 12 where none is. The symbol is byte
``((P >> (12-L)) + offset[L]) mod 256`` of the slot, and ``L`` bits are
consumed. A peek that matches no length therefore consumes 12 bits and gives
the symbol that this formula names.

Each lane decodes one symbol per cycle while its beats arrive in time and its
staging region has room, whatever the code length.

4 Columns
=========

``col_valid[c]`` is high for one cycle for each word delivered to column ``c``,
with the word on ``col_data[64c+63:64c]``. Each column has a credit counter in
the block, set to 4 (``COL_CREDITS``) by ``rst_n``. A delivery spends one credit
and a ``col_credit[c]`` pulse returns one. A delivery and a pulse in the same
cycle leave the count unchanged. The block never delivers to a column with no
credit. A column must return each credit once, after a delivery, and must not
pulse during ``rst_n`` or in the cycle after it. The column's input buffer of
4 entries must be emptied by the same ``rst_n``, without returning credits for
the entries it drops.

4.1 Order
---------

* Every column in a substream's mask receives all its words, in order.
* Two substreams whose masks share a column reach that column in the order of
  their opening beats in the stream.
* Words for different columns have no fixed order between them, and the cycle
  of each delivery depends on credits and arbitration.

To keep the second rule, the splitter holds an opening beat on lane ``l`` while
any column in its mask still has undelivered words of a substream from another
lane. Substreams from the same lane need no hold, since a lane's words leave in
order. Substreams that are open at one time with disjoint masks run in
parallel, and full rate needs that.

4.2 Multicast arbitration
-------------------------

Each partition pushes its words into its own 4-entry receive queue. In each
cycle the multicast grants a set of queue heads, visiting the partitions in a
rotating priority order. A head is granted when every column in its mask holds
a credit, its mask shares no column with a head already granted this cycle,
and, unless it is the highest-priority head, it shares no column with the
reserved mask. When the highest-priority head is not granted, its mask is the
reserved mask for the next cycle, so that a wide mask cannot starve. In a stream that keeps rule 1 the undelivered words of
a column all come from one lane, so heads of different partitions never share
a column and the reservation changes no outcome. It stays as a guard for
streams that break the rule. The priority moves to the next partition after a cycle
in which the highest-priority head was granted or its queue was empty. A
granted word goes to the output register of every column in its mask, and
each of those columns spends one credit.

4.3 Latency
-----------

A word whose read address stands at a staging bank's pins in cycle ``n`` is
delivered on ``col_valid`` no later than cycle ``n+5`` when nothing contends
for its columns. The partition shows it on ``sw_valid`` in cycle ``n+2``, and
the top delivers it at most 3 cycles after that.

5 Register port
===============

5.1 Protocol
------------

The port is a four-phase handshake on ``cfg_clk``. The host raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all of them until
``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The host
then lowers ``reg_req``, and ``reg_ack`` falls at the first rising cfg_clk edge
at which ``reg_req`` is low. The next request may be raised once ``reg_ack`` is
low. ``ID`` and ``SCRATCH`` are in the cfg_clk domain. Every other register is
in the clk domain and is reached through the crossing, so its access takes
about 4 cfg_clk cycles and 6 clk cycles more. Every access is acknowledged
within 32 cfg_clk cycles while ``clk`` runs and ``rst_n`` is high, except the
first one after ``cfg_rst_n`` (section 7). Unmapped addresses are answered by
the clk side, read 0 and ignore writes. Every writable register resets to 0.

5.2 Register map
----------------

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5744_4201
   * - 0x004
     - ``SCRATCH``
     - RW
     - [31:0], reset by ``cfg_rst_n``
   * - 0x010
     - ``STATUS``
     - RW1C
     - [0] lane_error, [1] order_error, [2] reload_error
   * - 0x014
     - ``LOAD_COUNT``
     - RO
     - [31:0] beats accepted with ``in_tlast`` high. A beat accepted at clk
       edge ``n`` is counted from edge ``n+2``, whether or not the stream moves
       on.
   * - 0x020
     - ``POWER_CTRL``
     - WO
     - [0] power-down request, [1] power-up request
   * - 0x024
     - ``POWER_STATUS``
     - RO, [8] W1C
     - [2:0] state, [4] synchronized ``pwr_good``, [5] ``pwr_en`` (the pin,
       1 in test mode), [8] power fault
   * - 0x030
     - ``RELOAD``
     - RW
     - [3:0] codebook, [9:8] slot; a write starts a reload; read [31] busy
   * - 0x034
     - ``RELOAD_LANES``
     - RW
     - [15:0] lanes to reload
   * - 0x040
     - ``CB_ADDR``
     - RW
     - [8:0] master word address: codebook * 32 + word
   * - 0x044
     - ``CB_DATA_LO``
     - RW
     - Low half of the master word
   * - 0x048
     - ``CB_DATA_HI``
     - RW
     - High half of the master word
   * - 0x080 + 4l
     - ``SLOT_MAP[l]``
     - RO
     - [4s+3:4s] codebook in slot s, [16+s] slot s loaded
   * - 0x100 + 0x40k + 4i
     - ``CB_LEN[k][i]``
     - RW
     - [8:0] codes of length i+1 in codebook k, i = 0 to 11
   * - 0x100 + 0x40k + 0x30
     - ``CB_TYPE[k]``
     - RW
     - [0] 1 for FP8, 0 for INT8

The type bit labels a codebook for software and does not change decoding, since
both types are bytes. The error bits of ``STATUS`` are cleared by writing 1. A
set and a clear in the same cycle leave the bit set, and ``order_error`` is
set again while the beat that broke rule 1 is still held. A ``RELOAD`` write
that is refused leaves the register's fields unchanged. Reserved bits read 0
and ignore writes, and ``POWER_CTRL`` reads 0. All clk-domain registers are
reset by ``rst_n``. Master codebook SRAM contents are not reset.

5.3 Master codebooks
--------------------

Master codebook ``k`` is 32 words of 64 bits at word addresses ``32k`` to
``32k+31``. Word ``w`` holds symbols ``8w`` to ``8w+7``, symbol ``8w+b`` in bits
``[8b+7:8b]``. A write of ``CB_DATA_LO`` sets the low half of a holding
register. A write of ``CB_DATA_HI`` sets its high half, writes the whole word
at ``CB_ADDR`` and adds one to ``CB_ADDR``. A read of ``CB_DATA_LO`` reads the
word at ``CB_ADDR`` into the holding register and returns its low half, and a
read of ``CB_DATA_HI`` returns the high half and adds one to ``CB_ADDR``.
``CB_ADDR`` wraps from 511 to 0.

The reload engine and the register port share the master SRAMs. The engine has
priority, and a register access waits for a free cycle, which comes at least
every second cycle. A word written while a reload copies the same codebook
reaches the lanes if the write comes before the engine reads that word, and not
otherwise.

5.4 Reload
----------

A write of ``RELOAD`` copies codebook ``RELOAD.codebook`` into slot
``RELOAD.slot`` of every lane in ``RELOAD_LANES`` as it stands at the
``RELOAD`` write, with the limits and offsets computed from ``CB_LEN``. It is
accepted only while the power state is ON and no reload is busy. Otherwise it
is ignored and sets ``STATUS.reload_error``.

The lanes are reloaded one at a time, in ascending order. For each lane the
splitter stops sending opening beats to it, holding the stream at the lane's
next opening beat if that beat reaches the head. Once the lane is idle, its 64
table words and 12 length descriptors are written, which takes 76 cycles, its
``SLOT_MAP`` entry is updated and the hold ends. For a lane that is idle when
its hold begins, and has been sent no beat in the 8 cycles before, the hold
ends 86 cycles after it began, and the next lane's hold begins one cycle later.
A substream opened on the lane before its hold began decodes with the old
contents of the slot, and one opened after it with the new contents. Software
that needs a fixed outcome reloads between loads, or a slot that no open
substream uses. ``RELOAD.busy`` stays high until the last lane is done.
``CB_LEN`` of a codebook must not be written while a reload or the wake's
replay copies that codebook.

6 Power sequence
================

The sequencer runs on ``clk`` and reports its state in ``POWER_STATUS``.

.. list-table:: Power states
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - ON
     - Partitions powered and running
   * - 1
     - DRAIN
     - Power-down requested, waiting for a quiet point and idle partitions
   * - 2
     - DOWN
     - Clamps set, partitions in reset, ``pwr_en`` low, waiting for ``pwr_good`` to fall
   * - 3
     - OFF
     - Rail off
   * - 4
     - WAKE
     - ``pwr_en`` high, waiting for ``pwr_good``, then holding the partition resets
   * - 5
     - RELOAD
     - Replaying the slot map into the lane tables

A power-down request (``POWER_CTRL[0]``) is taken in ON. The splitter keeps
sending beats, opening beats included, until it reaches a quiet point, a point
of the stream at which no substream has beats still to come, and stops there.
The sequencer then waits until every partition reports ``dec_idle`` and the
multicast holds no word. A reload in progress is finished in DRAIN, before the
clamps are set. The clamps are set at a clk edge ``E``, and the partition
resets follow, with the partitions' ``rst_n`` pins low from edge ``E+1``.
Every partition flop has taken its reset at edge ``E+4``, and at edge ``E+5``
the sequencer lowers ``pwr_en`` and enters DOWN. It enters OFF once the
synchronized ``pwr_good`` is low.

A power-up request (``POWER_CTRL[1]``) is taken in OFF only. The sequencer
raises ``pwr_en``, waits for the synchronized ``pwr_good``, holds the partition
resets for 16 more cycles and releases them. In RELOAD it waits 16 cycles and
then replays every loaded slot of the slot map into the lane tables from the
master codebooks and ``CB_LEN`` as they stand then, writing each (slot,
codebook) group of lanes together and counting its own writes, since the
clamped partitions are not read. The replay takes 83 cycles for each group and
one cycle for each other slot and codebook pair (64 pairs in all). The
sequencer then enters ON and releases the clamps one cycle later, and the
splitter goes on from where it stopped. No partition output can be valid in
that cycle, since the first beat reaches a partition only after ON. A request
in any other state is ignored.

A fall of the synchronized ``pwr_good`` in ON, DRAIN, RELOAD or in WAKE after
it was seen high lowers ``pwr_en``, sets ``POWER_STATUS.fault`` and enters OFF,
and the clamps and partition resets follow in the next cycle. The beats and words in
flight are lost, words already in the top's receive queues may or may not be
delivered, and only ``rst_n`` brings the stream back to a known state.

After ``rst_n`` the sequencer is in WAKE with ``pwr_en`` high, the clamps set
and the slot map empty, and reaches ON once ``pwr_good`` has been seen.

7 Resets
========

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - The whole clk domain: ingress buffer emptied, splitter, lanes and
       staging, receive queues, column registers, column credits back to 4,
       descriptors, slot map, ``STATUS``, ``LOAD_COUNT``, sequencer to WAKE.
       Beats accepted before it are lost. ``in_tready`` and ``col_valid`` are
       low from the moment it asserts until the logic behind them has left
       reset. A register access waiting in the crossing is performed after it
       ends, and ``reg_ack`` does not rise for it before then. An access that
       the clk side has performed when ``rst_n`` asserts is acknowledged with
       its outcome from before the reset, and its acknowledge can rise while
       ``rst_n`` is low. Only when ``rst_n`` clears that acknowledge before the
       cfg_clk side has seen it is the access performed again after the
       reset, with the clk-domain registers at their reset values. Software
       must not have a register access in progress while it asserts
       ``rst_n``. Master SRAM and lane table contents are kept, but the lanes'
       slots must be reloaded.
   * - ``cfg_rst_n``
     - The cfg_clk domain: ``SCRATCH`` and the register port. ``reg_ack`` is
       low from the moment it asserts. An access in progress is abandoned. A
       write that the clk side had already performed stays performed. One
       that it has not yet performed may still be performed, once. The port
       takes no request for 16 cfg_clk cycles after the release, so a request
       raised then is first taken at the 19th rising cfg_clk edge at which
       ``cfg_rst_n`` is high. Any request waits, in addition, until the clk
       side has ended an abandoned access. Streaming goes on.

Both resets assert asynchronously. ``cfg_rst_n`` is released on the second
rising cfg_clk edge at which it is high, and ``reg_ack`` with it. For ``rst_n``,
edge 1 is the first rising clk edge at which it is high. ``in_tready`` rises
after edge 4, so the first beat can be taken at edge 5, and ``col_valid`` is
no longer held low from the same edge. Both may come one edge later when
``rst_n`` rises close to a clk edge, and in test mode they come after edge 2.
Each reset must be held low for at least 4 cycles of its clock. In test
mode a shorter ``rst_n`` pulse can reset the top and the partitions unequally,
since the partitions' reset passes more register stages. The first access after each reset (a beat offered in the first
cycle after ``rst_n`` rises, or a request raised in the first cfg_clk cycle
after ``cfg_rst_n`` rises) completes normally once the port is ready.

8 Test mode
===========

With ``test_mode`` high the reset synchronizers pass their reset through, the
clamps are open, ``pwr_en`` is high and the partition resets follow ``rst_n``,
so that scan shifts through powered partitions. ``scan_en`` selects shift. No
chain crosses from one power domain or clock domain to another.
