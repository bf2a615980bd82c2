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

The routed top of run 33, 2026-12-24 (407.6 x 205.7 um): the combiner in the
north-west, the four tones in two rows and two columns, the bottom row
mirrored, with the strips and channels between them. Each partition's
reserved M6 band is the pink stripe across its middle.

## State

This is the fourth round on the routed levels. `make signoff` was run once
from a clean clone of commit 5b1cd0b in an empty folder on 2026-12-24: it
built every level to GDS, ran a full `signoff run` of each and the project's
own checks in 3 h 37 min. The clone was brought forward to commit cf562f0
while the top routed (the pending list and the reserved M6 check changed; no
flow file did, so no stage ran again). Each level's full run was made again
from this checkout on that build, where the lock is compared: the tone in
run 31, the combiner in run 32 and the top in run 33. **`otdr_tone` is signed
off (SIGNOFF PASS, run 31).** The combiner and the top are open, every miss
listed. RTL freeze is at commit 609d4f0 (the clock divider changed there,
after a first freeze at d6d7c75, for the reason given in
`runs/top_clock_tree.rst`), and no RTL has changed since. The record
`runs/fourth_round.rst` gives this round's changes, the causes that it found
and the stage times; `runs/third_round.rst` the round before.

| level | die, core (um) | utilization at placement, final | full sign-off run | open checks |
|---|---|---|---|---|
| `otdr_tone` | 121.8 x 91.0, 119.6 x 88.8 | 53.8%, 57.1% | **PASS**, 26 checks passed (run 31) | none |
| `otdr_combiner` | 129.5 x 86.4, 127.3 x 84.2 | 52.0%, 59.4% | OPEN, 22 checks passed (run 32) | routing, ir, slack, clocks, electrical (listed) |
| `otdr_top` | 407.6 x 205.7, 405.4 x 203.6 | not a target (its core includes the partitions) | OPEN, 23 checks passed (run 33) | ir, drc (tool rows), slack, clocks, electrical, levels (listed) |

Every miss stands in `signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per bin | at most 8 | 8 | bench `workload` |
| window bins missed | 0 | 0 | bench `workload` |
| bins aligned across tones | equal latency | `MARKER_LATENCY` 36 in every shot | bench `latency` |
| setup, tone | 0 or better | +28.7 ps | sign-off, SS, run 31 |
| hold, tone | 0 or better | +11.2 ps | sign-off, run 31 |
| setup, combiner | 0 or better | -2.1 ps on 1 endpoint | sign-off, SS, run 32 |
| hold, combiner | 0 or better | +6.9 ps | sign-off, run 32 |
| setup, top | 0 or better | +19.0 ps | sign-off, SS, run 33 |
| hold, top | 0 or better | -3.1 ps at FF on one sample input (`adc_y[14]`); every AXI input meets hold | sign-off, run 33 |
| static IR drop | 1.0% per partition, 2.0% top | tone 0.51%, combiner 1.47%, top 4.50% | sign-off, runs 31 to 33 |
| clock slew at TT | at most 60 ps | tone 36.8 ps, combiner 80.0 ps on 9 pins, top 97.9 ps on 9 pins | sign-off, runs 31 to 33 |
| signal slew at SS | at most 320 ps | tone 247 ps, combiner 358.5 ps on 2 pins, top 443.1 ps on 10 pins | sign-off, runs 31 to 33 |
| SLVT share | at most 25% | 0% at every level | `make check-targets`, in `make signoff` |
| plain channels | at most 12 um | 11.9 um widest | `make check-targets`, in `make signoff` |
| M6 kept over partitions | a third | tone and combiner 33.3% of their tracks in an empty band; every top M6 wire past a partition's 0.5 um pin clearance lies in its band | `make check-targets`, in `make signoff` |
| coverage | 90% lines and branches | passed at every level | sign-off, runs 31 to 33 |
| mutants caught | 85% all, 70% control | passed at every level | sign-off, runs 31 to 33 |
| scan shift | every chain | tone 4 x 1,494 flops, combiner 4 x 527, top 8 chains over 27,233 flops, 0 mismatches | `make scan-shift-LEVEL`, in `make signoff` |
| four-state reset | no control output unknown | passed | `make xcheck`, in `make signoff` |
| flat timing | met at SS and FF in both modes | func setup at SS -180.3 ps on four scan joins and -74.8 ps on the far tone's configuration bus; hold -1.6 ps at SS on one sample input | `make flat-timing` on runs 31 to 33 |

The locked sign-off limits are in `signoff/*.limits.toml`. The run table and
the records of the runs that decided something are in `runs/`; the bus plan,
with each segment's slack from the flat timing of runs 31 to 33, is
`doc/bus_plan.rst`.

### Closed

- Specification, interface and review table in `doc/`, and the bit-exact
  reference model in `model/` with its generated cases in `tests/cases/`.
- RTL of every unit at full size, frozen at 609d4f0. Testbench (11 runs) and
  a short tone bench pass, with coverage above 98% at every level.
- The flow from synthesis to GDS for every level, run end to end by `make
  signoff` from a clean checkout: scan stitched by location with lockup
  latches (the tone's closing latches by their scan_out pins, on a leaf of
  clk itself), clock trees with the SRAMs on the register tree, the top's tree
  by region from a hub with balanced branches, routing with the partitions'
  M6 band kept free, an ECO on the routed database and GDS with the
  partitions merged.
- `otdr_tone` is signed off: SIGNOFF PASS in run 31 (setup +28.7 ps, hold
  +11.2 ps, drop 0.51%, clock slew 36.8 ps).
- A full sign-off run of every level (runs 31 to 33), scan shift through every
  chain, the four-state reset simulation, the targets that sign-off does not
  measure, and flat timing of the routed hierarchy on the sign-off exports
  with the bus plan's slacks.
- At the top, this round closed the AXI hold misses (-41.1 ps in run 30),
  the unbuffered `test_mode` net (963 ps), the divider's clock slew
  (126.5 ps) and the ECO's 93 router violations (now 0).

### Open

- Top signal slew (10 pins, 443.1 ps): buffers that the routed ECO adds are
  moved by the legalizer off the partitions to rows up to 132 um from their
  loads; the ECO needs the displacement limit that placement has.
- Top clock slew (9 pins, 97.9 ps at TT): one leaf of the north strip spreads
  its 21 sinks over 111 um.
- Top supply drop 4.50% (limit 2.0%), concentrated in channel a beside the
  combiner and at the combiner's centre, where its 56.4 mW is fed; the
  combiner's own drop is 1.47% (limit 1.0%) in its reserved band, where M5
  alone carries the supply.
- Top hold -3.1 ps at FF on `adc_y[14]` to `sample_y[14]`.
- Flat timing: the far tone's configuration bus misses setup by 74.8 ps on
  one 613.5 ps stage into `u_tone3` (cause not yet traced; the top's own run
  on the views passes it), and the four scan joins from the combiner's
  lockup latches into `u_tone0` miss by up to 180.3 ps in func mode (half a
  cycle each).
- Combiner: setup -2.1 ps on one endpoint, clock slew 80.0 ps on 9 pins on
  leaves that span an SRAM, two pins at 358.5 ps on a net that crosses two
  SRAMs, and one M4 short and one M4 spacing marker at the east edge of its
  average SRAMs.
- The top's 16 M4.S.2 and 50 M4.W.3 markers lie inside an SRAM of the
  combiner, which the check reads there as an empty cell; they are listed as
  a limit of the check (`tool:` rows), tried again in run 33. The deck ran
  on 173 of the top's 861 windows.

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
