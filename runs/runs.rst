Runs
====

Runs 1 to 15 were made on 2026-12-22 with ``make place-LEVEL`` or
``make check-floorplan-LEVEL``, which reach 5_dpl (detailed placement), with
ideal clocks. Runs 16 on were made on 2026-12-23 through GDS (8_eco) and judged
by a full ``signoff run``, whose worst setup at SS and hold at FF or SS they
give; DRC is the router's count of violations left. Timing is with 30 ps setup
and 8 ps hold uncertainty, 5% derates and 10% on the SRAMs. Figures through
the SRAMs rest on their typical-only view and are estimates. Overflow is the
total from a global route (M2 to M6, M7 at the top).

Runs 65 and 66 are the fifteenth round (record ``fifteenth_round``), made on
2026-12-27 in the fourteenth round's build folder: the top built again from
its clock tree at commit f553e92, whose long-leaf step also takes the
builder's H-tree leaves, judged by a full sign-off run with ``--record`` (65)
and one with ``--release`` (66), both SIGNOFF PASS.

Runs 62 to 64 are the fourteenth round (record ``fourteenth_round``), made
on 2026-12-27: ``make signoff`` in a clean clone of commit f8d3819 (the AXI
handshake mend) in an empty build folder, whose sign-off runs of the combiner
(62) and the tone (63) passed with every figure of runs 59 and 58, and whose
top stopped in its routed repair; the top's eco stage then ran again at commit f9bdcc6 in the same folder, and its sign-off run 64 failed the clocks check on clock slew at TT and the record check.

Runs 58 to 61 are the thirteenth round (record ``thirteenth_round``), made
on 2026-12-26 in the build folder of the twelfth round: the partitions'
sign-off runs again on runs 55 and 57's databases, whose exports flat timing
reads (58 tone, 59 combiner), and the top built from its routed ECO on, with
the guides of nets left without any (60, commit 17fecc8, which failed its
clock slew, record and pending-row checks) and with the reset synchronizers'
stages joined (61, commit ff0084d, with ``--record``).

Runs 55 to 57 are the twelfth round (record ``twelfth_round``), made on
2026-12-26 in a build folder that was empty at its start, on the RTL and flow
of commit 40abd52: full sign-off runs of the combiner (55) and the tone (56,
which failed its record check alone on a 2.4% longer wire, and 57, the same
with ``--record``). The top's routed repair stopped on an open net in that
build and has no sign-off run of this design.

Runs 52 to 54 are release 1.0 (record ``release``): one ``make signoff`` in a
clean clone of commit 632ffe6 in an empty build folder on 2026-12-26, whose
own sign-off runs are run 52 (combiner), 53 (tone) and 54 (top). Every
level's final DEF and netlist equal those of runs 50 and 51 byte for byte.

Runs 50 and 51 are the eleventh round (record ``eleventh_round``), made in
a copy of the clean rebuild's build folder: run 50 is the tone's sign-off on
run 48's layout with the tone's own bench, run 51 the top rebuilt from its
ECO on with the routed repair of commit 23db00e, each judged by a full
sign-off run with ``--record``.

Runs 46 to 49 are the tenth round (record ``tenth_round``). Run 46 is the top
built from its clock tree on in the clean clone of the closing rounds at commit
73f50fd, judged by a full sign-off run with ``--record``. Runs 47 to 49 are one
``make signoff`` in a clean clone of commit 73f50fd in an empty build folder,
fast-forwarded before the top's sign-off to commit f06669c, which changes only
the pending list and the figures record; the combiner's final database equals
run 42's byte for byte, the tone's DEF and netlist equal run 39's, and the
top's DEF and netlist equal run 46's.

Run 45 is the top of the ninth round (record ``ninth_round``), built from its
power grid on in the clean clone of the closing rounds at the flow of commit
06381b6 on the partitions of runs 39 and 42, and judged by a full sign-off run
with ``--record``.

Runs 37 and 38 have no sign-off run: they give the flow's own figures, run 37
after its clock tree (with the overflow of its first routing attempt) and run
38 after its ECO, in a session with both corners, where the register block's
``axi_clk`` paths read worse than one corner at a time reads them.

Each level's cell count is held against its planned size (tone 23,000,
combiner 19,000 plus 8 SRAMs). The RTL changed between the runs, and the
synthesized count is given for each.

===  ========  ============================  ======  =====  ======  =======  =====  ========  ===  =========  ====
run  level     change                        synth   stage  WNS     TNS      hold   overflow  DRC  cell area  util
                                             cells          (ps)    (ps)     (ps)                  (um2)      (%)
