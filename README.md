# WDB: weight decompress-and-broadcast block

The WDB receives compressed weights on a 256-bit AXI4-Stream, decodes canonical
Huffman codes of up to 12 bits into 8-bit symbols in 16 lanes at one symbol per
lane per cycle, and multicasts 64-bit words to any set of a compute tile's 16 PE
columns under per-column credits. It is built in SystemVerilog for ASAP7 at
1.0 GHz with OpenROAD-flow-scripts. Four decode partitions (`wdb_dec`) sit on
the switched rail VDD_DEC, and the top (`wdb`), with the power sequencer, is on
the always-on rail VDD.

![Routed top](runs/wdb_route_13.png)

The picture shows the routed top (run `wdb_route_13`): the four decode
partitions in a row across the north half, with the M6 bands kept for the
top's ingress and codebook buses and the strip-to-band wires on M7 over
the middle partitions, the ingress register slice in the north strip, and
the top's logic and SRAMs in the south band, column ports along the south
edge.

## Status

The design is **not signed off**: the partition is, the top is not. The
partition's sign-off run `wdb_dec_signoff_8` was `SIGNOFF PASS` (28 checks,
on its GDS and the head RTL), on the database of its closing ECO
(`wdb_dec_eco_4`), which swapped the threshold-voltage flavor of 36 cells
of the routed `wdb_dec_route_6` and changed no wire: setup +39.5 ps at SS,
hold +4.1 ps at FF, routing, LVS, DRC, clocks and IR drop (0.65%) pass, and
every own check passes (local skew 43.9 ps). The partition's ECO ran again
in the build of `wdb_route_13` and gave the same 36 swaps and the same
netlist; its GDS differs only in its date records, and its sign-off run on
that GDS, `wdb_dec_signoff_9`, is `SIGNOFF PASS` with the same figures.

