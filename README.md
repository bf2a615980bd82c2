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

The routed top of run 38, 2026-12-24 (373.5 x 185.8 um): the combiner at the
west over both tone rows, the four tones in two rows and two columns, the
bottom row mirrored, with the strips and channels between them. The pink
stripes are the partitions' reserved M6 bands, one across each tone and two
across the combiner.

## State

This is the seventh round, on the second floorplan (69,385 um2 at 2.01:1,
every region of the top's core outside a partition a strip or channel of
10.8 um). It changed the hold repair of every level, the combiner's channel
and the top's clock branches and router (record `runs/seventh_round.rst`).
The figures below name their runs: run 39 is the tone of `make signoff` in a
clean clone of commit 445ae02 (2026-12-24), judged again by a full sign-off
run from the working checkout at commit a972bd9, whose tone inputs are the
same; runs 40 and 41 were made in separate clones of the working tree on
2026-12-25. RTL freeze is at 609d4f0; the one RTL change since is the keep
attribute on the sample stations' registers, which the bus plan calls for.

**`otdr_tone` is signed off (SIGNOFF PASS, run 39), rebuilt from an empty
build folder.** The combiner has no routed layout yet: at the share of
width that the first three rounds gave its mean channel, its first global
route left 790 overflows and its detailed route did not converge; at the
wider channel now committed the overflow fell to 17 (run 40); its detailed
route ended with 9 violations and setup -96.9 ps, and its ECO, which reroutes
them, had not ended when this round closed. The top was routed through its ECO on early combiner views (run 41)
with hold met at FF in the flow's reading; it has no GDS or sign-off run,
since the combiner has none. The clean `make signoff` of commit 445ae02 was
stopped in the combiner's detailed route, so no run of this round reached
the top's sign-off, flat timing, the hand-off or a release.

| level | die, core (um) | utilization at placement, final | full sign-off run | open checks |
|---|---|---|---|---|
| `otdr_tone` | 136.9 x 81.0, 134.8 x 78.8 | 53.8%, 57.0% | **PASS**, 27 checks passed with the lock compared (run 39) | none |
| `otdr_combiner` | 65.1 x 172.8, 62.9 x 170.6 | 52.3%, 57.0% after the clock tree | none on this floorplan (run 40 in its ECO) | routing, slack (listed) |
| `otdr_top` | 373.5 x 185.8, 371.4 x 183.6 | not a target (its core includes the partitions) | none on this floorplan (run 41 routed, no GDS) | slack, electrical, drc, levels (listed) |

Every miss stands in `signoff/pending` with its figure and cause.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per bin | at most 8 | 8 | bench `workload` |
| window bins missed | 0 | 0 | bench `workload` |
| bins aligned across tones | equal latency | `MARKER_LATENCY` 36 in every shot | bench `latency` |
| ADC pins to tone input registers | 3 cycles, equal for all tones | 3 for every tone | `make latency` on the RTL |
| tone output to combiner input registers | at most 3, equal for all tones | 2 for every tone, one bin's results together | `make latency` on the RTL |
| die area | at most 72,000 um2 | 69,385 um2 | floorplan, run 38 |
| width over height | about 2 | 2.01 | floorplan, run 38 |
| plain channels and uncovered core | at most 12 um | 10.8 um widest | `check_floorplan_otdr_top` on run 38 |
| setup, tone | 0 or better | +19.1 ps | sign-off, SS, run 39 |
| hold, tone | 0 or better | +6.6 ps | sign-off, run 39 |
| setup and hold, combiner | 0 or better | not measured (no routed layout) | run 40 |
| setup and hold, top | 0 or better | not signed off; the flow reads hold +16.2 ps at FF, axi_clk -34.9 ps in a two-corner session | flow, run 41 |
| static IR drop | 1.0% per partition, 2.0% top | tone 0.60%; combiner and top not measured | sign-off, run 39 |
| clock slew at TT | at most 60 ps | tone 39.6 ps | sign-off, run 39 |
| SLVT share | at most 25% | 0% in the tone and the top | `check_targets_slvt` on runs 36 and 38 |
| M6 kept over partitions | a third | every top M6 wire over a partition lies in its bands | `check_targets_reserved_m6` on run 38 |
| coverage, mutants | 90%; 85% all, 70% control | passed | sign-off, run 39 |
| flat timing | met at SS and FF in both modes | not measured on this floorplan | none |

