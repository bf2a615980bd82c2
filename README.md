# bulwark-otdr

bulwark-otdr is the detection path of a coherent OTDR monitoring ASIC for
submarine line monitoring, in ASAP7 at 1.0 GHz. Two polarizations of IF
samples enter on the west edge. Four copies of the tone partition `otdr_tone`
each mix one probe tone to baseband, decimate it by 16 in a CIC filter and
correlate it with a programmable 24-chip code. The combiner partition
`otdr_combiner` weights the eight tone-polarization powers of each 0.8 m range
bin by their running means over the noise floor, normalizes them and averages
the result over up to 65,536 shots in eight SRAMs. The host programs the block
and reads the 1,024-bin trace over AXI4-Lite on the north edge.

![routed top](doc/images/otdr_top_routed.png)

The routed top of run 30, 2026-12-24 (407.6 x 205.7 um): the combiner in the
north-west, the four tones in two rows and two columns, the bottom row
mirrored, with the strips and channels between them. Each partition's
reserved M6 band is the pink stripe across its middle.

## State

This is the third round on the routed levels. Every level was rebuilt from an
empty build folder on 2026-12-24 with the flow of commit 2e8e88a, taken
through scan stitching, its clock tree, routing, the routed ECO and GDS, and
judged by a full `signoff run`: the tone in run 28, the combiner in run 29 and
the top in run 30. No level is signed off. RTL freeze is at commit 609d4f0
(the clock divider changed there, after a first freeze at d6d7c75, for the
reason given in `runs/top_clock_tree.rst`), and no RTL has changed since.
The record `runs/third_round.rst` gives this round's changes, the causes that
it found and the stage times of the rebuild.

| level | die, core (um) | utilization at placement, final | full sign-off run | failed checks |
|---|---|---|---|---|
| `otdr_tone` | 121.8 x 91.0, 119.6 x 88.8 | 53.8%, 57.2% | FAIL, 24 checks passed (run 28) | clocks (listed); slack and record only for a pending row and a recorded figure that this round outdated, both renewed since (`--only slack --record`: slack passes) |
| `otdr_combiner` | 129.5 x 86.4, 127.3 x 84.2 | 52.0%, 59.4% | OPEN, 23 checks passed (run 29) | routing, ir, slack, clocks, electrical (listed) |
| `otdr_top` | 407.6 x 205.7, 405.4 x 203.6 | not a target (its core includes the partitions) | FAIL, 23 checks passed (run 30) | slack (hold on AXI inputs, listed since the run), ir, drc, clocks, electrical, levels (listed) |

