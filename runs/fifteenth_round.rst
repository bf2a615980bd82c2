Fifteenth round: the top's axi_clk leaf
========================================

This round mends the top's clock tree, whose sign-off on the current RTL (run
64) failed its clock slew on one leaf of the ``axi_clk`` tree, and signs the
top off. Every run below was made on 2026-12-27, in the build folder of the
fourteenth round, whose partitions (runs 62 and 63) are unchanged.

The leaf
--------

The forwarded clock's output buffer (``output2006``, which drives
``axi_aclk``) lies in the north strip, so the tree builder took the north
region of ``axi_clk`` as a net with one macro sink and split it into a macro
tree and a register tree::

    [INFO CTS-0011]  Clock net "axi_clk_north" for macros has 1 sinks.
    [INFO CTS-0011]  Clock net "axi_clk_north_regs" for registers has 112 sinks.

The register tree was built as a plain H-tree of three levels over a region
87 um wide and 6 um high, with no sink clusters (no ``CTS-0019`` line, and
"Leaf buffers 0", "Average sink wire length 65.94 um" in its summary). Its
leaf nets are named ``clknet_<level>_<index>__leaf_axi_clk_north_regs``, and
the tree script's long-leaf step took only nets named ``clknet_leaf_*``, so
it passed them by. A session on the tree database of run 64 read:

========================================  ====  =================  ====================
leaf net                                  pins  span of the pins   span with the driver
========================================  ====  =================  ====================
``clknet_3_2__leaf_axi_clk_north_regs``   11    57.5 um            57.5 um
``clknet_3_3__leaf_axi_clk_north_regs``   15    36.3 um            81.2 um
========================================  ====  =================  ====================

Every other leaf of the top lay within 40 um with its driver, or had been
cut. The second leaf's driver stood at x = 94 um and its pins from 140 to 176
um, which gave run 64's 97.0 ps of clock slew at TT.

The long-leaf step now takes every tree net whose name holds ``leaf_`` and
measures the span of its pins together with its driver (commit f553e92). A
leaf over ``CTS_LEAF_SPAN`` (40 um) is cut as before, and a leaf of one group
gets its driver moved to the group's centre. In the new tree::

    leaf clknet_3_2__leaf_axi_clk_north_regs: 11 pins over 57.5 um, cut into 2 groups
    leaf clknet_3_3__leaf_axi_clk_north_regs: 15 pins over 81.2 um, cut into 1 groups
    leaf clknet_1_0__leaf_axi_clk_channel_b: 9 pins over 60.8 um, cut into 2 groups
    leaf copies: 10

The third net is the H-tree's top level in channel ``b``, whose loads are
the builder's leaf buffers; the step now cuts it too.

Build
-----

The top ran again from its clock tree stage at commit f553e92 (``make
gds-otdr_top``; synthesis, floorplan, grid and placement were kept). Stage
times: cts 352 s, route 1,941 s, eco 6,675 s. The eco stage's routed repair
took two detailed routes, the second of 325 nets with 0 router violations,
and ended::

    round 5, func mode, after: ss setup 17.4 ps, hold 39.3 ps (tns 0.0); ff setup 364.9 ps, hold 15.6 ps (tns 0.0), slew misses 0
    round 6, func mode at SS, before: ss setup 28.0 ps, hold 39.3 ps (tns 0.0), slew misses 0
      no miss left, outputs kept

Run 65
------

Run 65 is the top's full sign-off on that layout with ``--record``, started
at 09:15 UTC and ended at 09:39 UTC (``-j 14``, DRC 1,429 s)::

    PASS  clocks       13 of 13 items passed, 83 s
    PASS  drc          3 of 3 items passed, 1429 s
    SIGNOFF PASS otdr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check has nothing to compare in the clone; ``signoff run --only
lock`` passes at every level in the working tree. The clock slew at TT reads
38.5 ps, worst at ``cfg_window[20]``, and ``clknet_3_3__leaf_axi_clk_north_regs``
now has its BUFx12 driver at x = 165.7 um among its pins (139.7 to 176.0 um).

=======================  =================  =================  =================
figure                   run 61             run 64             run 65
                         commit ff0084d     commit f9bdcc6     commit f553e92
=======================  =================  =================  =================
RTL                      before AXI mend    current            current
setup slack, SS (ps)     +28.9              +8.8               +28.0
hold slack, FF (ps)      +9.8               +16.9              +15.6
clock slew at TT (ps)    45.9               97.0               38.5
mean clk arrival, SS     609.8              557.8              559.9
synthesized cells        5,449              5,337              5,337
cell area (um2)          1,288.3            1,250.1            1,249.6
wire length (um)         165,041            not kept           163,325
static drop (%)          1.10               1.10               1.10
power (mW)               122.0              122.0              122.0
verdict                  PASS               FAIL               PASS
=======================  =================  =================  =================

Run 65's worst setup path at SS is inside the top's shot sequencer
(``u_sequencer.period_count[3]`` to ``u_sequencer.triggers_left[5]``); its
worst hold at FF, +15.6 ps, is a scan hop between two ``recent_marker`` flops
of the sequencer. The record ``runs/signoff.csv`` holds run 65's figures.

