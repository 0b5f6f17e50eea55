# WDB: weight decompress-and-broadcast block

The WDB receives compressed weights on a 256-bit AXI4-Stream, decodes canonical
Huffman codes of up to 12 bits into 8-bit symbols in 16 lanes at one symbol per
lane per cycle, and multicasts 64-bit words to any set of a compute tile's 16 PE
columns under per-column credits. It is built in SystemVerilog for ASAP7 at
1.0 GHz with OpenROAD-flow-scripts. Four decode partitions (`wdb_dec`) sit on
the switched rail VDD_DEC, and the top (`wdb`), with the power sequencer, is on
the always-on rail VDD.

![Routed top](runs/wdb_route_15.png)

The picture shows the routed top (run `wdb_route_15`): the four decode
partitions in a row across the north half, with the M6 bands kept for the
top's ingress and codebook buses and the strip-to-band wires on M7 over
the middle partitions, the ingress register slice in the north strip, and
the top's logic and SRAMs in the south band, column ports along the south
edge.

## Status

The RTL changed at `4964d1e`: `LOAD_COUNT` counts a last beat at the port's
acceptance, and the sequencer lowers `pwr_en` only after the partition reset
has reached the partitions' units (table of changes below). The block at the
head RTL is **not signed off**. Its top is laid out anew as `wdb_route_17`
(`runs/wdb_route_17.rst`), with `clk` moved to the south edge between the
pins of columns 7 and 8 and one clock tree on each side of the band's SRAM
column, so that no branch of the tree crosses the column. Its closing ECO
(`wdb_eco_5`) ran to GDS but its route phase left 172 routing markers in
the middle channel, so no sign-off run was made. Until one passes, the top's
figures in the table are those of `wdb_route_15`, the layout of the RTL
before `4964d1e`, with `clk` on the west edge. The clock pin's move
changes the block's boundary against release 1.0: a tile clock tree built
for the west pin and its insertion delay must be built again (*WDB
integration notes*, section 5).

On `wdb_route_17`, before its closing ECO, the own clock check reads an
insertion delay of 469.5 ps (mean 392.2 ps; 562.2 ps on `wdb_route_15` and
670.3 ps on `wdb_route_16`), skew 121.6 ps and local skew 85.8 ps, and no
clock net has pins on both sides of the SRAM column. The flow's final
report reads setup +5.72 ps, one M6 short at `u_dec1`'s edge (the class
that the closing ECO's route phase routes again), 7 slew misses (worst
0.468 ns) and a hold miss of 29.2 ps at FF on the ingress inputs, against a
reference register that the two-corner report takes 32 ps before the FF
mean.

The partition's RTL, constraints and flow did not change. Rebuilt from an
empty build folder, its closing ECO made the same 36 threshold-voltage swaps
as `wdb_dec_eco_4` (setup +39.5 ps at SS, hold +4.1 ps at FF, no wire
changed), and its sign-off run `wdb_dec_signoff_17` is `SIGNOFF PASS` (28
checks), with IR drop 0.65%. Every own check passes (local skew 43.9 ps),
and the scan shift simulation of its final database passes 4 of 4 chains.

The top's last signed-off database, of the RTL before `4964d1e`, is
`wdb_route_15`: the layout of `wdb_route_13`
under the closing ECO, which now starts by balancing the clock tree. The
builder had left whole branches of the register tree late, and 2,529 pairs
of the local-skew measure over 50 ps all over the band (`wdb_clock_2`), not
only at the codebook SRAM. The balance makes the highest tree cell of each
late branch faster by threshold-voltage flavor, round by round, with no
wire changed (54 cells faster, 2 slower). Its whole sign-off run
`wdb_signoff_7` is `SIGNOFF PASS` (29 checks): routing is clean, no pin is
over its slew limit (worst 0.3152 ns at SS), setup +14.4 ps and hold +3.7
ps in every mode at SS, TT and FF, port register skew 26.8, 34.4 and 39.6
ps at SS, TT and FF against 50, LVS clean, DRC, IR drop (0.81% VDD, 1.27%
VDD_DEC, 0.89% VSS against 1.4%), equivalence, crossings, gate-level
simulation, the macros' views, the bench, coverage and mutants. Flat
timing of both final netlists meets setup (+14.4 ps) and hold (+4.1 ps) in
every mode, and both four-state runs and the clamp proof pass on them; the
scan shift simulation (21 chains) passed on the placed databases, not on
these, since `make signoff` did not then name the final ones. `make signoff` in a fresh clone of
`af70d29` gave `SIGNOFF PASS` at both levels (`wdb_dec_signoff_12`,
`wdb_signoff_8`), passed every other step, and failed only on the top's own
clock check below (`runs/make_signoff_2.rst`).