Every miss stands in `signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per bin | at most 8 | 8 | bench `workload` |
| window bins missed | 0 | 0 | bench `workload` |
| bins aligned across tones | equal latency | `MARKER_LATENCY` 36 in every shot | bench `latency` |
| setup, tone | 0 or better | +24.3 ps | sign-off, SS, run 28 |
| hold, tone | 0 or better | +11.7 ps | sign-off, run 28 |
| setup, combiner | 0 or better | -2.1 ps on 1 endpoint | sign-off, SS, run 29 |
| hold, combiner | 0 or better | +6.9 ps | sign-off, run 29 |
| setup, top | 0 or better | +17.9 ps | sign-off, run 30 |
| hold, top | 0 or better | -41.1 ps at FF in shift mode and -39.4 ps in func mode on AXI write-data inputs | sign-off, run 30 |
| static IR drop | 1.0% per partition, 2.0% top | tone passed, combiner 1.47%, top 4.37% | sign-off, runs 28 to 30 |
| clock slew at TT | at most 60 ps | tone 115.8 ps on 1 pin, combiner 80.0 ps on 9 pins, top 126.5 ps on 9 pins | sign-off, runs 28 to 30 |
| SLVT share | at most 25% | 0% at every level | `make check-targets`, runs 28 to 30 |
| plain channels | at most 12 um | 11.9 um widest | `make check-targets`, run 30 |
| M6 kept over partitions | a third | tone and combiner 33.3% of their tracks in an empty band; the routed top's check fails on M6 shapes at the partitions' edges (listed) | `make check-targets`, runs 28 to 30 |
| coverage | 90% lines and branches | passed at every level | `signoff --only coverage` |
| mutants caught | 85% all, 70% control | passed at every level | `signoff --only mutants` |
| scan shift | every chain | tone 4 x 1,494 flops, combiner 4 x 527, top 8 chains over 27,233 flops, 0 mismatches | `make scan-shift-LEVEL`, runs 28 to 30 |
| four-state reset | no control output unknown | passed | `make xcheck`, runs 28 to 30 |
| flat timing | met at SS and FF in both modes | every bus segment met; whole design -180.4 ps setup at SS on four scan joins in func mode, -39.4 ps hold at FF on AXI inputs | `make flat-timing-eco`, runs 28 to 30 |

The locked sign-off limits are in `signoff/*.limits.toml`. The run table and
the records of the runs that decided something are in `runs/`.

### Closed

- Specification, interface and review table in `doc/`, and the bit-exact
  reference model in `model/` with its generated cases in `tests/cases/`.
- RTL of every unit at full size, frozen at 609d4f0. Testbench (11 runs) and
  a short tone bench pass, with coverage above 98% at every level.
- The flow from synthesis to GDS for every level, rebuilt from an empty build
  folder in this round: scan stitched by location with lockup latches (the
  tone's closing latches by their scan_out pins), clock trees with the SRAMs
  on the register tree, the top's tree by region from a hub with balanced
  branches, routing with the partitions' M6 band kept free, an ECO on the
  routed database (threshold swaps, sizing of the lockup latches and the
  buffers after them, a copy of the leaf driver for each SRAM clock pin,
  repair with new cells, a reroute of the nets that changed, that run into a
  macro or that went far round, and a new route of the nets whose pins lose
  their access point) and GDS with the partitions merged.
- A full sign-off run of every level (runs 28 to 30), scan shift through every
  chain of every level, the four-state reset simulation, the targets that
  sign-off does not measure, and flat timing of the routed hierarchy with the
  bus plan's slacks (`doc/bus_plan.rst`, record Flat timing).
- The tone meets setup (+24.3 ps) and hold (+11.7 ps); its scan_out paths,
  which missed in the last round, now have over 100 ps.

### Open

- The top's hold misses by 41.1 ps at FF (shift mode) on AXI write-data inputs, which the
  flow repairs only in its clock tree stage; the routed ECO has to repair them
  one corner a session too.
- Supply drop: the top reads 4.37% (limit 2.0%) around the combiner's feed,
  down from 5.63% with the paired M7 straps; the combiner reads 1.47% (limit
  1.0%) in its reserved band, where M5 alone carries the supply.
- Clock slew at TT (limit 60 ps): the tone's latch of chain 0 (115.8 ps),
  which needs the ungated clock near its pin; 9 combiner pins (80.0 ps) on
  leaves that span an SRAM; 9 top pins (126.5 ps), not yet diagnosed.
- Signal slew: the top's `test_mode` runs unbuffered to all five partitions
  (963 ps), since port buffering skips an input under case analysis; one
  combiner net (358.5 ps) crosses two SRAMs in the reserved band.
- The combiner misses setup by 2.1 ps on one endpoint and keeps one M4 short
  and one M4 spacing marker at the east edge of its average SRAMs.
- The top's ECO left 93 router violations, most on the clock trunks whose 12
  drivers it upsized; the reserved M6 check fails on the routed top on M6
  shapes at the partitions' edges.
- The top's 16 M4.S.2 and 50 M4.W.3 markers of the last round lay inside an
  SRAM of the combiner, which the check reads there as an empty cell; they
  are listed as a limit of the check. Run 30 found the same 16 and 50 and no
  other marker, on 173 of the die's 861 windows that the deck sampled, so the
  93 router violations are neither confirmed nor ruled out.
- `make signoff` has not been run end to end, so its run time is not known;
  the stage times of this round's rebuild are in `runs/third_round.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with read_slang), OpenROAD, OpenSTA, Verilator and Icarus Verilog, with
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Python 3 with
numpy runs the model, and pytest its tests.

## Use

| command | does |
|---|---|
| `make test` | the test command: model tests, lock, design, bench, mutants and coverage of every level, the tone flow through global placement with its checks, and `signoff --early` on every level |
| `make gds-otdr_tone`, `make gds-otdr_combiner` | a partition from synthesis to GDS (`build/LEVEL/7_final.gds`, final database `8_eco.odb`); `make views-LEVEL` writes its abstract and timing views |
| `make gds-otdr_top` | every level to GDS, the partitions first |
| `make signoff` | every level to GDS side by side, a full `signoff run` of each as soon as its layout exists (three jobs at a time), then the project's own checks; fails at the end if any failed |
| `make scan-shift-otdr_tone` (and the other levels), `make xcheck` | the scan shift through every chain, and the four-state reset simulation |
| `make check-targets`, `make flat-timing`, `make flat-timing-eco` | the targets that sign-off does not measure, and flat timing with the bus check, on the sign-off runs' exports or on the flow's own final databases |
| `make check-floorplan-otdr_tone` (and the other levels) | the floorplan and scan target check on a placed level |
| `python3 model/make_cases.py` | writes the bench's cases again |

`make test` took 18.4 minutes on a fresh clone with an empty `build/` (15
cores shared with a sign-off run, 2026-12-23, commit 3fd2bc4). `build/`
holds every result and may be a link to a cache folder. A stage reruns only
when the content of its inputs changes.