Run 66 is a second full sign-off of the same layout with ``--release``, in a
folder of its own, beside the project checks (``-j 8``)::

    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    lines pass 99.57 % (at least 90), 927 of 931 covered
    branches pass 99.096 % (at least 90), 329 of 332 covered
    SIGNOFF PASS otdr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its five survivors are the ones that the fourteenth round's function run
left, of the kinds that the record Mutants lists: ``u_reset.block_sync_n``
held at 1 in the logic of ``register_rst_n``, the NCO's low odd bit, a clock
gate's clock inverted, and the trace bridge's in-flight flag (twice).

Checks on the build
-------------------

After run 65 the rest of ``make signoff`` ran in the same build folder by
hand, in its order: ``make handoff``, then ``make project-checks``, whose
targets passed except ``flat-timing-refuses``:

==================================  ==========================================================
check                               result
==================================  ==========================================================
``make flat-timing``                func: setup +3.3 ps at SS, hold +31.4 ps at SS and +11.0
                                    ps at FF; shift: setup +896.2 ps at SS, hold +11.0 ps at
                                    FF; every bus segment met
``make check-handoff``              the top from the partitions' views: setup +28.0 ps at SS,
                                    hold +15.6 ps at FF
``make check-targets``              outline 2.01, SLVT 0%, reserved M6 bands clear
``make scan-shift-otdr_top``        8 chains of 3,324 to 3,534 flops, 0 mismatches
``make latency-netlist``            3 cycles to every tone, 2 to the combiner, skew 0
``make flat-timing-refuses``        failed on one plant, then passed at commit bfdb4e2 (below)
the partitions' scan shift,         pass
``xcheck``, the other refusals,
``latency``,
``check-floorplan-otdr_combiner``
==================================  ==========================================================

``runs/flat_timing.rst`` is that run's record. It names "commit f553e92 with
local changes": the clone's changes were the figure record
(``runs/signoff.csv``) and the layout picture, which no check reads.

The worst flat setup path runs from the top's ``register_rst_n`` to
``u_tone3/reset_n``, +3.3 ps at SS, where the top's sign-off, timed from the
tone's view, reads +55.1 ps at ``u_tone3/rst_n``. ``make check-handoff`` finds
the same on the two far tones::

     flat   views  path
      3.2    55.1  register_rst_n$_SDFFE_PP0P_ to u_tone3/reset_n$_DFF_P_
     10.1    61.9  register_rst_n$_SDFFE_PP0P_ to u_tone2/reset_n$_DFF_P_

A flat session of the same exports at SS (``report_checks -fields {slew
cap}`` on that endpoint) shows the reset reaching the tone's pin with a slew
of 98.6 ps, and, inside the tone, a hold delay cell and a port buffer before
the register::

     Cap   Slew  Delay   Time   Description
    12.8   76.6   68.3 1278.7 ^ place1276/Y (BUFx3_ASAP7_75t_R)
           98.6   22.4 1301.2 ^ u_tone3/hold2558/A (HB4xp67_ASAP7_75t_R)
     0.6   30.9  110.3 1411.4 ^ u_tone3/hold2558/Y (HB4xp67_ASAP7_75t_R)
     4.6   41.2   46.0 1457.5 ^ u_tone3/input2184/Y (BUFx2_ASAP7_75t_R)
           41.8    3.0 1460.5 ^ u_tone3/reset_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The view gives ``rst_n`` a scalar setup check (-86.9 ps rising), taken at an
ideal edge, so the slower edge at the pin is not seen. The views' input hold
checks are known to leave out the derate on the partition's clock path
(README, Open); whether the setup checks do too, and how much of the 52 ps
each cause gives, was not measured.

Flat timing's refusal
---------------------

``make flat-timing-refuses`` failed on its fourth plant, ``adc_marker``
without an input delay. The plant appended ``unset_input_delay`` to the
functional SDC, and the SDC helper of the installed ``signoff`` (1.6d) now
stops there, before the flat session's own check could refuse it::

    Error: flat_timing.tcl, 177 adc_marker already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

The flat session still failed on the planted SDC, but not for the reason that
the target requires. The plant now leaves ``adc_marker`` out of the ADC
inputs' port list (commit bfdb4e2), and the target, run again on the same
build, passed with every plant refused for its own reason::

    Error: flat_timing.tcl, 367 flat timing func SS fails: check_setup found 1 unexpected lines, such as '  adc_marker', in build/flat/refuses/unset/func_SS/check_setup.rpt

CI
--

``.ci/run`` on a fresh clone of commit f553e92, with an empty build folder
and an empty home folder, at low priority beside the top's detailed route:
passed in 1,707 s (28.5 minutes). On a fresh clone of commit 2cfba8d (the
refusal target and the documents), with the machine otherwise idle, it passed
in 1,413 s (23.6 minutes).

Not done
--------

This is not one ``make signoff`` from a clean clone: the partitions come from
the clean clone of commit f8d3819 (fourteenth round), whose partition RTL and
flow equal this commit's, and only the top's stages from its clock tree on
ran again here. The hand-off and the project checks were started by hand in
the order that ``make signoff`` gives them. The tone's view reads about 52 ps
more setup slack on its reset input than flat timing; the parts of that
figure were not measured. The placement script still does not keep a reset synchronizer's
stages together, and the routed repair's second route left 50 of 53 nets
with wires below M5 inside a partition (DRC and LVS pass). No locked limit
was found to misstate the requirements.
