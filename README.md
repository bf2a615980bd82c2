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

The routed top of run 35, 2026-12-24 (407.6 x 205.7 um): the combiner in the
north-west, the four tones in two rows and two columns, the bottom row
mirrored, with the strips and channels between them. Each partition's
reserved M6 band is the pink stripe across its middle.

## State

This is the fifth round on the routed levels. The combiner was built again
from its power grid on and judged in run 34, and the top from its floorplan
on, on the new views of both partitions, in run 35 (2026-12-24, in the working
build, not from a clean clone). The tone was not built again: its views were
written anew from its unchanged database, and its GDS and run 31 stand.
**`otdr_tone` is signed off (SIGNOFF PASS, run 31).** The combiner and the
top are open, every miss listed. This round closed the supply drop at every
level (top 4.50% to 1.44%, combiner 1.47% to 0.92%), the clock slew of the
combiner and the top, the combiner's signal slew and the flat-timing misses on
the scan hops. The top's routed ECO now moves its repair buffers off the
partitions, and in run 35 that left long wires on their drivers: the top's
setup and signal slew are worse than in run 33. The record
`runs/fifth_round.rst` gives the causes, the trials and the figures;
`runs/fourth_round.rst` the round before, with the last `make signoff` from a
clean clone (commit 5b1cd0b, 3 h 37 min). RTL freeze is at commit 609d4f0
(the clock divider changed there, after a first freeze at d6d7c75, for the
reason given in `runs/top_clock_tree.rst`), and no RTL has changed since.

| level | die, core (um) | utilization at placement, final | full sign-off run | open checks |
|---|---|---|---|---|
| `otdr_tone` | 121.8 x 91.0, 119.6 x 88.8 | 53.8%, 57.1% | **PASS**, 26 checks passed (run 31) | none |
| `otdr_combiner` | 129.5 x 86.4, 127.3 x 84.2 | 52.0%, 59.5% | OPEN, 25 checks passed (run 34) | routing, slack (listed) |
| `otdr_top` | 407.6 x 205.7, 405.4 x 203.6 | not a target (its core includes the partitions) | OPEN, 25 checks passed (run 35) | slack, electrical, drc, levels (listed) |

