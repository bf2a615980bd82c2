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

![placed top](doc/images/otdr_top_placed.png)

The placed top (404.7 x 204.1 um): the combiner in the north-west, the four
tones in two rows and two columns, the bottom row mirrored, with the strips
and channels between them.

## State

This is a trial netlist: every level is synthesized and placed on its designed
floorplan at 1.0 GHz, and the testbench passes. Nothing is routed yet, so
nothing is signed off. The figures below come from commit 2fed4ce
(runs of 2026-12-22), placed with ideal clocks, setup at SS and hold at FF.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles per bin | at most 8 | 8 | bench `workload`, `signoff --only bench` |
| window bins missed | 0 | 0 | bench `workload` |
| bins aligned across tones | equal latency, at most 3 cycles each way | `MARKER_LATENCY` 36 (LT 32 + 4) in every shot, alignment error clear | bench `latency` |
| tone cells | 23,000 planned | 39,148 (CODE_CHIPS 24) | `make synth-otdr_tone` |
| combiner cells | 19,000 planned | 12,220 plus 8 SRAMs | `make synth-otdr_combiner` |
| top cells of its own | 11,000 planned | 5,179 | `make synth-otdr_top` |
| tone utilization | 54% | 53.8% | `make place-otdr_tone` |
| combiner utilization | 52% | 52.0% | `make place-otdr_combiner` |
| clk WNS at placement, tone | no worse than -50 ps | +12.8 ps (hold +1.9 ps) | `make place-otdr_tone` |
| clk WNS at placement, combiner | no worse than -50 ps | -0.3 ps (hold -10.5 ps at the SRAM inputs) | `make place-otdr_combiner` |
| clk WNS at placement, top | no worse than -50 ps | +9.4 ps (hold +3.5 ps) | `make place-otdr_top` |
| SLVT share | at most 25% | 0% at every level | placement reports |
| global-route overflow | none | 0 at every level | placement reports |
| `signoff --early` | pass | PARTIAL with lock, placement, sdc, constrained and exceptions passed, every level | `signoff run --early` on each placed database |
| outline | about 2:1 | 1.98:1 | `make place-otdr_top` |
| mutants caught | 85% all, 70% control | tone, combiner and top pass | `signoff --only mutants` |

The locked sign-off limits are in `signoff/*.limits.toml`. The run table and
the records of the runs that decided something are in `runs/`.

### Closed

- Specification, interface and review table in `doc/`, and the bit-exact
  reference model in `model/` with its generated cases in `tests/cases/`.
- RTL of every unit at full size, pipelined for 1.0 GHz at SS.
- Top-level testbench (11 runs, about 40 s) and a short tone bench. Both pass.
- Constraints per level and mode, and the flow through detailed placement for
  every level, with partition views written one corner per session.

### Open

- Clock trees, scan stitching, hold repair, routing, GDS and the full sign-off
  run of every level.
- The tone is 1.6 times its planned size even at 24 chips (the specification,
  section Levels, gives the cause). The combiner is below its plan.
- The combiner misses hold at its SRAM inputs before the clock tree (the
  macros want 50 ps of hold).
- The area south of the combiner in the top holds no cells, because the
  combiner is one SRAM high. A taller, narrower combiner would give it back.
- Gate-level simulation, coverage, flat timing, the bus plan and IR drop have
  not been run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys (with read_slang), OpenROAD, OpenSTA, Verilator and Icarus Verilog, with
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Python 3 with
numpy runs the model, and pytest its tests.

## Use

| command | does |
|---|---|
| `make test` | the test command: model tests, lock, design, bench and mutants of every level, the tone flow through global placement with its checks, and `signoff --early` on every level |
| `make place-otdr_top` | every level from synthesis to detailed placement, partition views included |
| `make check-floorplan-otdr_tone` (and the other levels) | the floorplan and scan target check on a placed level |
| `python3 model/make_cases.py` | writes the bench's cases again |

`make test` took 16.5 minutes on a fresh clone with an empty `build/`
(15 cores, 2026-12-22, commit 378b404). `build/` holds every result and may be a
link to a cache folder. A stage reruns
only when the content of its inputs changes.
