Seventh round: hold repair, the reset's setup and the combiner's channel
========================================================================

The combiner had no routed layout on the second floorplan. Built again from
its floorplan at commit f0bcffd (with the 600 ps outside budget of ``rst_n``
restored), its clock tree step stopped in legalization. This round found the
cause, and with it the cause of the combiner's old ``rst_n`` miss, changed
the hold repair of every level, the top's clock branches and router and the
combiner's channel, and started ``make signoff`` from a clean clone, which
signed off the tone and was stopped in the combiner's detailed route.

Tree repair that could not be legalized
---------------------------------------

The tree step ended with DPL-0036: nine cells found no site, the four closing
scan latches by the ``scan_out`` pins and four flops at the north-east
corner. A replay of the same step from the same placement left nine others
unplaced at the north end of the mean channel. The rows of each column after
the tree's repair, from that replay's database (cell area by the cells'
centres, 10 um bins summed):

=================  ==================  ===================
column             cells (um2)         rows (um2, about)
=================  ==================  ===================
mean channel       531                 1,340 (40%)
east strip         1,566               1,850 (85%)
=================  ==================  ===================

The repair had inserted 2,888 hold buffers, 207 um2, mostly in the east
strip. Following each chain of them to its end: 773 buffers lay on paths into
scan inputs, 518 into flops' data inputs, and most of the rest on the paths
into the SRAMs' inputs (the kit's SRAM model asks 50 ps of hold at every
corner), behind the inverters and buffers that drive them.

The platform's bar on its ``xp`` cells also keeps out the kit's delay cells,
HB1xp67 to HB4xp67. Every hold repair now frees them for its own call and
bars them again after it. The same step then inserted 1,417 hold cells
(1,351 of them HB4xp67) and legalized every cell.

Reset setup
-----------

With the delay cells the tree step ended at setup -71.4 ps at SS, from
``rst_n`` to the reset flops: the repair had put one HB4xp67
(109.5 ps at SS) on ``rst_n`` itself, ahead of the whole reset tree, for a
hold miss of 5.4 ps at FF at one flop whose clock arrives 54 ps after the
mean (``average_bank[2].u_ram.select``). The hold repair was allowed to break
setup. Run 34's final database has the same thing with a buffer: ``rst_n``
drives ``hold5366`` (BUFx2), which drives the whole tree. That was the cause of
run 34's -11.6 ps from ``rst_n`` to the dither LFSR, not the length of the
reset tree.

The tree and route steps now repair hold only where setup keeps its slack,
and leave what remains to the routed ECO. The ECO repairs hold with its margin
the same way, then whatever is left down to no margin at any cost in setup.
The tree step from the same placement:

===========================  ==================  ==================
figure after the tree step   setup may break     setup kept
===========================  ==================  ==================
hold cells inserted          1,417               530
setup at SS                  -71.4 ps            -23.2 ps
hold at FF                   +11.0 ps            +11.0 ps
===========================  ==================  ==================

The setup miss left is a logic path of the power unit, launched 49 ps after
its capture.

Top clock branches
------------------

