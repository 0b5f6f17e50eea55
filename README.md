# WDB: weight decompress-and-broadcast block

The WDB receives compressed weights on a 256-bit AXI4-Stream, decodes canonical
Huffman codes of up to 12 bits into 8-bit symbols in 16 lanes at one symbol per
lane per cycle, and multicasts 64-bit words to any set of a compute tile's 16 PE
columns under per-column credits. It is built in SystemVerilog for ASAP7 at
1.0 GHz with OpenROAD-flow-scripts. Four decode partitions (`wdb_dec`) sit on
the switched rail VDD_DEC, and the top (`wdb`), with the power sequencer, is on
the always-on rail VDD.

![Placed decode partition](runs/wdb_dec_place_5.png)

The picture shows one decode partition after placement (run `wdb_dec_place_5`):
lane table SRAMs on the west and east edges, staging banks at the south edge,
standard cells in blue and the M6 bands kept for the top's buses hatched in
orange.

## Status

The design is **not signed off**. Both levels have been taken from RTL through
the clock tree and global routing at 1.0 GHz on their designed floorplans;
detailed routing, GDS and the whole sign-off run are not complete at either
level in this revision. Each known miss is listed below, in `signoff/pending`
and in the run records under `runs/`.

The table gives each target against the figure measured so far, with the run
that gave it. Figures before routing use estimated parasitics. Top figures rest
on the partition's early timing model, written from its clock-tree database,
and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1.0 symbol per lane per cycle | 1.0006 (`bench_lane_symbols_per_cycle`) | `signoff run signoff/wdb.toml --only bench`, workload run |
| `clk`, partition | 1.0 GHz at SS, placed WNS no worse than -50 ps | +115.6 ps placed; +2.6 ps after the tree at global route | `wdb_dec_place_5`, `wdb_dec_route_2` |
| `clk`, top | 1.0 GHz at SS, placed WNS no worse than -50 ps | +0.6 ps placed; -28.5 ps after the tree; -2.4 ps at global route | `wdb_route_1` |
| Hold at FF | met | repaired to the 10 ps margin in the flow at both levels; not signed off | `wdb_dec_route_2`, `wdb_route_1` |
| Global-route overflow | none | none at either level | `wdb_dec_route_2`, `wdb_route_1` |
| Partition detailed routing | DRC clean | run 1 stalled at 959 violations beside the upper lane tables; run 2 with rebalanced lane regions in progress | `wdb_dec_route_1`, `wdb_dec_route_2` |
| Partition size | 24,000 cells planned, size check at 48,000 | 36,194 synthesized, 40,302 after global routing | `wdb_dec_synth_2`, `wdb_dec_route_1` |
| Top size | 15,000 cells planned, size check at 30,000 | 28,007 synthesized, buffers and ties aside | `wdb_size_2` |
| Total placed cells | about 111,000 | about 208,000 (4 x 40,302 + 46,740 at the top) | as above |
| SLVT share | at most 35% per level | 8.5% partition, 13.6% top | `wdb_dec_cts_2`, `wdb_route_1` |
| Channels, partition row | at most 12 um, north half | 9.99 um widest; partitions' south edges 0.95 um above the midline | `wdb_route_1` |
| Clock tree (own limits) | insertion 400/550 ps, skew 100 ps, local skew 50 ps | top: insertion 1,131 ps, skew 291 ps, local skew 218 ps (miss) | `wdb_route_1` |
| Scan shift | every chain flushed, `pwr_en` high, clamps open | 4 partition chains and 21 top chains pass | `make scan-sim-dec scan-sim-wdb` on placed databases |
| Four-state reset and power runs, clamp proof | no unknown control output; clean clamps | pass on the synthesized netlists | `make xsim-reset xsim-power clamp-proof` |
| Mutants, top | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | `signoff run signoff/wdb.toml --only mutants` |
| Mutants, partition | as above | 100%, 100% | `signoff run signoff/wdb_dec.toml --only mutants` |
| Coverage | 90% lines and branches | 99.1% lines, 98.5% branches | `signoff run signoff/wdb.toml --only coverage` |
| Static IR drop, DRC, LVS, signed-off timing | as specified | not measured yet | |

The partition holds about 36,000 cells where the plan estimated 24,000. The
four codebook slots (limits and offsets) and the two-beat bit buffer of each
lane take about 1,600 flops per lane. Synthesis at 3, 4 and 5 lanes per
partition gave 27,623, 36,194 and 44,656 cells per partition
(`wdb_dec_synth_2`). Sixteen lanes and 28 SRAMs are required, and only four
lanes per partition give them, so the block keeps four lanes and is larger
than the 111,000 cells first estimated. The top's own size is 28,007 cells
against a check of 30,000 (`wdb_size_2`).

The RTL is frozen at commit `33fef78` (RTL and testbench). From here on, an
RTL change needs a reason from a report, a review or a failing test.

## Tools

The project needs the machine's `signoff` command (the sign-off: only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog
and Python 3.

## Use

| Command | Does |
|---|---|
| `make ci` | The landing checks (this is the test command) |
| `make dec-synth` ... `dec-cts`, `dec-route`, `dec-final`, `dec-gds`, `dec-abstract` | Partition flow stages; `dec-abstract` writes its abstract and its timing model at each corner |
| `make dec-eco`, `dec-eco_abstract` | Partition closing ECO on the routed database, then its final views |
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
