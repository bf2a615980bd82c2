Fourth round: make signoff from a clean checkout
================================================

``make signoff`` was run once, end to end, on a fresh clone of commit 5b1cd0b
in an empty folder on 2026-12-24, on the 15 cores of the build machine with
nothing else running. It built every level to GDS, ran a full ``signoff run``
of each, the partitions as soon as their views existed and beside the top's
build, and then the project's own checks. While the top routed, the clone was
brought forward to commit cf562f0, which changed only the pending list and
the reserved M6 check (below); no flow file changed, so no stage ran again,
and the project's checks ran at cf562f0.

=========================  ========================
started                    2026-12-24 04:50:12 UTC
ended                      2026-12-24 08:27:31 UTC
run time                   3 h 37 min
exit                       failed (2), as it must while a level misses
=========================  ========================

The clone has no lock folder beside it, so the runs inside ``make signoff``
read the lock check as not applicable. Each level's run was therefore made
again from the project's own checkout on the same build, where the lock is
compared, and those runs are recorded: run 31 (tone), 32 (combiner) and 33
(top).

Stage times
-----------

Seconds, as ``flow/stage.sh`` printed them; the two partitions were built side
by side (6 and 8 router threads), the top beside the partitions' sign-off
runs (4 jobs each).

========  =====  =========  ===  ===  =====  ===  =====  ====  =====  ===
level     synth  floorplan  pdn  gpl  place  cts  route  eco   views  gds
========  =====  =========  ===  ===  =====  ===  =====  ====  =====  ===
tone      31     35         36   237  93     125  3269   1540  82     7
combiner  14     30         12   69   277    44   3417   1812  52     6
top       7      13         43   --   299    238  1882   1258  --     12
========  =====  =========  ===  ===  =====  ===  =====  ====  =====  ===

The sign-off runs inside ``make signoff`` took 34 minutes (tone, done 06:55),
14 minutes (combiner, 06:41) and 41 minutes (top, 08:14, drc 2,795 s of it);
the project's checks took 13 minutes. The combiner's results equal those of
run 29 to the last digit: its inputs had not changed, and the flow repeats at
a fixed thread count.

Changes of this round and what they gave
----------------------------------------

==========================================  ================================  ================================
change                                      before (run)                      after (run)
==========================================  ================================  ================================
tone: closing latches on a leaf of clk      115.8 ps clock slew at TT on      36.8 ps worst clock slew, port
(``flow/clock_tree.tcl``)                   ``scan_lockup_0_1494`` (28)       skew 29.3 ps at SS (31)
top: ``test_mode`` buffered at placement    963 ps slew at SS, unbuffered     no ``test_mode`` pin over the
(``flow/place_otdr_top.tcl``)               (30)                              limit (33)
top: divider branch ends beside the flop    126.5 ps clock slew at TT on      the divider passes; branches
(``flow/clock_tree_otdr_top.tcl``)          the divider flop (30)             balanced at 550 to 588 ps (33)
top: AXI hold repaired with 60 ps more      hold -41.1 ps at FF on            every AXI input meets hold (33)
uncertainty (``CTS_AXI_HOLD_EXTRA``)        ``s_axi_wdata[20]`` (30)
top: router violations after the ECO        93 (30)                           0 (33)
==========================================  ================================  ================================

The latches stand 31 to 36 um from the leaf buffer that they joined, and the
tone's full run now passes (run 31). Moving the divider flop and its select
gate to the hub was tried first, on the placed top, and dropped: the select
gate's north region of ``axi_clk`` then measured 708 ps before balance, and
the hub's other branches took up to 15 delay buffers each to match it.

Causes found and not yet mended
-------------------------------

Top, signal slew. The ten pins over 320 ps at SS (worst ``output1904/A``,
443.1 ps) sit on buffers that the routed ECO's ``repair_design`` added: the
legalizer moved them off the partitions, where they were first dropped, to
the nearest rows, in channel c at x 275.2 um. ``wire3615`` there drives
``output1904`` at 150.0 3.2 um, and ``wire3604`` drives ``_5080_`` at 146.0
15.1 um, each over 120 um of wire. The placement stage limits this
displacement and the ECO does not.

Top, clock slew. The nine pins over 60 ps at TT (worst
``station_data[238]``, 97.9 ps) are on ``clknet_leaf_7_clk_north``, whose 21
sinks spread over 111 um of the 10.8 um high north strip; its driver stands
90 um from the farthest sink. The tree builder's cluster diameter does not
hold in that strip.

Top, hold. One endpoint misses: ``adc_y[14]`` to ``sample_y[14]``, -3.1 ps at
FF and SS in the functional mode.

Top, supply drop. 4.50% on VDD and 4.35% on VSS (limit 2.0%). On a 25 um grid
the drop of run 30 was 18 to 31 mV in channel a beside the combiner's east
edge and at the combiner's centre on both rails, and under 10 mV nearly
everywhere else: the combiner draws 56.4 mW of the top's 107.4 mW, and the
drop analysis feeds it through its M6 pins.

Flat timing. The configuration bus of the far column misses setup at SS by
74.8 ps (``cfg_nco_step[104]`` to ``u_tone3/nco_step[8]``), where the top's
own run, on the partitions' timing views, reads +300 ps on the same path at
TT and passes at SS. The cause is not yet found; run 30's flat timing, on the
flow's own extraction, had every segment met.

Checks not exercised
--------------------

* No ECO needed a router retry in this round, so the retry's new congestion
  report path was not exercised.
* The reserved M6 check's new verdict on the pin clearance (at most 1 um) has
  no planted fault of its own; the planted wire over each partition still
  fails the check.
