Third round: every level rebuilt from an empty build folder
===========================================================

Every level was built again from an empty ``build/`` on 2026-12-24, with the
stage targets (``make views-LEVEL gds-LEVEL`` for each partition, then ``make
gds-otdr_top``), the two partitions side by side at 8 router threads each. The
partitions are runs 28 (tone) and 29 (combiner), the top is run 30. Each was
judged by a full ``signoff run``.

==========================  ===========================  ===========================
figure                      previous round               this round
==========================  ===========================  ===========================
tone setup at SS            -8.6 ps, scan_out[0] (26)    +24.3 ps (28)
tone hold                   +6.3 ps (26)                 +11.7 ps (28)
tone clock slew at TT       passed (26)                  115.8 ps on 1 pin (28)
combiner setup at SS        -1.7 ps, 1 endpoint (27)     -2.1 ps, 1 endpoint (29)
combiner hold               +6.9 ps (27)                 +6.9 ps (29)
combiner routing markers    3 shorts, 1 spacing (27)     1 short, 1 spacing (29)
combiner clock slew at TT   80.2 ps on 9 pins (27)       80.0 ps on 9 pins (29)
combiner drop               1.47% VDD, 1.33% VSS (27)    1.47% VDD, 1.33% VSS (29)
combiner slew over 320 ps   2 pins, 372 ps (27)          2 pins, 358.5 ps (29)
==========================  ===========================  ===========================

Stage times
-----------

Times are those that ``flow/stage.sh`` printed, in seconds, with the tone and
the combiner built at the same time on the 15 cores.

========  =====  =========  ===  ===  =====  ===  =====  ====  =====  ===
level     synth  floorplan  pdn  gpl  place  cts  route  eco   views  gds
========  =====  =========  ===  ===  =====  ===  =====  ====  =====  ===
tone      23     29         24   167  89     99   2566   1165  75     7
combiner  11     33         12   64   224    52   3131   1415  38     3
========  =====  =========  ===  ===  =====  ===  =====  ====  =====  ===

The tone was built twice from its placement with the same inputs, and the
second build gave the same ECO report to the tenth of a picosecond: the flow
repeats at a fixed thread count.

Tone: closing latch by the scan_out pin
---------------------------------------

The tone's ``scan_out[0]`` had missed its 250 ps functional budget (-8.6 ps in
run 26), because the chain's closing latch stood by the chain's last flop and
the wire across the block lay between the latch and the port. Scan stitching
now places a partition's closing latch by its ``scan_out`` pin where
``SCAN_LATCH_AT_PORT`` is 1. In the tone's ECO the four latch-to-port paths
then read +112.6 to +119.9 ps, and sign-off reads setup +24.3 ps at SS over
the whole tone.

The move has a cost that sign-off found: the latch keeps the clock net of the
flop before it. For chain 0 that is a gated net of the ``stream_path[1]``
correlator, whose driver, a BUFx16f, stands 114 um from the latch, and the
latch's clock pin reads 115.8 ps of slew at TT. The latch needs the ungated
clock from a leaf near the pin; that change was made in the fourth round
(record Fourth round).

Combiner: closing latches kept by the flops
-------------------------------------------

With the same placement of its closing latches, the combiner's routing stage
stopped twice with signal 11 in ``repair_timing``, inside the router's pin
access, which the global route's incremental update calls. Four variants were
run from the same clock tree (``6_cts.odb``) up to the end of the repair ahead
of detailed routing:

==============================================  ==================  ================================
variant                                         setup at GRT (ps)   end
==============================================  ==================  ================================
as the flow, latches by the pins                -127.3 before       signal 11 in pin access
same, repair on one thread                      -127.3 before       signal 11 in pin access
same, ROUTE_SLEW_MARGIN 25                      -31.7 after         incremental route congested
no pin access, congestion allowed               -118.2 after hold   finished
latches by the flops, flow unchanged            -56.4 after         finished, only scan_out[0] open
==============================================  ==================  ================================

The first four lost up to 190 ps on functional paths, such as ``rst_n`` to
``u_mean.lfsr_q[8]``, against the last. The cause was not isolated, but the
last variant is the flow of run 27, which the ECO closes at ``scan_out``.
``SCAN_LATCH_AT_PORT`` is 0 for the combiner, and the ECO's sizing of the
latch and its buffers leaves its four latch-to-port paths at +100.3 to
+104.0 ps.

Combiner: SRAM stack gap
------------------------

The markers at the east edge of the average SRAM column lie where M4 ends
under a via on the M5 track beside the SRAMs' pinless east edge reach 0.1 to
0.25 um into the SRAM. A first try closed the 0.24 um gap between the two
SRAMs of each stack on M1 to M4, so that no wire would cross the column
there. The global route then took those nets round the column outside the
reserved band, setup at SS read -208 ps on its parasitics before repair, and
the repair stopped with signal 11. The gap was opened again. The router left
five markers and the ECO's reroute of the nets that reach into a macro two.

