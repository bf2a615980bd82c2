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

The routed top of run 65, the current design (373.4 x 185.8 um): the
combiner at the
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

**The current design is signed off at every level, with flat timing, but not
from one clean rebuild (record `runs/fifteenth_round.rst`).** `make signoff`
in a clean clone of commit f8d3819 in an empty build folder, on 2026-12-27,
built both partitions of the current design and passed their full sign-off:
run 62 (combiner) and run 63 (tone), with every figure of runs 59 and 58. In
the same build folder the top was built again from its clock tree at commit
f553e92, and its full sign-off run 65, with `--record`, gave SIGNOFF PASS (28
checks; the clone has no lock to compare, and the lock check passes in the
working tree). Flat timing on the exports of runs 62, 63 and 65, the hand-off
and its check, and every project check of `make signoff` passed on that
build, the flat timing's refusal target once its planted constraint was
mended (commit bfdb4e2). Later commits change only documents and records. The
sign-off pending list (`signoff/pending`) is empty.

| level | die, core (um) | utilization at placement, final | full sign-off run | release bars |
|---|---|---|---|---|
| `otdr_tone` | 136.8 x 81.0, 134.7 x 78.8 | 53.9%, 57.5% | **PASS**, 26 checks (run 63, clean clone of f8d3819, lock not applicable there; run 57 with `--record`) | **PASS**, 27 checks: mutants 100% of all and 90% of control, lines and branches 100% |
| `otdr_combiner` | 65.1 x 172.8, 63.0 x 170.6 | 52.4%, 58.2% | **PASS**, 27 checks (run 62, clean clone of f8d3819, lock not applicable there) | **PASS**, 28 checks: mutants 93.3% and 85%, lines 99.5%, branches 98.4% |
| `otdr_top` | 373.4 x 185.8, 371.2 x 183.6 | not a target (its core includes the partitions) | **PASS**, 28 checks (run 65, with `--record`, lock not applicable in the clone) | **PASS**, 29 checks (run 66, run 65's layout with `--release`, lock not applicable in the clone): mutants 86.7% of all and 95% of control, lines 99.6%, branches 99.1% |

The partitions' figures below come from runs 62 and 63, which repeat those of
runs 58 and 59; the top's, flat timing's and the hand-off's come from run 65
and the project's checks on its build (record `runs/fifteenth_round.rst`).

| target | specification | measured | source |
|---|---|---|---|
| throughput, cycles per bin | at most 8 | 8 | bench `workload` (top bench), run 65 |
| window bins missed | 0 | 0 | bench `workload`, run 65 |
| bins aligned across tones | equal latency | `MARKER_LATENCY` 36 in every shot, also after markers 3 and 13 cycles apart | benches `latency` and `cut`, run 65 |
| ADC pins to tone input registers | 3 cycles, equal for all tones | 3 for every tone, on the RTL and on the final netlists | `make latency`, `make latency-netlist` |
| tone output to combiner input registers | at most 3, equal for all tones | 2 for every tone, one bin's results together, on the RTL and on the final netlists | `make latency`, `make latency-netlist` |
| die area | at most 72,000 um2 | 69,355 um2 | sign-off, run 65 |
| width over height | about 2 | 2.01 | `make check-targets` |
| plain channels and uncovered core | at most 12 um | 10.8 um widest uncovered region, 11.9 um across the channel east of the combiner | `make check-targets` |
| setup, tone | 0 or better | +28.2 ps | sign-off, SS, run 63 |
| hold, tone | 0 or better | +11.0 ps | sign-off, FF, run 63 |
| setup, combiner | 0 or better | +9.0 ps (estimate) | sign-off, SS, run 62 |
| hold, combiner | 0 or better | +12.0 ps (estimate) | sign-off, FF, run 62 |
| setup, top | 0 or better | +28.0 ps | sign-off, SS, run 65 |
| hold, top | 0 or better | +15.6 ps | sign-off, FF, run 65 |
| static IR drop | 1.0% per partition, 2.0% top | tone 0.65%, combiner 0.80%, top 1.10% | sign-off, runs 63, 62 and 65 |
| clock slew at TT | at most 60 ps | tone 39.9 ps, combiner 39.5 ps, top 38.5 ps | sign-off, runs 63, 62 and 65 |
| port skew, top | at most 50 ps | `clk` 11.4 ps; `axi_clk` 22.7 ps, against its own 100 ps | sign-off, run 65 |
| slew at SS, top | at most 320 ps | met on every pin (worst 271 ps) | sign-off, run 65 |
| clock skew, combiner | none set | 97.0 ps | sign-off, run 62 |
| power | none set | tone 15.5 mW, combiner 56.5 mW, top 122.0 mW | sign-off, runs 63, 62 and 65 |
| SLVT share | at most 25% | 0% at every level | `make check-targets` |
| M6 kept over partitions | a third | every top M6 wire over a partition lies in its bands | `make check-targets` |
| coverage, mutants | 90%; 85% all, 70% control | passed at every level; lines 99.5% or more, branches 98.4% or more; mutants of all and of control: tone 100% and 90%, combiner 93.3% and 85%, top 86.7% and 95% | runs 63, 62 and 65, and the release runs |
| flat timing | met at SS and FF in both modes | func: setup +3.3 ps at SS, hold +31.4 ps at SS and +11.0 ps at FF; shift, with the registers behind the tones' clock gates timed: setup +896.2 ps at SS, hold +11.0 ps at FF | `make flat-timing` on runs 62, 63 and 65 |

A figure marked as an estimate rests on the SRAMs' typical-only timing views
with a 10% derate (specification, Memories).

The locked sign-off limits are in `signoff/*.limits.toml`. They add the
specification's SRAM power (5 and 2 mW) to the 2.8 mW that the kit's model of
each SRAM already gives, so the drop checks see 50.6 mW of SRAM power in the
combiner where the specification assumes 28 mW. The run table and the records
of the runs that decided something are in `runs/`; the bus plan
(`doc/bus_plan.rst`) gives each segment's repeaters, layers and slacks from
run 65 and flat timing on runs 62, 63 and 65. The integration notes are in
`doc/integration.rst`, with the port table of run 65.

### Hand-off

`make handoff` writes into `build/handoff`, from the final databases: the
top's GDS with both partitions' GDS merged, and each partition's GDS; a LEF
abstract of `otdr_tone`, `otdr_combiner` and `otdr_top`; Liberty timing views
of each level at SS, TT and FF, each written in a session of its own from
constraints without driving cells; each level's Verilog netlist with and
without supply pins; SPEF of each level at each corner; and the constraints
of each level and mode, the partitions' with their budgets. Its manifest
gives each file's size, SHA-256, run and commit; release 1.0's is committed as
`runs/release_manifest.tsv`. `make check-handoff` reads the views back in
fresh sessions: the LEFs with the kit's, the top timed from the partitions'
views against flat timing, and the GDS cell names and sizes against the LEFs.
On the build of runs 62, 63 and 65 the hand-off was written and its check
passed, with the top timed from the partitions' views at setup +28.0 ps at SS
and hold +15.6 ps at FF, where flat timing reads +3.3 and +11.0 ps. That
hand-off is not a release, so its manifest is not committed.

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
- Flat timing at SS and FF in both modes, and every bus segment, in release
  1.0 and on runs 62, 63 and 65.
- Hand-off views with their manifest, loaded back by `make check-handoff`.
  On runs 62, 63 and 65 the top timed from the partitions' views reads setup
  +28.0 ps at SS and hold +15.6 ps at FF where flat timing reads +3.3 and
  +11.0 ps (Open gives the worst setup path).
- Latency evidence: `make latency` on the RTL and `make latency-netlist` on
  the final netlists of runs 62, 63 and 65 give 3 cycles from the ADC pins to
  every tone's input register and 2 from every tone's output register to the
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
- AXI handshakes (record `runs/fourteenth_round.rst`): the slave's register
  writes, write responses, read responses and trace-read starts act only at
  the transfer's handshake. The top bench's run `reset_axi` cuts a write, a
  START, a register read and a trace read before their handshakes with
  `axi_aresetn`; it fails on the RTL before the mend (35 errors) and passes
  now. The top of the mended RTL is signed off in run 65.
- The top's `axi_clk` tree (record `runs/fifteenth_round.rst`): the forwarded
  clock's output buffer made the tree builder split the north region into a
  macro tree and an H-tree of registers without clusters, one of whose leaves
  had its driver 45 to 82 um from its 15 pins (clock slew at TT 97.0 ps in
  run 64). The tree script's long-leaf step now takes every leaf net of the
  builder and counts the driver in a leaf's span: 38.5 ps in run 65.
- The top of the design before the AXI mend (record
  `runs/thirteenth_round.rst`): a net that an earlier session of the routed
  repair left with neither wires nor guides gets guides over its pins ahead of
  each route (the open net of the twelfth round), and each reset
  synchronizer's first stage is moved beside its second stage, which took the
  top's clock slew at TT from 64.0 to 45.9 ps.

### Open

- The far result buses (`result.combiner2` and `result.combiner3`) carry
  about 60% of their wire on M2 to M4 (bus plan, Repeaters and layers) where
  the bus plan routes them in the reserved M6 bands; the flow gives them no
  layer assignment. Timing and slew are met with them as routed.
- No `make signoff` of the current commit has run from a clean clone to its
  end. The partitions of runs 62 and 63 come from such a run of commit
  f8d3819, whose partitions are those of the current commit; the top was then
  built again from its clock tree in the same build folder (run 65).
- The flat timing's worst setup path at SS, +3.3 ps, runs from the top's
  `register_rst_n` to the reset register behind `u_tone3`'s `rst_n` pin,
  where the top's sign-off, timed from the tone's view, reads +55.1 ps at
  that pin: the tone's view is about 52 ps optimistic on its reset input at
  SS. In flat timing the reset reaches the pin with 98.6 ps of slew, and the
  tone's hold delay cell behind the pin takes 110.3 ps. The view's checks are
  scalars taken at an ideal edge, and its input hold checks leave out the
  derate on the tone's clock path (item below); whether its setup checks do
  too, and how much of the 52 ps each cause gives, was not measured. The
  flat figure meets the target.
- The placement script does not keep a reset synchronizer's stages together:
  it pulled each first stage to its port in the thirteenth round's build and
  left them 6.0 and 6.5 um from their second stages in the fourteenth's. The
  routed repair joins stages 20 um or more apart.
- The routed repair's second route, for nets that left wires below M5 inside
  a partition, destroys their wires, but the incremental global route does
  not count that as a change, so the router draws them again on their old
  guides: in run 65, 50 of the 53 nets kept such wires. Sign-off's DRC and
  LVS pass with them.
- Two control mutants of the tone survive its own bench: a comb gate's
  reset term in `tone_cic.sv`, whose registers feed a difference that runs
  down to zero in reset anyway, and `strobe_age` without its reset, which the
  ring refills before any marker's first result can leave. No check at the
  ports can tell either apart (`runs/mutants.rst`, `runs/twelfth_round.rst`).
  Five mutants drawn at the top survive its bench for the same reason, one of
  them a bit of a tone's NCO that reaches no output (`runs/mutants.rst`).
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
took 23.6 minutes on a fresh clone of commit 2cfba8d with an empty `build/`
and an empty home folder, on 15 otherwise idle cores (2026-12-27). The top bench's 12 runs took 46 s together
in the top's function run on the current RTL, over the 40 s that `signoff`
asks of a bench. `build/`
holds every result and may be a link to a cache folder. A stage reruns only
when the content of its inputs changes.
