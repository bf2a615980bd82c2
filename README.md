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

This is the second round on the routed levels. Every level has been taken
through scan stitching, its clock tree, routing, the routed ECO and GDS, and
each has had a full `signoff run`. No level is signed off. RTL freeze is at
commit 609d4f0: the clock divider changed there, after the first freeze at
d6d7c75, for the reason given in `runs/top_clock_tree.rst`, and no RTL has
changed since.

The figures come from runs of 2026-12-23 with the flow of commit this commit:
the partitions were rebuilt from their routed databases with the new ECO
(runs 26 and 27). The top's rebuild from its power grid with the paired M7
straps and the new ECO did not finish inside this round, so the top's figures
are still those of run 25, built on the partitions of the first pass with the
flow of commit 609d4f0. The record `runs/routed_eco.rst` gives the causes
that this round found and what each change gained.

| level | die, core (um) | utilization at placement, final | full sign-off run | failed checks |
|---|---|---|---|---|
| `otdr_tone` | 121.8 x 91.0, 119.6 x 88.8 | 53.8%, 57.1% | OPEN, 26 checks passed (run 26) | slack (listed) |
| `otdr_combiner` | 129.5 x 86.4, 127.3 x 84.2 | 52.0%, 59.4% | FAIL, 22 checks passed (run 27) | routing, ir, slack, clocks, electrical (listed); lvs only for its pending row, which is now removed |
| `otdr_top` | 407.6 x 205.7, 405.4 x 203.6 | not a target (its core includes the partitions) | FAIL, 16 checks passed (run 25, built on the partitions of runs 23 and 24) | ir, drc, clocks, electrical, levels (listed) |

Every miss stands in `signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per bin | at most 8 | 8 | bench `workload` |
| window bins missed | 0 | 0 | bench `workload` |
| bins aligned across tones | equal latency | `MARKER_LATENCY` 36 in every shot | bench `latency` |
| setup, tone | 0 or better | -8.6 ps, scan_out[0] from its lockup latch (every other path met) | sign-off, SS, run 26 |
| hold, tone | 0 or better | +6.3 ps | sign-off, run 26 |
| setup, combiner | 0 or better | -1.7 ps on 1 endpoint | sign-off, SS, run 27 |
| hold, combiner | 0 or better | +6.9 ps | sign-off, FF, run 27 |
| setup, top | 0 or better | +31.0 ps | sign-off, SS, run 25 |
| hold, top | 0 or better | +2.1 ps | sign-off, run 25 |
| static IR drop | 1.0% per partition, 2.0% top | tone 0.51%, combiner 1.47%, top 5.63% (run 25) | sign-off, runs 25 to 27 |
| clock slew at TT | at most 60 ps | tone passed, combiner 80.2 ps on 9 pins, top 102.9 ps on 18 pins (run 25) | sign-off, runs 25 to 27 |
| SLVT share | at most 25% | 0% in both partitions; top not run on a routed top | `make check-targets` |
| plain channels | at most 12 um | 11.8 um widest (placed top) | `make check-targets` |
| M6 kept over partitions | a third | tone and combiner 33.3% of their tracks in an empty band; top not run on a routed top | `make check-targets` |
| coverage | 90% lines and branches | passed at every level | `signoff --only coverage` |
| mutants caught | 85% all, 70% control | passed at every level | `signoff --only mutants` |
| scan shift | every chain | tone 4 x 1,494 flops, combiner 4 x 527, 0 mismatches; top not run in this round | `make scan-shift-LEVEL` |
| four-state reset | no control output unknown | passed on the earlier build, not run in this round | `make xcheck` |
| flat timing | met at SS and FF in both modes | not run on the routed levels | `make flat-timing` |

The locked sign-off limits are in `signoff/*.limits.toml`. The run table and
the records of the runs that decided something are in `runs/`.

### Closed

- Specification, interface and review table in `doc/`, and the bit-exact
  reference model in `model/` with its generated cases in `tests/cases/`.
- RTL of every unit at full size, frozen at 609d4f0. Testbench (11 runs) and
  a short tone bench pass, with coverage above 98% at every level.
- The flow from synthesis to GDS for every level: scan stitched by location
  with lockup latches, clock trees with the SRAMs on the register tree, the
  top's tree by region from a hub with balanced branches, routing with the
  partitions' M6 band kept free, an ECO on the routed database (threshold
  swaps, sizing of the lockup latches and the buffers after them, a copy of
  the leaf driver for each SRAM clock pin, repair with new cells, and a
  reroute of the nets that changed, that run into a macro or that went far
  round) and GDS with the partitions merged.
- The project's own checks with their refusals: scan shift, four-state reset
  simulation, utilization, SLVT share, channels, reserved M6, routing layers,
  flat timing and the bus check. `make signoff` runs every level and then all
  of them.

### Open

- The top has not been rebuilt with this round's flow. Its supply drop
  (5.63% in run 25) was found to lie in the combiner's M6 pins between the
  point where the drop analysis feeds the partition and the nearest M7 strap;
  the top's grid now pairs its M7 straps with one pair over that point. Its 22
  pins over the slew limit were on nets that the router took round a row of
  partitions, which the ECO now routes again. Its clock slew at TT (102.9 ps
  on 18 pins) is open. The rebuild with the paired straps was stopped in
  detailed routing at 2,839 violations after the first pass, which the next
  run has to explain (`runs/routed_eco.rst`).
- The top's 16 M4.S.2 and 50 M4.W.3 markers lie inside an SRAM of the
  combiner, which the check reads there as an empty cell while the
  combiner's own run treats it as the kit's black box and passes the same
  GDS. This is listed as a limit of the check, with the combiner's result
  standing in.
- The tone's scan_out[0] from its lockup latch misses by 8.6 ps: the latch
  sits far from the port, and sizing the buffers after it did not close the
  wire's delay. The latch has to be placed by the port.
- The combiner's SRAM column: nets that cross it leave four M4 markers at its
  east edge, and its supply drop in the reserved band is 1.47%. Both need a
  floorplan change. Its clock slew at TT is 80.2 ps on 9 pins, setup misses
  by 1.7 ps on one endpoint and two pins are over the slew limit.
- Flat timing and the bus plan's routed slacks, and the top's scan shift,
  four-state simulation and targets, have not been run on routed levels of
  this round.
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