===  ========  ============================  ======  =====  ======  =======  =====  ========  ===  =========  ====
1    tone      first RTL, default adder map  34,981  5_dpl  -232.8  -78,948  +1.8   0         --   5,799.7    58.7
2    combiner  first RTL, default adder map  --      5_dpl  -75.9   -396.5   -9.4   not read  --   1,865.7    54.2
3    combiner  Kogge-Stone adder map         12,305  5_dpl  -1.6    -2.1     -10.7  0         --   1,923.0    54.7
4    tone      Kogge-Stone adder map         40,415  5_dpl  -10.1   -137.1   +1.9   0         --   6,196.4    57.0
5    combiner  repair growth 1.05            12,220  5_dpl  -0.3    -0.3     -10.5  0         --   1,917.3    52.0
6    tone      new RTL, repair growth 1.06   42,741  5_dpl  +39.6   0        +1.9   0         --   6,306.8    51.4
7    tone      repair growth 1.01            42,741  5_dpl  +31.3   0        +1.9   0         --   6,305.1    53.9
8    tone      new RTL                       37,782  5_dpl  +6.1    0        +1.8   0         --   5,608.4    53.9
9    top       placement, buffers unplaced   5,350   4_gpl  --      --       --     --        --   --         --
10   top       tone view with clock latency  5,350   5_dpl  +62.1   0        +2.1   0         --   883.1      3.3
11   top       ideal clocks in the views     5,350   5_dpl  +39.8   0        +2.1   0         --   884.2      3.3
12   top       rows cut, current views       5,128   5_dpl  +58.7   0        +2.3   0         --   826.5      2.9
13   tone      CODE_CHIPS 24, marker drain   39,148  5_dpl  +12.8   0        +1.9   0         --   5,702.2    53.8
14   combiner  supply and macro checks       12,220  5_dpl  -0.3    -0.3     -10.5  0         --   1,917.3    52.0
15   top       views of runs 13 and 14       5,179   5_dpl  +9.4    0        +3.5   0         --   856.7      --
16   tone      first routed pass, 92304e9    39,460  8_eco  +27.2   0        +11.4  0         0    6,064.8    57.0
17   tone      M5 0.312 um, e3e2f14          39,460  8_eco  -3.9    -3.9     -4.9   0         0    6,066.3    57.1
18   combiner  as run 17                     12,324  8_eco  +5.3    0        +8.3   0         6    2,194.1    58.1
19   combiner  SRAM stack gap, cdcf1d1       12,324  8_eco  -24.5   -24.5    +10.3  0         5    2,190.7    59.2
20   top       dry run, views of 17, 18      5,174   8_eco  -86.0   --       -505   0         0    1,181.4    --
21   top       views of runs 19 and 22       5,174   6_cts  --      --       --     --        --   --         --
22   tone      ECO with new cells, cdcf1d1   39,460  8_eco  -2.9    -2.9     +5.5   0         0    6,066.8    57.1
23   tone      latch sizing in ECO, 609d4f0  39,460  8_eco  -1.7    -1.7     +6.3   0         0    6,066.9    57.1
24   combiner  as run 23                     12,324  8_eco  +1.9    0        -3.8   0         4    2,193.1    59.2
25   top       tree by region, 609d4f0       5,462   8_eco  +31.0   0        +2.1   0         0    1,030.3    --
26   tone      lockup path sizing in ECO     39,460  8_eco  -8.6    -8.6     +6.3   0         0    6,067.0    57.1
27   combiner  SRAM clock copies in ECO      12,324  8_eco  -1.7    -1.7     +6.9   0         4    2,200.0    59.4
28   tone      rebuild, latch by scan_out    39,460  8_eco  +24.3   0        +11.7  0         0    6,080.2    57.2
29   combiner  rebuild, latches by flops     12,324  8_eco  -2.1    -2.1     +6.9   0         2    2,200.0    59.4
30   top       rebuild, M7 pairs, new ECO    5,462   8_eco  +17.9   0        -41.1  0         93   1,048.8    --
31   tone      make signoff, latch on leaf   39,460  8_eco  +28.7   0        +11.2  0         0    6,069.7    57.1
32   combiner  make signoff, as run 29       12,324  8_eco  -2.1    -2.1     +6.9   0         2    2,200.0    59.4
33   top       make signoff, AXI margin      5,462   8_eco  +19.0   0        -3.1   0         0    1,089.3    --
34   combiner  M5 4.32 um, leaves 30 um      12,324  8_eco  -11.6   -35.8    -16.9  0         1    2,204.0    59.5
35   top       supply, moves, views slew     5,462   8_eco  -18.1   -361.8   -0.2   0         0    1,182.8    --
36   tone      second floorplan, 81 um tall  39,460  8_eco  +23.9   0        +8.7   0         0    6,074.0    57.2
37   combiner  second floorplan, two bands   12,332  6_cts  -15.1   -29.5    +10.2  97        --   --         57.5
38   top       second floorplan, ECO fixes   5,393   8_eco  -94.9   -20,410  -8.2   0         0    1,247.9    --
39   tone      delay cells in hold repair    39,460  8_eco  +19.1   0        +6.6   0         0    6,061.7    57.0
40   combiner  mean channel 0.56             12,332  route  -96.9   -912.8   +10.8  17        9    --         --
41   top       early views, plain router     5,393   8_eco  -34.9   -3,245   +16.2  0         0    --         --
42   combiner  tree a column, M5 reserve     12,324  8_eco  +7.8    0        +15.0  0         0    2,127.8    57.3
43   top       early views, final in ECO     5,388   8_eco  -66.9   -116.3   -6.2   0         47   1,259.0    --
44   top       final views from floorplan    5,388   8_eco  +26.9   0        -9.2   0         0    1,243.1    --
45   top       trunks, straps, final repair  5,388   8_eco  -12.9   -81.5    +17.2  0         0    1,215.1    --
46   top       last session at SS, 240 ps    5,388   8_eco  +31.1   0        +17.2  0         0    1,230.6    --
47   combiner  clean rebuild, 73f50fd        12,324  8_eco  +7.8    0        +15.0  0         0    2,127.8    57.3
48   tone      clean rebuild, 73f50fd        39,460  8_eco  +19.1   0        +6.6   0         0    6,061.7    57.0
49   top       clean rebuild, 73f50fd        5,388   8_eco  +31.1   0        +17.2  0         0    1,230.6    --
50   tone      own bench, run 48's layout    39,460  8_eco  +19.1   0        +6.6   0         0    6,061.7    57.0
51   top       repeater loads before marks   5,388   8_eco  +31.1   0        +17.2  0         0    1,234.2    --
52   combiner  release 1.0, 632ffe6          12,324  8_eco  +7.8    0        +15.0  0         0    2,127.8    57.3
53   tone      release 1.0, 632ffe6          39,460  8_eco  +19.1   0        +6.6   0         0    6,061.7    57.0
54   top       release 1.0, 632ffe6          5,388   8_eco  +31.1   0        +17.2  0         0    1,234.2    --
55   combiner  shot boundaries, 40abd52      12,365  8_eco  +9.0    0        +12.0  0         0    2,165.1    58.2
56   tone      shot boundaries, 40abd52      39,886  8_eco  +28.2   0        +11.0  0         0    6,106.7    57.5
57   tone      run 56 with --record          39,886  8_eco  +28.2   0        +11.0  0         0    6,106.7    57.5
58   tone      run 57's layout, exports      39,886  8_eco  +28.2   0        +11.0  0         0    6,106.7    57.5
59   combiner  run 55's layout, exports      12,365  8_eco  +9.0    0        +12.0  0         0    2,165.1    58.2
60   top       guides for open nets          5,449   8_eco  +26.4   0        +13.9  0         0    1,288.0    --
61   top       synchronizer stages joined    5,449   8_eco  +28.9   0        +9.8   0         0    1,288.3    --
62   combiner  clean clone, f8d3819          12,365  8_eco  +9.0    0        +12.0  0         0    2,165.1    58.2
63   tone      clean clone, f8d3819          39,886  8_eco  +28.2   0        +11.0  0         0    6,106.7    57.5
64   top       AXI handshake, f9bdcc6        5,337   8_eco  +8.8    0        +16.9  0         0    1,250.1    --
65   top       axi_clk leaves cut, f553e92   5,337   8_eco  +28.0   0        +15.6  0         0    1,249.6    --
66   top       run 65 with --release         5,337   8_eco  +28.0   0        +15.6  0         0    1,249.6    --
===  ========  ============================  ======  =====  ======  =======  =====  ========  ===  =========  ====

