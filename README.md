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

The routed top of 2026-12-23 (407.6 x 205.7 um): the combiner in the
north-west, the four tones in two rows and two columns, the bottom row
mirrored, with the strips and channels between them. Each partition's
reserved M6 band is the pink stripe across its middle.

## State

This is the first full pass. Every level has been taken through scan
stitching, its clock tree, routing, the routed ECO and GDS, and each has had a
full `signoff run`. No level is signed off. RTL freeze stood at commit
d6d7c75. The clock divider changed after it, for the reason given in
`runs/top_clock_tree.rst` (its flop now heads its own clock branch, so the
phase signal comes from a copy on the register tree).

The figures come from runs of 2026-12-23 that built every level with the flow
of commit 609d4f0, the top's sign-off with the configuration of this commit.
The top was built with two setup exceptions of the functional constraints in
an earlier form (one more, redundant `-through` the partitions' `scan_out`
pins, and the `scan_out` port exception not yet waiting for the lockup
latches); the constraints of this commit time the same paths.

| level | die, core (um) | utilization at placement, final | full sign-off run | failed checks |
|---|---|---|---|---|
| `otdr_tone` | 121.8 x 91.0, 119.6 x 88.8 | 53.8%, 57.1% | OPEN, 26 checks passed | slack (listed) |
| `otdr_combiner` | 129.5 x 86.4, 127.3 x 84.2 | 52.0%, 59.2% | FAIL, 21 checks passed | routing, lvs, ir, slack, clocks (listed); electrical and record, since mended in `signoff/pending` and `runs/signoff.csv` |
| `otdr_top` | 407.6 x 205.7, 405.4 x 203.6 | not a target (its core includes the partitions) | FAIL, 16 checks passed | ir, drc, clocks, electrical, levels (listed); equiv and rtl, which pass with the configuration of this commit |

Every miss stands in `signoff/pending` with its figure and cause, and
`runs/first_signoff.rst` and `runs/top_clock_tree.rst` record the runs.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per bin | at most 8 | 8 | bench `workload` |
| window bins missed | 0 | 0 | bench `workload` |
| bins aligned across tones | equal latency | `MARKER_LATENCY` 36 in every shot | bench `latency` |
| setup, tone | 0 or better | -1.7 ps, scan_out[0] from its lockup latch (every other path met) | sign-off, SS |
| hold, tone | 0 or better | +6.3 ps | sign-off |
| setup, combiner | 0 or better | +1.9 ps | sign-off, SS |
| hold, combiner | 0 or better | -3.8 ps at FF on 2 endpoints | sign-off, FF |
| setup, top | 0 or better | +31.0 ps | sign-off, SS |
| hold, top | 0 or better | +2.1 ps | sign-off |
| static IR drop | 1.0% per partition, 2.0% top | tone passed, combiner 1.40%, top 5.63% | sign-off |
| SLVT share | at most 25% | 0% at every level | `scripts/check_targets_slvt.tcl` (earlier build) |
| plain channels | at most 12 um | 11.8 um widest | `make check-floorplan-otdr_top` |
| M6 kept over partitions | a third | tone 33.3% of its tracks in an empty band, combiner 33.3% | `scripts/check_targets_reserved_m6.tcl` (earlier build) |
| coverage | 90% lines and branches | passed at every level | `signoff --only coverage` |
| mutants caught | 85% all, 70% control | passed at every level | `signoff --only mutants` |
| scan shift | every chain | passed on the earlier build: tone 4 x 1,494 flops, combiner 4 x 527, top 8 chains | `make scan-shift-LEVEL` |
| four-state reset | no control output unknown | passed on the earlier build | `make xcheck` |

The locked sign-off limits are in `signoff/*.limits.toml`. The run table and
the records of the runs that decided something are in `runs/`.

### Closed

- Specification, interface and review table in `doc/`, and the bit-exact
  reference model in `model/` with its generated cases in `tests/cases/`.
- RTL of every unit at full size. Testbench (11 runs) and a short tone bench
  pass, with coverage above 98% at every level.
- The flow from synthesis to GDS for every level: scan stitched by location
  with lockup latches, clock trees with the SRAMs on the register tree, the
  top's tree by region from a hub with balanced branches, routing with the
  partitions' M6 band kept free, an ECO on the routed database (threshold
  swaps, lockup latch and clock driver sizing, then repair with new cells and
  a reroute of the nets that changed) and GDS with the partitions merged.
- Timing of the top at every corner in both modes, and of the tone except one
  scan_out path by 1.7 ps.
- The project's own checks with their refusals: scan shift, four-state reset
  simulation, utilization, SLVT share, channels, reserved M6, routing layers,
  flat timing and the bus check. `make signoff` runs every level and then all
  of them.

### Open

- The top's supply drop (5.63% over the combiner, where the dry run passed),
  16 M4.S.2 and 50 M4.W.3 markers over the combiner in the merged GDS, clock
  slew at TT (102.9 ps on 18 pins) and 22 pins over the slew limit. None is
  diagnosed yet.
- The combiner's SRAM column: inside the reserved band no horizontal layer
  crosses it, which leaves four M4 shorts at its east edge, and its supply
  drop in the band is 1.40%. Its clock slew at TT is 82.3 ps (limit 60), and
  hold at FF misses by 3.8 ps on two endpoints after the ECO's reroute.
- The tone's scan_out[0] from its lockup latch, -1.7 ps.
- The project's own checks (scan shift, four-state simulation, targets, flat
  timing and the bus plan's routed slacks) have not been run on the levels of
  2026-12-23; their figures above are from the earlier build.
- `make signoff` has not yet been run from a clean checkout, so its run time
  is not known.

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
| `make signoff` | every level to GDS, a full `signoff run` of each, then the project's own checks; fails at the end if any failed |
| `make scan-shift-otdr_tone` (and the other levels), `make xcheck` | the scan shift through every chain, and the four-state reset simulation |
| `make check-targets`, `make flat-timing` | the targets that sign-off does not measure, and flat timing with the bus check |
| `make check-floorplan-otdr_tone` (and the other levels) | the floorplan and scan target check on a placed level |
| `python3 model/make_cases.py` | writes the bench's cases again |

`make test` took 18.4 minutes on a fresh clone with an empty `build/` (15
cores shared with a sign-off run, 2026-12-23, commit 3fd2bc4). `build/`
holds every result and may be a link to a cache folder. A stage reruns only
when the content of its inputs changes.
