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

The routed top of run 54, release 1.0 (373.5 x 185.8 um): the combiner at the
west over both tone rows, the four tones in two rows and two columns, the
bottom row mirrored, with the strips and channels between them. The pink
stripes are the partitions' reserved M6 bands, one across each tone and two
across the combiner. The combiner's own final layout is in
`doc/images/otdr_combiner_routed.png`.

## State

**Release 1.0 is commit 632ffe6** (record `runs/release.rst`). Its design
passed every level's sign-off, the release bars, flat timing and every
project check in one `make signoff` from a clean clone; the figures of that
run describe commit 632ffe6 only.

**The current commit mends five faults at the boundaries between shots and
three project checks (record `runs/twelfth_round.rst`), and is not signed
off at the top.** Every level was rebuilt from an empty build folder on
2026-12-26 from the RTL and flow of commit 40abd52; the later commits change
benches, the model, documents and project checks (a trial change of the
top's routed repair is reverted).
Both partitions pass their full sign-off and the release bars on that build.
The top's routed repair stopped in its routing session with one net left
without wires (`net4090`, a hold buffer driving an input buffer at the
south edge), so the top has no GDS of this design and its sign-off, flat
timing, the hand-off and the project checks that read the top were not run.
A third route of such nets after removing the partitions' edge-margin
obstructions (tried as commit e232aee, reverted in e1bb7bf) got no guide for
it either. Why the incremental global route gives that net no guide is
not found, so the top is not mended. `signoff/pending` lists these items.

| level | die, core (um) | utilization at placement, final | full sign-off run | release bars |
|---|---|---|---|---|
| `otdr_tone` | 136.8 x 81.0, 134.7 x 78.8 | 53.9%, 57.5% | **PASS**, 26 checks (run 57; run 56 failed its record check alone) | **PASS**, 27 checks: mutants 100% of all and 90% of control, lines and branches 100% |
| `otdr_combiner` | 65.1 x 172.8, 63.0 x 170.6 | 52.4%, 58.2% | **PASS**, 28 checks (run 55) | **PASS**, 28 checks: mutants 93.3% and 85%, lines 99.5%, branches 98.4% |
| `otdr_top` | 373.5 x 185.8, 371.4 x 183.6 | not a target (its core includes the partitions) | not run: routed repair open (see above) | not run |

The figures below come from runs 55 to 57 for the partitions. The top's
figures and the flat, hand-off and latency-netlist figures are those of
release 1.0 (runs 52 to 54, commit 632ffe6), marked "release 1.0", and
have not been measured on the current design.

| target | specification | measured | source |
|---|---|---|---|
| throughput, cycles per bin | at most 8 | 8 | bench `workload` (top bench), run 55 |
| window bins missed | 0 | 0 | bench `workload`, run 55 |
| bins aligned across tones | equal latency | `MARKER_LATENCY` 36 in every shot, also after markers 3 and 13 cycles apart | benches `latency` and `cut`, run 55 |
| ADC pins to tone input registers | 3 cycles, equal for all tones | 3 for every tone on the RTL; on the final netlists in release 1.0 | `make latency`; `make latency-netlist` (release 1.0) |
| tone output to combiner input registers | at most 3, equal for all tones | 2 for every tone, one bin's results together, on the RTL; on the final netlists in release 1.0 | `make latency`; `make latency-netlist` (release 1.0) |
| die area | at most 72,000 um2 | 69,385 um2 (release 1.0) | sign-off, run 54 |
| width over height | about 2 | 2.01 (release 1.0) | sign-off, run 54 |
| plain channels and uncovered core | at most 12 um | 10.8 um widest (release 1.0) | `make check-targets` |
| setup, tone | 0 or better | +28.2 ps | sign-off, SS, run 57 |
| hold, tone | 0 or better | +11.0 ps | sign-off, FF, run 57 |
| setup, combiner | 0 or better | +9.0 ps (estimate) | sign-off, SS, run 55 |
| hold, combiner | 0 or better | +12.0 ps (estimate) | sign-off, FF, run 55 |
| setup and hold, top | 0 or better | not measured on this design; release 1.0: setup +31.1 ps at SS, hold +17.2 ps at FF | sign-off, run 54 |
| static IR drop | 1.0% per partition, 2.0% top | tone 0.65%, combiner 0.80%; top 1.10% in release 1.0 | sign-off, runs 57, 55 and 54 |
| clock slew at TT | at most 60 ps | tone 39.9 ps, combiner 39.5 ps; top 41.3 ps in release 1.0 | sign-off, runs 57, 55 and 54 |
| port skew, top | at most 50 ps | 26.7 ps (release 1.0) | sign-off, run 54 |
| slew at SS, top | at most 320 ps | met on every pin (release 1.0) | sign-off, run 54 |
| clock skew, combiner | none set | 97.0 ps | sign-off, run 55 |
| power | none set | tone 15.5 mW, combiner 56.5 mW; top 121.5 mW in release 1.0 | sign-off, runs 57, 55 and 54 |
| SLVT share | at most 25% | 0% at every level (release 1.0) | `make check-targets` |
| M6 kept over partitions | a third | every top M6 wire over a partition lies in its bands (release 1.0) | `make check-targets` |
| coverage, mutants | 90%; 85% all, 70% control | passed at both partitions in sign-off and at their release runs; lines 99.5% or more, branches 98.4% or more; mutants of all and of control: tone 100% and 90%, combiner 93.3% and 85%; top 86.7% and 95% in release 1.0 | runs 55 and 57 and their release runs; run 54 |
| flat timing | met at SS and FF in both modes | not run on this design; release 1.0: setup +13.9 ps at SS, hold +32.6 ps at SS and +12.2 ps at FF (func, estimates); setup +948.9 ps, hold +12.6 ps at FF (shift, before the shift sessions timed the registers behind the tones' clock gates) | `make flat-timing` |

A figure marked as an estimate rests on the SRAMs' typical-only timing views
with a 10% derate (specification, Memories).

The locked sign-off limits are in `signoff/*.limits.toml`. They add the
specification's SRAM power (5 and 2 mW) to the 2.8 mW that the kit's model of
each SRAM already gives, so the drop checks see 50.6 mW of SRAM power in the
combiner where the specification assumes 28 mW. The run table and the records
of the runs that decided something are in `runs/`; the bus plan
(`doc/bus_plan.rst`) gives each segment's repeaters, layers and slacks from
the release run. The integration notes are in `doc/integration.rst`, with the
port table of run 54.

### Hand-off

The hand-off below is that of release 1.0. `make handoff` writes into `build/handoff`, from the final databases: the
top's GDS with both partitions' GDS merged, and each partition's GDS; a LEF
abstract of `otdr_tone`, `otdr_combiner` and `otdr_top`; Liberty timing views
of each level at SS, TT and FF, each written in a session of its own from
constraints without driving cells; each level's Verilog netlist with and
without supply pins; SPEF of each level at each corner; and the constraints
of each level and mode, the partitions' with their budgets. Its manifest
(each file's size, SHA-256, run and commit) is committed as
`runs/release_manifest.tsv`. `make check-handoff` reads the views back in
fresh sessions: the LEFs with the kit's, the top timed from the partitions'
views against flat timing (setup +31.1 against +13.9 ps at SS, hold +17.2 against +12.2 ps at FF), and the GDS cell names and sizes
against the LEFs.

### Closed

- Specification, interface and review table in `doc/`, and the bit-exact
  reference model in `model/` with its generated cases in `tests/cases/`.
- RTL of every unit at full size. The top's testbench (12 runs) and the
  tone's own bench (7 runs, every result against the model) pass, with
  coverage above 98% at every level.
- The flow from synthesis to GDS for every level, and release 1.0: `make
  signoff` from a clean clone of commit 632ffe6 in an empty build folder,
  with every level's sign-off, the release bars, the hand-off views and every
  project check passing in that one run.
- The outline at its goal, checked by `make check-targets`, which also
  fails any uncovered core region wider than 12 um and a die over the goal
  (it fails run 35's layout twice).
- SIGNOFF PASS and the release bars at every level in the release run. The
  combiner's clock tree is one tree for each register column, its route has
  no overflow and no router violation, and the setup miss from `rst_n` (run
  34) and the M4 shorts at the SRAMs' edges (runs 34 and 40) are gone at
  their causes.
- The top's slew limit: the routed repair chooses its repeater loads on the
  extracted wires before it marks nets for routing (9 pins up to 436 ps in
  run 49, none over 320 ps since run 51).
- The tone's mutants at a release: the tone's own bench catches 30 of 30
  drawn mutants and 19 of 20 control mutants, where the top's bench caught 13
  of 20 control mutants at run 48's release.
- Both sample stations kept in the netlist.
- Hold repair: every hold repair may use the kit's delay cells, and before
  the routed ECO none may break setup.
- The routed ECO routes changed clock nets before its signal repair, and at
  the top estimates every net again after its buffers move off the
  partitions.
- The top's misses of run 44 at their causes (run 45): the west strip's VDD
  drop (no VDD strap over its M6; 8.32% to 1.09%), M6 spacing at the tones'
  edges (48 markers to none), port skew and clock slew (branches along the
  channels with repeaters, long leaves cut; 51.2 to 23.1 ps and 63.3 to 41.4
  ps), and hold in both modes (repair on the final wires, one mode and corner
  set a session; -9.2 to +17.2 ps).
- The top's setup at SS: the last repair session, at SS alone, which reads
  the divided `axi_clk` as sign-off does (-12.9 ps in run 45, +31.1 ps since
  run 46).
- Flat timing at SS and FF in both modes, and every bus segment (release
  1.0).
- Hand-off views with their manifest, loaded back by `make check-handoff`.
  The top timed from the partitions' views reads setup +31.1 ps at SS
  and hold +17.2 ps at FF where flat timing reads +13.9 and +12.2 ps: the worst
  flat paths lie inside a partition, which its view does not show; none of
  flat timing's worst setup or hold paths ends at the top's own registers.
- Latency evidence: `make latency` on the RTL (also of the current commit)
  and `make latency-netlist` on release 1.0's final netlists give 3 cycles from the ADC pins to every
  tone's input register and 2 from every tone's output register to the
  combiner's input register.
- Shot boundaries (record `runs/twelfth_round.rst`): every stage of a tone
  keeps the decimation phase of the shot whose samples it holds, so each
  result whose samples precede the next marker leaves in its own slot with
  its value at any marker distance, and the rest are dropped; a shot that the
  next accepted marker follows by fewer than 8 cycles is dropped with the
  window-cut error and the acquisition ends; the first write of every window
  bin in an acquisition takes the first-shot formulas; `MARKER_LATENCY`
  reads 36 after markers closer than 36 cycles; busy and done follow the
  last shot's end by 31 or 32 cycles. The tone bench's run `distance` and the
  top bench's run `cut` fail on the RTL before the mend.
- Flat timing fails on negative slack, on a `check_setup` finding and on a
  register clock pin reached by one clock edge, and times the registers
  behind the tones' clock gates in shift mode; the combiner's floorplan check
  (keep-outs, orientation) runs in CI and in `make signoff`, with a refusal
  of each planted fault.

### Open

- The far result buses (`result.combiner2` and `result.combiner3`) carry
  about 60% of their wire on M2 to M4 (bus plan, Repeaters and layers) where
  the bus plan routes them in the reserved M6 bands; the flow gives them no
  layer assignment. Timing and slew are met with them as routed.
- The top of the current design is not built: its routed repair (stage
  `eco`) left `net4090` (a hold buffer on `scan_in[4]` driving its input
  buffer, both at the south edge) without wires in its routing session,
  because the incremental global route of its second and of a trial third
  route gives it no guide (96,163 guides where the first route had 96,164). The
  top's sign-off, flat timing, `make handoff`, `make check-targets`, the
  top's scan shift and the latency on final netlists have not run on the
  current design (`signoff/pending`).
- Two control mutants of the tone survive its own bench: a comb gate's
  reset term in `tone_cic.sv`, whose registers feed a difference that runs
  down to zero in reset anyway, and `strobe_age` without its reset, which the
  ring refills before any marker's first result can leave. No check at the
  ports can tell either apart (`runs/mutants.rst`, `runs/twelfth_round.rst`).
- With both corners loaded, the flow reads `axi_clk` paths 64 to 118 ps short
  at SS (the divided clock takes the fast corner's latency up to its
  divider), so only the session at SS alone repairs their setup right.
- The top's global route uses the plain router: the resistance-aware mode
  stopped the route with a heap underflow in the router (GRT-0183).
- No mode of the constraints has `test_mode` at 1 with `scan_en` at 0, so the
  capture cycle of a scan test is not timed.
- The top's Liberty view has no AXI arcs (OpenSTA writes arcs only for
  clocks that enter at an input port).
- A partition's timing view takes its input hold checks without the derate on
  the partition's own clock path; the top's repair allows for it at each
  partition's clock pin (a tenth of its latency), the views do not.
- The partitions' ECO and the top's routed repair each scan a net's wires
  for shapes below M5 inside a partition, in two forms (the ECO also measures
  detours).
- `signoff`'s `rtl` check of the top compares outputs only with scan off
  (`scan_en`, `test_mode` and the partitions' `scan_in` at 0), and leaves the
  eight `scan_out` outputs uncompared; the chains are checked by the
  project's own scan-shift simulation of every level.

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
| `make signoff` | every level to GDS side by side, a full `signoff run` of each as soon as its layout exists (three jobs at a time), the hand-off views, then the project's own checks; fails at the end if any failed. From a clean clone of commit 632ffe6 it took 4 h 13 min on 15 cores shared with the levels' release runs (2026-12-26, release 1.0). It exits 0 when every level's verdict is PASS or OPEN (all that failed is listed) |
| `make scan-shift-otdr_tone` (and the other levels), `make xcheck` | the scan shift through every chain, and the four-state reset simulation |
| `make check-targets`, `make flat-timing`, `make flat-timing-eco` | the targets that sign-off does not measure, and flat timing with the bus check, on the sign-off runs' exports or on the flow's own final databases |
| `make check-floorplan-otdr_tone` (and the other levels) | the floorplan and scan target check on a placed level |
| `make handoff`, `make check-handoff` | the hand-off views of every level with their manifest in `build/handoff`, and the check that loads them back |
| `make latency`, `make latency-netlist` | the bench that measures the fixed bus latencies at the registers, on the RTL and on the final netlists |
| `make image-routed-otdr_combiner`, `make image-routed-otdr_top` | the final layout pictures in `doc/images` |
| `make port-table` | the top's port table of the integration notes, from the final database |
| `python3 model/make_cases.py` | writes the bench's cases again |

The CI script (`.ci/run`, which installs its packages and calls `make test`)
took 18.1 minutes on a fresh clone of commit e8722bb with an empty `build/`
and an empty home folder, at low priority beside the routing of every level
(15 cores, 2026-12-26). The top bench's 12 runs took 42 to 46 s together on
that loaded machine, over the 40 s that `signoff` asks of a bench. `build/`
holds every result and may be a link to a cache folder. A stage reruns only
when the content of its inputs changes.