The locked sign-off limits are in `signoff/*.limits.toml`. They add the
specification's SRAM power (5 and 2 mW) to the 2.8 mW that the kit's model of
each SRAM already gives, so the drop checks see 50.6 mW of SRAM power in the
combiner where the specification assumes 28 mW. The run table and the records
of the runs that decided something are in `runs/`; the bus plan
(`doc/bus_plan.rst`) gives each segment's repeaters and layers from run 38,
and its slacks still from the first floorplan. The integration notes are in
`doc/integration.rst`, with the port table of run 38.

### Closed

- Specification, interface and review table in `doc/`, and the bit-exact
  reference model in `model/` with its generated cases in `tests/cases/`.
- RTL of every unit at full size. Testbench (11 runs) and a short tone bench
  pass, with coverage above 98% at every level.
- The flow from synthesis to GDS for every level, run end to end by `make
  signoff` from a clean checkout in the first floorplan (commit 5b1cd0b).
- The outline at its goal, checked by `make check-targets`, which also
  fails any uncovered core region wider than 12 um and a die over the goal
  (it fails run 35's layout twice).
- `otdr_tone` signed off at its new shape, rebuilt from an empty build
  folder with this round's flow (run 39).
- Both sample stations kept in the netlist.
- Hold repair: every hold repair may use the kit's delay cells, and before
  the routed ECO none may break setup. The combiner's tree step went from
  2,888 hold buffers that could not be legalized to 530 cells, and the
  cause of the combiner's old `rst_n` setup miss (run 34, -11.6 ps) was a
  hold buffer on `rst_n` ahead of its whole reset tree, which the repair may
  no longer insert.
- The routed ECO routes changed clock nets before its signal repair, and at
  the top estimates every net again after its buffers move off the
  partitions. On the early top of run 41 it ends with hold met at FF
  (+16.2 ps in the flow's reading; run 38: -8.2 ps).
- Hand-off: `make handoff` writes every view with a manifest and `make
  check-handoff` loads them back (tested on the first floorplan's runs; the
  top's timing view agrees with flat timing inside the top and is up to
  182 ps optimistic on paths into the partitions, because a view's checks are
  taken at a clean edge).
- Latency evidence: `make latency` passes on the RTL, and `make
  latency-netlist` passed on the first floorplan's netlists.

### Open

- The combiner's routed layout: with its mean channel at 0.56 of the width
  beside the macros its first global route leaves 17 overflows (790 at
  0.44), but its detailed route ends with 9 violations at the SRAMs' pin
  edges and setup -96.9 ps, partly from delay cells that the route step's
  hold repair put on setup paths judged on global-route parasitics (run 40).
  Its ECO had not ended when this round closed.
- The combiner's ECO, GDS and sign-off, then the top's GDS and sign-off,
  flat timing, the bus plan's slacks, the hand-off, `make signoff` from a
  clean clone and the release on the second floorplan.
- The top's clock branches: their wires lie partly on M4, so the routed ECO
  still upsizes eight branch drivers (84 to 236 ps of load slew at SS) after
  the tree's balance (run 41).
- The top's global route uses the plain router: the resistance-aware mode
  stopped the route with a heap underflow in the router (GRT-0183).
- No mode of the constraints has `test_mode` at 1 with `scan_en` at 0, so the
  capture cycle of a scan test is not timed.
- The top's Liberty view has no AXI arcs (OpenSTA writes arcs only for
  clocks that enter at an input port).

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
| `make signoff` | every level to GDS side by side, a full `signoff run` of each as soon as its layout exists (three jobs at a time), the hand-off views, then the project's own checks; fails at the end if any failed. From a clean clone it took 3 h 37 min on 15 cores (2026-12-24, commit 5b1cd0b) |
| `make scan-shift-otdr_tone` (and the other levels), `make xcheck` | the scan shift through every chain, and the four-state reset simulation |
| `make check-targets`, `make flat-timing`, `make flat-timing-eco` | the targets that sign-off does not measure, and flat timing with the bus check, on the sign-off runs' exports or on the flow's own final databases |
| `make check-floorplan-otdr_tone` (and the other levels) | the floorplan and scan target check on a placed level |
| `make handoff`, `make check-handoff` | the hand-off views of every level with their manifest in `build/handoff`, and the check that loads them back |
| `make latency`, `make latency-netlist` | the bench that measures the fixed bus latencies at the registers, on the RTL and on the final netlists |
| `make port-table` | the top's port table of the integration notes, from the final database |
| `python3 model/make_cases.py` | writes the bench's cases again |

`make test` took 17.2 minutes on a fresh clone with an empty `build/` (15
cores, nothing else running, 2026-12-24, commit 7656797). `build/`
holds every result and may be a link to a cache folder. A stage reruns only
when the content of its inputs changes.