Run 38's ECO found nine clock nets over its 60 ps slew target at SS and
upsized their drivers after the tree had been balanced; seven were the hub's
own branch drivers (BUFx12 on 80 to 150 um of wire, 62 to 158 ps). The
partitions' clock arrivals moved, and hold at FF fell from +13.6 to
-22.0 ps before the signal repair; it ended at -8.2 ps. The hub's branch
drivers are now BUFx16f from the start, so the balance measures them. On an
early top (the combiner's views written from its clock tree database, the
tone's from run 36) the tree step ended at setup -1.3 ps at SS and hold
+13.9 ps at FF.

Top global route
----------------

On that early top the route stage stopped in the repair after the first
global route, with ``[ERROR GRT-0183] Net _0039_: heap underflow during 3D
maze routing``, with the router's resistance-aware mode set. The top now uses
the plain router; its longest bus net was 245 um in run 38.

The early top was then routed and taken through its ECO with the plain router
(4 threads; route 2,252 s, ECO 3,873 s). The flow's own figures, in a session
with both corners:

==========================  ==============================================
stage                       result
==========================  ==============================================
clock tree                  setup -1.3 ps at SS, hold +13.9 ps at FF
global route                setup -19.9 ps at SS, hold +15.0 ps at FF
detailed route              0 violations, setup -18.4 ps, hold +4.3 ps
ECO, after swaps            setup +1.8 ps, hold +4.3 ps at FF
ECO, clock nets routed      8 clock drivers upsized, hold +1.2 ps at FF
ECO, end                    1,717 nets rerouted, 0 violations; setup
                            -34.9 ps in the axi_clk group, hold +16.2 ps
                            at FF
==========================  ==============================================

The hold repair now ends with hold met at FF (run 38: -8.2 ps). The axi_clk
misses are the register block's write decode, read in a session with both
corners, as in run 38. The BUFx16f branch drivers did not spare the ECO's
clock step: the branches' load slew at SS was 84 to 236 ps, and their wires
lie partly on M4 (``clk_u_tone2``: 104.5 um of M4 and 35.0 um of M6;
``clk_registers``: 183 of its 450 um on M2 to M4). The slew lies in the
wire's layer, not in the driver, and the ECO's upsizing still moves the
partitions' clock arrivals after the tree's balance.

Combiner channel
----------------

With the hold repair changed, the combiner was built again from its
floorplan in a clean clone (commit 445ae02). Its tree step inserted 530 hold
cells and ended at setup -23.2 ps and hold +11.0 ps at FF. Its first global
route then ran 19 minutes and left 790 overflows (M3 209, M4 140, M5 438), in
the mean channel and at the SRAMs' pin edges on both sides of it, between 40
and 140 um up the partition; run 37's first global route, from a placement
made under another ``rst_n`` budget and with 2,888 hold buffers, had left 97.
Detailed routing started at 17,346 violations and still had 193 after 20
iterations, at 4 to 5 minutes each and about two cores busy; it was stopped.

The east strip no longer binds, so the mean channel was widened. From the
same netlist, each built to its first global route:

==============  ===============  ==========  ============  ==================
channel share   channel, strip   hold cells  setup, tree   first global route
==============  ===============  ==========  ============  ==================
0.44            9.02, 11.55 um   530         -23.2 ps      790 overflows
0.50            10.26, 10.31 um  491         -36.9 ps      65 overflows
0.56            11.50, 9.07 um   1,487       +1.7 ps       17 overflows
==============  ===============  ==========  ============  ==================

The combiner now uses 0.56.

Results
-------

Tone (run 39): ``make signoff`` in a clean clone of commit 445ae02, from an
empty build folder, built the tone with this round's flow, and its full
sign-off run there passed. The same build judged again from the working
checkout at commit a972bd9, whose tone inputs are the same, with the lock
compared::

    SIGNOFF PASS otdr_tone: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup +19.1 ps at SS, hold +6.6 ps, drop 0.60% (VSS), clock slew 39.6 ps at
TT, cell area 6,061.7 um2 (57.0% of the core). The tree step inserted 2,176
hold cells; the flow's figures after the ECO were setup +19.1 ps and hold
+12.2 ps at FF. Stage times in that run, with the combiner beside it: route
3,716 s, ECO 1,641 s. ``make scan-shift-otdr_tone`` on its final netlist, with the
delay cells in it, passed::

    scan: PASS, 4 chains, 2006 cycles

Combiner (run 40): at the 0.56 channel the placement's congestion report
held 3 entries (48 at 0.44), the tree step ended at setup +1.7 ps and hold
+11.3 ps at FF, and the first global route left 17 overflows. Detailed
routing started at 8,460 violations (17,346 at 0.44), was at 216 after four
iterations and at 9 after twelve; the router then stopped improving and
skipped its remaining iterations, leaving 9 violations, M4 shorts and
spacing at the SRAMs' pin edges and over the macros (route stage 3,587 s).
Setup read -82.1 ps at global route and -96.9 ps after detailed routing
(TNS -0.91 ns), hold +10.8 ps at FF. The worst path, from ``mean_valid`` to
the weight unit's reciprocal digits, passes two HB4xp67 cells that the route
step's hold repair inserted (115.7 and 123.4 ps at SS); a delay cell that
gives the hold its few picoseconds at FF costs two to three times as much at
SS, and the repair judged setup on global-route parasitics.

The combiner's ECO then began on that database (clone of commit a972bd9).
Threshold swaps took setup from -96.9 to -5.6 ps (75 cells to LVT). The
clock step gave eight SRAM clock pins drivers of their own (leaf load slew 72
to 151 ps at SS); with those nets routed and extracted, setup read -46.5 ps
and hold -27.0 ps at FF before the signal repair, and that routing kept 5
violations. The signal repair rerouted its nets (first pass 6,976
violations, second 760, then 11 to 19 from the seventh iteration on) and
had not ended when the round closed, so the combiner has no final database,
GDS or sign-off run in this round. The first route's 9 violations lay at the
SRAMs' pin edges; where the ECO's lie was not read.

The clean ``make signoff`` of commit 445ae02 was stopped in the combiner's
detailed route at the old channel width (above). Not run in this round: the
combiner's and the top's GDS and sign-off, flat timing, their scan shift, the
four-state reset check, ``make latency-netlist``, ``make handoff`` and
``make check-handoff`` on the second floorplan, and the release.