Runs 39 to 41 are the seventh round; the record ``seventh_round`` gives the
changes and causes. Run 39 is the tone of ``make signoff`` in a clean clone
of commit 445ae02 in an empty folder (2026-12-24), judged by a full sign-off
run there and again from the working checkout at commit a972bd9 with the
lock compared; both passed with the same figures. The rest of that ``make
signoff`` was stopped in the combiner's detailed route, at the mean channel's
old width. Run 40 is the combiner at the wider channel (a clone of commit
a972bd9, 2026-12-25), given after its detailed route (the flow's figures,
with the overflow of its first global route and the router's violations
left); its ECO had not ended when the round closed.
Run 41 is the top from its floorplan through its ECO on the tone's views of
run 36 and combiner views written from the clock-tree database of a combiner
built with the delay cells (commits a503804 and 445ae02 for the top's own
stages); its figures are the flow's, in a session with both corners, where
the ``axi_clk`` group reads worse than one corner at a time reads it.

Run 42 is the eighth round (record ``eighth_round``): the combiner from its
clock tree on, with a tree for each register column, each SRAM on a clock
buffer of its own and an M5 reserve of 0.10 for the global router (commit
2f8ce2a), on run 40's placement, whose inputs that commit leaves unchanged;
a clone of the working tree, 2026-12-25. Its full sign-off run passed with
the lock compared (28 checks, the record among them, after a run with
``--record`` had written its figures).