What remains open, in `signoff/pending` with its figure and the attempts
on it:

- the sign-off of the top of the head RTL: the closing ECO of
  `wdb_route_17`, its GDS, sign-off run, flat timing, the scan shift
  simulation of the final databases, the four-state runs and clamp proof on
  the final netlists, and its hand-off views;
- the top's own clock-tree limits (insertion 550 ps, skew 100 ps, local
  skew 50 ps): on `wdb_route_15` insertion 562.2 ps and local skew 62.0 ps
  miss, at the master codebook SRAM's clock pin; on `wdb_route_17` before
  its closing ECO, skew 121.6 ps and local skew 85.8 ps miss and insertion
  (469.5 ps) passes. After its closing ECO (`wdb_eco_5`) insertion 430.2
  ps and skew 82.0 ps pass and local skew 59.3 ps misses.

`make handoff` builds every view from the final databases. Its last run,
`wdb_handoff_5` (37 views, check passes), is of `wdb_route_15` and the
partition's closing ECO, so of the RTL before `4964d1e`.

## Release 1.0

Release 1.0 is commit `e801815` (databases built at `d6d092f`): `make signoff` in a fresh clone
(`runs/release_1.rst`) gave `SIGNOFF PASS` for the partition
(`wdb_dec_signoff_11`) and for the top (`wdb_signoff_6`), and `signoff run
signoff/NAME.toml --release` gave `SIGNOFF PASS` at each level
(`wdb_dec_release_1`, 28 checks; `wdb_release_1`, 29 checks). In the clone
the lock check had no locked copy beside it to compare with and was not
applicable; the same files passed it in `wdb_dec_signoff_10` and
`wdb_signoff_5`. `make signoff` itself failed on two steps:
`own-checks-wdb` (the top's clock-tree limits above, open) and
`scan-sim-wdb`, whose bench did not build in the clone (a race in
Verilator's hierarchical makefile under `make -j`, fixed in `e7874d7`;
21 of 21 chains pass on the rerun). Every other own check, flat timing,
the partition's scan simulation, both four-state runs and the clamp proof
passed. The block is therefore released as signed off by the sign-off
command at both levels, with the top's two own clock-tree limits open.
The figures below are those of the later database `wdb_route_15`.

The run records under `runs/` (`wdb_route_9` to `wdb_route_15`) give the
causes found on the way, among them the global router's closing of M7 over
the partitions, which `wdb_route_12` opened.

The table gives each target against the figure measured, with the run that
gave it. Sign-off figures are those of `make signoff` in a fresh clone of
commit `af70d29` (`wdb_dec_signoff_12` and `wdb_signoff_8`, on the
partition's database of `wdb_dec_eco_4` and the top's of `wdb_route_15`);
`runs/runs.csv` gives each run's commit. Sign-off figures are from
extracted parasitics. SRAM timing views are typical only, so paths through
them are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1.0 symbol per lane per cycle | 1.0006 (`bench_lane_symbols_per_cycle`) | `wdb_dec_signoff_1`, `wdb_signoff_1` |
| `clk`, partition | 1.0 GHz at SS with OCV | setup +39.5 ps; hold at FF +4.1 ps | `wdb_dec_signoff_12` |
| `clk`, top | 1.0 GHz at SS with OCV | setup +14.4 ps, met in every mode and corner (+24.1 ps in `wdb_signoff_6`, before the clock balance) | `wdb_signoff_8` |
| Hold at FF | met | partition +4.1 ps; top +3.7 ps | `wdb_dec_signoff_12`, `wdb_signoff_8` |
| Slew | 0.32 ns | partition met; top met, worst 0.3152 ns at SS (1 pin over in `wdb_signoff_4`, 41 in `wdb_signoff_3`) | `wdb_dec_signoff_12`, `wdb_signoff_8` |
| Clock transition | 60 ps at TT | partition met; top met (52.5 ps) | `wdb_dec_signoff_12`, `wdb_signoff_8` |
| Flat timing across the hierarchy | met | func SS setup +14.4 ps, FF hold +4.1 ps; every mode met | `make flat-timing` on `wdb_route_15` |
| Detailed routing | DRC clean | partition no marker; top no marker (1 M6 short in `wdb_route_13`) | `wdb_dec_route_6`, `wdb_route_15`, `wdb_signoff_8` |
| DRC, LVS (metal traced to pins) | no class beyond a stock block's | partition pass; top DRC pass (258 rules), LVS pass | `wdb_dec_signoff_12`, `wdb_signoff_8` |
| Static IR drop | 3% at 1.25x, shared 1.0% partition, 1.4% top | partition 0.65% (1.43% in `wdb_dec_signoff_4`, with whole stacks removed); top 0.81% VDD, 1.27% VDD_DEC, 0.89% VSS from the bump map, with each partition at 26.8 mW | `wdb_dec_signoff_12`, `wdb_signoff_8` |
| Power | | partition 26.8 mW in the workload; top 135.4 mW in the workload at SS | `wdb_dec_signoff_12`, `wdb_signoff_8` |
| Partition size | 36,000 cells planned, size check at 48,000 | 36,188 synthesized, 39,814 in the final database | `wdb_dec_signoff_12` |
| Top size | 30,000 cells planned, size check at 60,000 | 35,079 synthesized; 48,996 in the final database (growth of `wdb_route_11` in its record) | `wdb_signoff_8` |
| Outline | partition at most 19,000 um2, top at most 180,000 um2 | 18,802 um2; 176,078 um2 | `wdb_dec_signoff_2`, `wdb_signoff_1` |
| Total placed cells | about 175,000 synthesized (first estimate 111,000) | 208,252 (4 x 39,814 in `wdb_dec_route_6` + 48,996 in `wdb_route_15`), fill, taps and SRAMs aside | as named |
| SLVT share | at most 35% per level | 8.1% partition, 12.3% top | own checks on the final databases |
| Utilization, partition | about 52% | 50.5% | own checks, `wdb_dec_eco_4` |
| Channels, partition row | at most 12 um, north half | 9.99 um widest; partitions' south edges 0.95 um above the midline | own checks |
| Clock tree (own limits) | insertion 400/550 ps, skew 100 ps, local skew 50 ps | partition 307.4 / 63.6 / 43.9 ps after the closing ECO (56.4 ps local skew on `wdb_dec_route_6` before it); top 562.2 (mean 523.8) / 65.9 / 62.0 ps (insertion and local skew miss, at the master codebook SRAM's clock pin; 599.8 / 89.6 / 77.9 in `wdb_route_14`) | own checks, `wdb_dec_eco_4`, `wdb_route_15` |
| Scan shift | every chain flushed, `pwr_en` high, clamps open | 21 chains of the block pass on the placed databases of `wdb_route_15` (not simulated on its final databases); 4 chains of the partition's final database pass | `make scan-sim-wdb` on `wdb_route_15`; `make scan-sim-dec` on `wdb_dec_signoff_14`'s database |
| Clamp proof, four-state reset and power runs | one clamp per output; nothing unknown past the clamps | pass on the final netlists of both levels | `make clamp-proof xsim-reset xsim-power` on `wdb_route_15` |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels | `wdb_dec_signoff_1`, `wdb_signoff_1` |
| Coverage | 90% lines and branches | pass at both levels | as above |

Own checks, flat timing and the four-state runs were run with the settings
that `make signoff` gives them, on the final databases of `wdb_route_15` and
the partition's closing ECO (`wdb_dec_eco_4`); the scan shift simulation of
`wdb_route_15` read the placed databases.
Mutants and coverage of the revised RTL pass.

The closing ECO (`make dec-eco`, `flow/common/eco.tcl`) swaps cells between
the kit's threshold-voltage flavors, which share footprint and pins, so no
cell moves and no wire changes: a clock phase makes the clock cells behind
the later sink of each pair over 44 ps faster, and a timing phase makes
cells on setup paths under 5 ps faster and slower ones on hold misses. Its
result is the partition's sign-off database. Earlier ECO rounds that added
and resized cells could not reroute the changed nets clean
(`wdb_dec_eco_1` to `wdb_dec_eco_3`). The top has the same stage
(`make wdb-eco`), and four more steps. First, a balance of the clock tree
(`flow/wdb/clock_balance.tcl`) makes the highest tree cell of each late
branch faster until no sink is more than 20 ps after the sinks' mean,
keeping every sink later than 25 ps before it, then the clock phase runs. A port phase,
one corner and mode a session, brings the port registers of clk within
40 ps of their mean by faster flavors of the clock buffers behind the late
ones; the timing phase first makes the drivers of slew misses faster, and
gives a net still over 305 ps at SS a rule of three times the least
spacing on M4 to M7 and takes its wires off; and a route phase, last,
unroutes the nets that the route stage's marker report names and routes
them with the spaced nets again on their guides, with the layer above
held clear over a partition obstruction that a short touched. On
`wdb_route_15` it routed 4 nets in 39 minutes to no violation.

The partition holds about 36,000 cells where the plan estimated 24,000. The
four codebook slots (limits and offsets) and the two-beat bit buffer of each
lane take about 1,600 flops per lane. Synthesis at 3, 4 and 5 lanes per
partition gave 27,623, 36,194 and 44,656 cells per partition
(`wdb_dec_synth_2`). Sixteen lanes and 28 SRAMs are required, and only four
lanes per partition give them, so the block keeps four lanes and is larger
than the 111,000 cells first estimated. The top's own size is 35,026 cells
with its flops in RTL polarity (`wdb_place_8`), against a planned 30,000 and
a size check of 60,000.

The RTL is frozen at commit `33fef78` (RTL and testbench). From here on, an
RTL change needs a reason from a report, a review or a failing test. Changes
after the freeze:

| Change | Reason |
|---|---|
| Ingress register slice (`wdb_inslice`) in the north strip, registered `in_tready`, one more cycle of ingress latency | `wdb_signoff_1`: 101 `in_tdata` inputs miss setup by up to 107.4 ps with the first register in the band |
| One reset synchronizer chain and one reset leaf for each handshake port group, each port gated by both | `wdb_signoff_1`: the clk synchronizer's first stage fed six second stages, which the reset scheme forbids; `in_tready` -7.7 ps and port register skew 194 ps from the shared copy |
| The register slice ends in its output register: the port's beat goes through one two-input mux (skid or port) into it, and the wire south starts at its flops | `wdb_route_7`: with global-route parasitics the slice's skid flag, fanned out to 257 skid-mux selects and then over 180 um of wire to the band, missed setup by 302.1 ps |
| The clk-side held register request (`rb_we`, `rb_addr`, `rb_wdata`) of the register crossing is reset | Four-state reset run on the top netlist of the slice change: synthesis factored the power control write decode so that the never-loaded `rb_wdata[0]` made `pwr_en` unknown from the cycle the sequencer reached ON (cycle 205), with `rb_valid` low; with the reset, the reset and power runs and the clamp proof pass on that netlist |
| Top flops keep the RTL polarity (flow setting, no RTL change) | `wdb_signoff_1`: the comparison with the RTL failed on 6,952 register next states stored inverted |
| `LOAD_COUNT` counts a beat with `in_tlast` at the port's acceptance: the ingress slice registers `in_tvalid & in_tready & in_tlast` into a one-bit pulse that feeds the counter | Testbench case `loadcount`: with the partitions off and the buffer full, two accepted last beats waited in the slice's output and skid registers and were not counted (261 of 263), since the counter added the buffer's acceptance from the slice |
| The sequencer holds DRAIN until the partition reset has reached the partitions' units: `pwr_en` falls five cycles after the clamps are set, where it fell one cycle after | `pwr_en` fell at the edge at which the reset reached the partition pins, three cycles before the lanes, packer and output registers took it, while *WDB integration notes*, section 4.2, lets the rail drop once `pwr_en` falls; the four-state power run now checks the partitions' reset registers at each fall of `pwr_en` |

## Tools

The project needs the machine's `signoff` command (the sign-off: only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and Python 3, and ImageMagick for the run pictures (`make layout-pictures`).

## Use

| Command | Does |
|---|---|
| `make ci` | The landing checks (this is the test command) |
| `make dec-synth` ... `dec-cts`, `dec-route`, `dec-final`, `dec-gds`, `dec-abstract` | Partition flow stages; `dec-abstract` writes its abstract and its timing model at each corner |
| `make dec-eco`, `wdb-eco` | Closing ECO of each level on its routed database (threshold-voltage swaps); its result is the level's sign-off database |
| `make wdb-synth` ... `wdb-cts`, `wdb-route`, `wdb-final`, `wdb-gds` | Top flow stages, laid out on the partition's routed views (`WDB_VIEWS=early` for views from its clock-tree database) |
| `make signoff` | Both levels to GDS, then `signoff run` at each level and every own check; fails if any step fails |
| `make check-plan` | Placed partition against its floorplan and scan targets |
| `make scan-sim-dec`, `scan-sim-wdb` | Scan shift simulation of every chain of each level's final database, after its closing ECO (`make ci` simulates the placed partition: `SCAN_DEC_ODB=build/wdb_dec/place.odb`) |
| `make xsim-reset`, `xsim-power`, `clamp-proof` | Four-state Icarus runs and the clamp proof on the netlists |
| `make own-checks-dec`, `own-checks-wdb`, `flat-timing` | Utilization, SLVT share, channels, partition row and clock tree; flat timing of the whole block |
| `python3 model/gen_cases.py` | Regenerates the testbench cases in `tests/cases` |

A stage is redone when the content of its inputs changes. Builds go to
`build/`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Design, one module per file |
| `tb/` | Top-level testbench and the project's SRAM models |
| `model/` | Python reference model, case generator and its self-test |
| `tests/cases/` | Generated testbench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings and hook scripts by level |
| `upf/` | Power intent |
| `signoff/` | Sign-off configurations, locked limits, bump sources, pending list |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table (`runs.csv`) and run records |
