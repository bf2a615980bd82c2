Runs
====

Every run below was made on 2026-12-22 with ``make place-LEVEL`` or
``make check-floorplan-LEVEL``, which reach 5_dpl (detailed placement). Timing
is with ideal clocks, setup at SS and hold at FF, with 30 ps setup and 8 ps
hold uncertainty, 5% derates and 10% on the SRAMs. Figures through the SRAMs
rest on their typical-only view and are estimates. Overflow is the total from
a global route of the placed database (M2 to M6, 0.25 adjustment). No run has
been detail-routed, so no DRC count exists yet.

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
===  ========  ============================  ======  =====  ======  =======  =====  ========  ===  =========  ====

Overflow was 0 on every layer wherever it was read. The overflow report of
run 2 was lost to a fault in the flow's report step, which has since been
fixed, and its synthesized count was not kept.

Runs 13, 14 and 15 are the current state, all three from commit 2fed4ce
(``make place-otdr_top``, which rebuilds every level in order). The top's
utilization is not given, because its core includes the partitions.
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

* The tone's synthesized count (39,148 in run 13) is 70% above its planned 23,000. The
  combiner's (12,220 with its SRAMs) is 36% below its planned 19,000.
* Hold at FF fails only at the SRAM inputs of the combiner (-10.5 ps worst,
  -1,969.6 ps total), against the macros' 50 ps hold time. Hold is not
  repaired before the clock tree, so this is expected to close there.
* The combiner's worst setup path (-0.3 ps) is one step of the divider, from
  ``u_divider.partial[2]`` back to itself through 19 cells.
* The tone's worst setup path (+12.8 ps in run 13) runs from ``rst_n`` to the
  enable of a CIC clock gate, inside the port budget.
* Scan chains are not stitched, so shift-mode timing covers the scan enable
  and clock gates but no chain.