Run 43 is the top placed, clocked and routed on combiner views written from
the clock-tree database of run 42's tree (``views_early``, outside the flow)
and the tone of run 39, with its ECO run again on run 42's final views
(commit 9feafd9, route at 4 threads and ECO at the committed 6), judged by a
full sign-off run with the lock compared: it failed (record
``eighth_round``). Its DRC column is the router's count of markers after the
ECO, all spacing of clock nets with a double-spacing rule to the rails, which
sign-off's routing check holds to the LEF's spacing and passed.

Run 44 is the same top built again from its floorplan on the final views of
runs 39 and 42, at commit a31ab9c with the committed settings (6 threads),
judged by a full sign-off run with the lock compared: it failed (record
``eighth_round``). The clean ``make signoff`` of the same inputs routed the
top to the same DEF.

Overflow was 0 on every layer wherever it was read, except in runs 37 and 40. The overflow report of
run 2 was lost to a fault in the flow's report step, which has since been
fixed, and its synthesized count was not kept.

Run 34 is the combiner built again from its power grid on, and run 35 the
top built again from its floorplan on, on the new views of both partitions,
each judged by a full sign-off run with the lock compared (2026-12-24, in the
working build); the record ``fifth_round`` gives the changes, the causes and
the trials. The supply drop and the clock slew pass at both levels; the top's
setup and signal slew are worse than in run 33, for the cause given there.

Runs 31 to 33 are one ``make signoff`` from a clean clone of commit 5b1cd0b
in an empty folder on 2026-12-24 (3 h 37 min end to end), with each level's
full sign-off run made again from the project's checkout at commit cf562f0,
where the lock is compared; the record ``fourth_round`` gives the changes,
causes and stage times. The tone passes sign-off (run 31). The combiner's
figures equal run 29's, since its inputs did not change.

Runs 28 to 30 are every level rebuilt from an empty build folder on
2026-12-24 with the flow of commit 2e8e88a, each judged by a full sign-off
run; the record ``third_round`` gives the changes, causes and stage times.
The combiner's two router markers remain after the ECO; the top's ECO left
93, and the sign-off DRC, on 173 of the top's 861 windows, found none of them
beside the 66 markers inside the combiner's SRAM that are listed as a limit of
the check.

Runs 26 and 27 are the partitions rebuilt from their routed databases with
the ECO of the record ``routed_eco``, on 2026-12-23, each judged by a full
sign-off run. The top's rebuild with that flow did not finish in the same
round, so run 25 is still the top's current state, on the partitions of runs
23 and 24.

Runs 23 to 25 were the state of every level, built from an empty
build folder on 2026-12-23 with the flow of commit 609d4f0 and judged by a
full sign-off run each. Run 25 is the first top built on the final partition
views; the record ``top_clock_tree`` gives its clock tree. The record
``first_signoff`` gives the diagnosis of runs 16 to 22. The top's utilization
is not given, because its core includes the partitions. Runs 13, 14 and 15
were the placed state at commit 2fed4ce.
Runs 5 and 8 were the state before the tone's RTL last changed. A later
change to the synthesis script made both rerun from synthesis, and all their
figures came out the same, so the flow repeats exactly at 4 threads. The stage
times of that rerun (seconds, both levels side by side) were:

========  =====  =========  ===  ===  =====
level     synth  floorplan  pdn  gpl  place
========  =====  =========  ===  ===  =====
tone      25     32         8    168  41
combiner  11     26         8    62   74
========  =====  =========  ===  ===  =====

The records beside this table give the decisions: ``adder_mapping``,
``utilization_growth``, ``combiner_floorplan``, ``tone_outline``,
``constraints_check`` and ``check_floorplan``.

Open points
-----------

* The top's supply drop reads 5.63% over the combiner (run 25), where the dry
  run passed, and the merged GDS has 66 M4 markers over the combiner. Neither
  is diagnosed.
* Clock slew at TT: 102.9 ps on 18 top pins and 82.3 ps on 78 combiner pins
  (limit 60). Upsizing the leaf drivers in the ECO made the combiner's worse,
  so the slew lies in the leaves' wires.
* The combiner's SRAM column cannot be crossed inside the reserved band (four
  M4 shorts), and the band's supply drop is 1.40% (run 24).
* The tone's scan_out[0] misses setup by 1.7 ps, and the combiner's hold at FF
  by 3.8 ps on two endpoints after the ECO's reroute.
* The tone's synthesized count (39,460) is 72% above its planned 23,000, and
  the combiner's (12,324 with its SRAMs) 35% below its planned 19,000.