The top was laid out again from the floorplan in `wdb_route_13`, with the
partition grid reaching 1 um past the row's north edge, a second slew
repair after global routing, and a closing ECO that holds the port
registers' clock arrivals together, speeds up the drivers of slew misses
and routes again the nets with markers. Its whole sign-off run is
`wdb_signoff_4`: `SIGNOFF FAIL`, with routing and electrical open (one marker, one slew pin), and clocks, LVS and levels failed only on the state of the pending list and of the partition's record: the clock and LVS checks had nothing left under their pending rows, which are now removed, and the partition's GDS, written again with new date records, had no sign-off run of its own yet. With the rows removed and the
partition's run `wdb_dec_signoff_9` on that GDS, `signoff run --only
levels,clocks,lvs` on the same database passes all three, so the top's
verdict would be `SIGNOFF OPEN` on the two misses below. Setup and hold pass in every mode at SS,
TT and FF (setup +24.1 ps, hold +5.0 ps; flat timing: setup +24.1 ps,
hold +4.1 ps), and so do the clock check (port register skew 41.9 ps at
SS, 43.2 at TT, 44.7 at FF against 50; 54.3 at SS in `wdb_signoff_3`), LVS (the 2 shorts of
`wdb_signoff_3` are gone), equivalence, crossings, gate-level simulation,
the macros' views, IR drop, the bench, coverage, mutants and the scan,
four-state and clamp checks on the final netlists. What remains, each in
`signoff/pending` with its figure:

- 1 M6 short of detailed routing at `u_dec1`'s east edge, a
  strip-to-band wire's end in the middle channel against the partition's
  M6 obstruction (the 9 M7 markers of `wdb_route_12` at the strip edge are
  gone; the ECO's route phase cleared the second such short);
- 1 slew miss, `wire5632/A` at 0.340 ns at SS (0.332 at TT, 0.329 at FF)
  against 0.32, the band end of a 173 um strip-to-band wire on M7 whose
  driver already has the fastest flavor (41 misses in `wdb_signoff_3`);
- own clock-tree limits of the top: insertion 613.7 ps (550), skew 103.4
  ps (100) and local skew 91.8 ps (50), each from the master codebook
  SRAM's clock pin, 72 ps after the mean.

`make handoff` builds every view from `wdb_route_13` and the partition's
closing ECO, and its check passes (`wdb_handoff_3`, 37 views).

The run records under `runs/` (`wdb_route_9` to `wdb_route_13`) give the
causes found on the way, among them the global router's closing of M7 over
the partitions, which `wdb_route_12` opened.

The table gives each target against the figure measured, with the run that
gave it. Sign-off figures are from extracted parasitics. SRAM timing views are
typical only, so paths through them are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1.0 symbol per lane per cycle | 1.0006 (`bench_lane_symbols_per_cycle`) | `wdb_dec_signoff_1`, `wdb_signoff_1` |
| `clk`, partition | 1.0 GHz at SS with OCV | setup +39.5 ps; hold at FF +4.1 ps | `wdb_dec_signoff_9` |
| `clk`, top | 1.0 GHz at SS with OCV | setup +24.1 ps, met in every mode and corner | `wdb_signoff_4` |
| Hold at FF | met | partition +4.1 ps; top +5.0 ps | `wdb_dec_signoff_9`, `wdb_signoff_4` |
| Slew | 0.32 ns | partition met; top 1 pin over, `wire5632/A` 0.340 ns at SS, 0.332 at TT, 0.329 at FF (miss; 41 at SS in `wdb_signoff_3`) | `wdb_dec_signoff_9`, `wdb_signoff_4` |
| Clock transition | 60 ps at TT | partition met; top met | `wdb_dec_signoff_9`, `wdb_signoff_4` |
| Flat timing across the hierarchy | met | func SS setup +24.1 ps, FF hold +4.1 ps; every mode met | `make flat-timing` on `wdb_route_13` |
| Detailed routing | DRC clean | partition no marker; top 1 M6 short at `u_dec1`'s east edge (miss; 9 M7 markers in `wdb_route_12`) | `wdb_dec_route_6`, `wdb_route_13` |
| DRC, LVS (metal traced to pins) | no class beyond a stock block's | partition pass; top DRC pass (258 rules), LVS pass | `wdb_dec_signoff_9`, `wdb_signoff_4` |
| Static IR drop | 3% at 1.25x, shared 1.0% partition, 1.4% top | partition 0.65% (1.43% in `wdb_dec_signoff_4`, with whole stacks removed); top 0.76% VDD, 1.27% VDD_DEC, 0.89% VSS from the bump map, with each partition at 26.8 mW | `wdb_dec_signoff_9`, `wdb_signoff_4` |
| Power | | partition 26.8 mW in the workload | `wdb_dec_signoff_9` |
| Partition size | 36,000 cells planned, size check at 48,000 | 36,188 synthesized, 39,814 in the final database | `wdb_dec_signoff_9` |
| Top size | 30,000 cells planned, size check at 60,000 | 35,079 synthesized; 48,996 in the final database (growth of `wdb_route_11` in its record) | `wdb_signoff_4` |
| Outline | partition at most 19,000 um2, top at most 180,000 um2 | 18,802 um2; 176,078 um2 | `wdb_dec_signoff_2`, `wdb_signoff_1` |
| Total placed cells | about 175,000 synthesized (first estimate 111,000) | 208,252 (4 x 39,814 in `wdb_dec_route_6` + 48,996 in `wdb_route_13`), fill, taps and SRAMs aside | as named |
| SLVT share | at most 35% per level | 8.1% partition, 12.2% top | own checks on the final databases |
| Utilization, partition | about 52% | 50.5% | own checks, `wdb_dec_eco_4` |
| Channels, partition row | at most 12 um, north half | 9.99 um widest; partitions' south edges 0.95 um above the midline | own checks |
| Clock tree (own limits) | insertion 400/550 ps, skew 100 ps, local skew 50 ps | partition 307.4 / 63.6 / 43.9 ps after the closing ECO (56.4 ps local skew on `wdb_dec_route_6` before it); top 613.7 (mean 541.7) / 103.4 / 91.8 ps (all three miss, from the master codebook SRAM's clock pin) | own checks, `wdb_dec_eco_4`, `wdb_route_13` |
| Scan shift | every chain flushed, `pwr_en` high, clamps open | 21 chains of the block pass | `make scan-sim-wdb` on `wdb_route_13` |
| Clamp proof, four-state reset and power runs | one clamp per output; nothing unknown past the clamps | pass on the final netlists of both levels | `make clamp-proof xsim-reset xsim-power` on `wdb_route_13` |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels | `wdb_dec_signoff_1`, `wdb_signoff_1` |
| Coverage | 90% lines and branches | pass at both levels | as above |

Own checks, flat timing, the scan shift simulation and the four-state runs
were run with the settings that `make signoff` gives them, on the final
databases of `wdb_route_13` and the partition's closing ECO (`wdb_dec_eco_4`).
Mutants and coverage of the revised RTL pass.

The closing ECO (`make dec-eco`, `flow/common/eco.tcl`) swaps cells between
the kit's threshold-voltage flavors, which share footprint and pins, so no
cell moves and no wire changes: a clock phase makes the clock cells behind
the later sink of each pair over 44 ps faster, and a timing phase makes
cells on setup paths under 5 ps faster and slower ones on hold misses. Its
result is the partition's sign-off database. Earlier ECO rounds that added
and resized cells could not reroute the changed nets clean
(`wdb_dec_eco_1` to `wdb_dec_eco_3`). The top has the same stage
(`make wdb-eco`) without the clock phase, and with three more steps: a
port phase, one corner and mode a session, brings the port registers of
clk within 40 ps of their mean by faster flavors of the clock buffers
behind the late ones; the timing phase first makes the drivers of slew
misses faster; and a route phase, last, unroutes the nets that the route
stage's marker report names and routes them again on their guides (on
`wdb_route_13` it cleared one of two M6 shorts, in 48 minutes).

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
| `make scan-sim-dec`, `scan-sim-wdb` | Scan shift simulation of every chain |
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