Every miss stands in `signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per bin | at most 8 | 8 | bench `workload` |
| window bins missed | 0 | 0 | bench `workload` |
| bins aligned across tones | equal latency | `MARKER_LATENCY` 36 in every shot | bench `latency` |
| setup, tone | 0 or better | +28.7 ps | sign-off, SS, run 31 |
| hold, tone | 0 or better | +11.2 ps | sign-off, run 31 |
| setup, combiner | 0 or better | -11.6 ps on 6 endpoints (rst_n to the dither LFSR), -2.3 ps at scan_out[0] | sign-off, SS, run 34 |
| hold, combiner | 0 or better | -16.9 ps at FF on 24 endpoints | sign-off, run 34 |
| setup, top | 0 or better | -18.1 ps at SS on 72 endpoints (TT passes) | sign-off, run 35 |
| hold, top | 0 or better | -0.2 ps at FF on 2 endpoints; every AXI input meets hold | sign-off, run 35 |
| static IR drop | 1.0% per partition, 2.0% top | tone 0.51%, combiner 0.92%, top 1.44% | sign-off, runs 31, 34, 35 |
| clock slew at TT | at most 60 ps | tone 36.8 ps, combiner 36.5 ps, top 49.1 ps | sign-off, runs 31, 34, 35 |
| signal slew at SS | at most 320 ps | tone 247 ps, combiner 314.5 ps, top 1,505 ps on 39 pins | sign-off, runs 31, 34, 35 |
| SLVT share | at most 25% | 0% at every level | `make check-targets` |
| plain channels | at most 12 um | 11.9 um widest | `make check-targets` |
| M6 kept over partitions | a third | tone and combiner 33.3% of their tracks in an empty band; every top M6 wire past a partition's 0.5 um pin clearance lies in its band | `make check-targets` |
| coverage | 90% lines and branches | passed at every level | sign-off, runs 31, 34, 35 |
| mutants caught | 85% all, 70% control | passed at every level | sign-off, runs 31, 34, 35 |
| scan shift | every chain | tone 4 x 1,494 flops, combiner 4 x 527, top 8 chains over 27,233 flops, 0 mismatches | `make scan-shift-LEVEL` |
| four-state reset | no control output unknown | passed (last run in the fourth round; the RTL has not changed since) | `make xcheck` |
| flat timing | met at SS and FF in both modes | func setup at SS -59.1 ps on four far-column segments; hold at FF -16.9 ps inside the combiner (its own miss) and -6.0 ps on `result.tone2` | `make flat-timing` on runs 31, 34, 35 |

The locked sign-off limits are in `signoff/*.limits.toml`. They add the
specification's SRAM power (5 and 2 mW) to the 2.8 mW that the kit's model of
each SRAM already gives, so the drop checks see 50.6 mW of SRAM power in the
combiner where the specification assumes 28 mW. The run table and the records
of the runs that decided something are in `runs/`; the bus plan, with each
segment's slack from the flat timing of runs 31, 34 and 35, is
`doc/bus_plan.rst`.

### Closed

- Specification, interface and review table in `doc/`, and the bit-exact
  reference model in `model/` with its generated cases in `tests/cases/`.
- RTL of every unit at full size, frozen at 609d4f0. Testbench (11 runs) and
  a short tone bench pass, with coverage above 98% at every level.
- The flow from synthesis to GDS for every level, run end to end by `make
  signoff` from a clean checkout (last at commit 5b1cd0b): scan stitched by
  location with lockup latches, clock trees with the SRAMs on the register
  tree, the top's tree by region from a hub with balanced branches, routing
  with the partitions' M6 band kept free, an ECO on the routed database and
  GDS with the partitions merged.
- `otdr_tone` is signed off: SIGNOFF PASS in run 31 (setup +28.7 ps, hold
  +11.2 ps, drop 0.51%, clock slew 36.8 ps).
- Supply drop at every level: the top's straps reach the channels' rows, the
  partitions' abstracts list their M6 straps in pieces, the M8 and M9 mesh is
  twice as dense, and the combiner's M5 straps are closer (runs 34 and 35).
- Clock slew at every level, and the combiner's signal slew.
- Flat timing no longer loses the scan hop exceptions, and every input of a
  partition's timing view carries the 320 ps slew limit.

### Open

- Top signal slew (39 pins, up to 1,505 ps) and setup (-18.1 ps at SS on 72
  endpoints): the routed ECO moves its repair buffers off the partitions, but
  their drivers keep the extracted parasitics of the first route, so the
  second repair does not see the long wires that the moves give them. Those
  nets must be estimated again after the move.
- Top hold -0.2 ps at FF on two result inputs.
- Combiner setup (-11.6 ps on 6 endpoints, -2.3 ps at scan_out[0]) and hold
  (-16.9 ps at FF on 24 endpoints): the ECO's reroute moves clock arrivals by
  up to 32 ps after its hold repair. A second ECO pass and a larger hold
  margin were tried and made it worse.
- The combiner's one M4 short at the east edge of its average SRAMs.
- Flat timing: four far-column segments miss setup at SS by up to 59.1 ps
  on the long nets that the ECO's moved repeaters leave, and `result.tone2`
  misses hold at FF by 6.0 ps.
- The top's 16 M6 spacing markers at the combiner's east edge: the top's M6
  strap pieces start 10 nm from the pad of a via that the partitions grid keeps
  on the M7 strap just inside the combiner.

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
| `make signoff` | every level to GDS side by side, a full `signoff run` of each as soon as its layout exists (three jobs at a time), then the project's own checks; fails at the end if any failed. From a clean clone it took 3 h 37 min on 15 cores (2026-12-24, commit 5b1cd0b) |
| `make scan-shift-otdr_tone` (and the other levels), `make xcheck` | the scan shift through every chain, and the four-state reset simulation |
| `make check-targets`, `make flat-timing`, `make flat-timing-eco` | the targets that sign-off does not measure, and flat timing with the bus check, on the sign-off runs' exports or on the flow's own final databases |
| `make check-floorplan-otdr_tone` (and the other levels) | the floorplan and scan target check on a placed level |
| `python3 model/make_cases.py` | writes the bench's cases again |

`make test` took 17.2 minutes on a fresh clone with an empty `build/` (15
cores, nothing else running, 2026-12-24, commit 7656797). `build/`
holds every result and may be a link to a cache folder. A stage reruns only
when the content of its inputs changes.