Combiner: slow net and supply drop
----------------------------------

The two pins over the 320 ps slew limit, ``_12314_/A`` and ``_12316_/A1``
(358.5 ps), are on ``net5407``. Its driver, the BUFx2 ``load_slew5411`` at
(25.8, 41.0) um, lies 38 um west of them, across two mean SRAMs and inside the
reserved band, where M2 and M4 are taken by the SRAMs and M6 by the top. The
wire therefore leaves the band to cross the SRAMs, and the BUFx2 is too weak
for it. The ECO does not repair slew on the extracted wires.

The drop of 1.47% lies at the ECO's copy of a leaf driver for an SRAM clock
pin, in the middle of the reserved band, where M5 alone carries the supply.
Denser or wider M5 straps would lower it, but each strap's via stacks from M2
to M5 take the M3 tracks under it, and M3 is the layer that the combiner's
global route fills most (55% of its resource), so the grid was left as it is.

Top: routing
------------

The top's first global route ended with no overflow (7.2% of the resource
used, M7 at 0.7%). The repair ahead of detailed routing then inserted 386
buffers in 217 nets for 315 slew and 13 capacitance misses, and the
incremental global route after it stopped the stage with GRT-0116 (finished
with congestion). A copy of the stage with ``-allow_congestion`` on its
incremental routes read setup +0.1 ps and hold +15.1 ps at FF on the global
route's parasitics, so the top's incremental routes now take that option (in
``flow/top.tcl``), as its first route does. The detailed router's first pass
then read 2,971 violations, 6 of them on M7 and none from the 0.128 um gap
inside the M7 pairs, and it ended with none after 2,222 s for the stage.

The top's ECO stopped in its detailed route with DRT-1231, a pin without an
access point (``cfg_code[40]``'s SI pin), on a net that the ECO had not
touched. The ECO now reads the router's messages, destroys the wires of each
named pin's net and routes again. That change was made after the partitions'
ECOs had run; they never reach that path, so the top's ECO was run again
alone on its routed database (``flow/stage.sh otdr_top eco``), and the
partitions' ECOs, their views and the top's earlier stages were not rerun.

The ECO's new route of ``_0443_`` then finished, with 93 violations left
after its 64 passes, where its first attempt had reached 93 after two. Of
the 93, 53 involve a clock net, such as the top's trunks ``clk_west``,
``clknet_0_clk_west`` and ``axi_clk_north``, and 45 of those lie
against a supply net. The same ECO had upsized 12 of the top's clock drivers, whose nets
it routed again; whether the resized drivers draw the markers is not yet
known.

Top: sign-off
-------------

The top's run ended ``SIGNOFF FAIL otdr_top (not signed off): 23 passed;
failed: slack; open: ir, drc, clocks, electrical, levels``. Setup passes at
every corner in both modes (+17.9 ps); routing, LVS, crossings, equivalence,
gate-level simulation, bench, coverage and mutants pass. Its misses:

======================  ==================================================
check                   figure (run 30)
======================  ==================================================
hold                    -41.1 ps at FF in shift mode, -39.4 ps in func
                        mode, s_axi_wdata[20] to u_axi.write_data[20]
supply drop             4.37% VDD at clkbuf_leaf_7_clk_channel_a, 4.35% VSS
                        at the combiner's centre (limit 2.0%)
clock slew at TT        126.5 ps on 9 of 1,231 pins
signal slew at SS       8 pins, 963 ps on the test_mode net
drc                     16 M4.S.2 and 50 M4.W.3 inside the combiner's SRAM
levels                  the partitions' runs are FAIL (tone) and OPEN
======================  ==================================================

The slack check read the pending list before the hold row was written, so it
counts as failed; the row now stands with its cause. The drop fell from 5.63%
with the paired M7 straps. ``test_mode`` runs unbuffered from its port to the
five partitions and the clock divider, because port buffering and repair skip
an input held by case analysis. The M4 markers inside the combiner's SRAM are
the same as in run 25, and stay listed as a limit of the check.

The top's scan shift passed on its eight chains (27,233 flops, 0
mismatches), as did the four-state reset simulation. ``check_targets`` on the
routed top passes every target but the reserved M6, where it counts top M6
shapes on the partitions' edges.

Weakness found
--------------

The ECO's retry after DRT-1231 calls ``global_route -end_incremental`` without
a report file, and the global router then wrote its congestion report into
the working folder under a file name of one control character. The retry
should name ``-congestion_report_file`` as the stage's other incremental
routes do. The fourth round gave it one (record Fourth round).
