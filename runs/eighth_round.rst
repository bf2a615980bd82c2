Eighth round: the combiner's clock tree and its routed layout
=============================================================

Run 40 (seventh round) routed the combiner at the wider channel but ended its
detailed route with 9 violations and setup -96.9 ps. This round read that
layout for the cause of both, changed the combiner's clock tree and its M5
routing reserve, and routed, repaired and signed off the combiner (run 42).
Every run here was made in a separate clone of the working tree on
2026-12-25; the figures name their runs.

Setup lost after the tree step
------------------------------

The worst path of run 40's route, into ``u_weight.recip_digits_q[7]``, read
+259.0 ps at SS in the tree step's database (placement parasitics) and
-96.9 ps routed. The route step's hold repair had put three HB4xp67 on it
(115 to 123 ps each at SS), since the global route had shown hold misses of
up to -103.4 ps (``product_carry[12]``) where the tree step had left none.
That miss came from the clock, not the data: the leaf of
``product_carry[12]`` hung on ``clknet_3_0__leaf_clk``, one BUFx12 in the
middle of the mean channel driving 238 um of wire (73 um of it on M4) to nine
leaves down the channel's south half and two in the east strip. Its leaf
delay at FF was 82.9 ps on placement parasitics and 146.6 ps routed.

The clock arrivals at the registers, at SS (the maximum arrival of each
clock pin, read with both corners loaded):

===================================================  =================  ==================
tree                                                 registers (ps)     SRAM clock pins (ps)
===================================================  =================  ==================
one tree (run 40), placement parasitics              270.5 to 400.4     344.6 to 401.5
one tree (run 40), routed                            240.3 to 388.2     307.4 to 349.4
one tree, buffers every 25 um                        279.6 to 412.6     326.2 to 413.6
one tree, levels balanced                            270.5 to 400.4     344.6 to 401.5
one tree, clusters of 10                             281.4 to 389.9     333.4 to 391.0
a tree for each column                               297.3 to 353.3     338.0 to 357.8
a tree for each column, SRAMs on own buffers (42)    297.3 to 327.2     324.9 to 336.5
===================================================  =================  ==================

The late registers of the single tree lay in the corners: its level-2 and
level-3 branch points fell on the SRAMs (the registers stand only in the mean
channel and the east strip), and the buffers legalized beside them drove long
wires. The builder's own options left that spread as it was. With a tree for
each column the late leaves were the ones that had taken an SRAM clock pin
(25 fF); each SRAM now has a BUFx8 of its own beside its pin, fed from the
input of the nearest leaf's buffer. The two columns' mean latencies came out
276.0 and 278.9 ps at SS, so neither took a delay buffer. Hold cells after the
tree step: 1,487 with one tree, 1,275 with the two; of these 625 are on scan
inputs, 591 on paths through logic and 29 on SRAM inputs.

The tone's tree step with the changed script wrote a database identical to
run 39's byte for byte, since the tone has no SRAM and no regions.

Overflow inside the reserved bands
----------------------------------

All 17 overflows of run 40's first global route, and all 9 violations that its
detailed route left (M4 shorts with an SRAM's obstruction and supply pins),
lay inside the combiner's two reserved M6 bands, at the edges of the mean
SRAMs. There, no horizontal layer crosses an SRAM (M2 and M4 are the SRAM's,
M6 the top's), so a net that came down M5 over an SRAM's edge could not reach
the channel. The global router had taken that path because the channel's own
vertical tracks were used up at its reserve of a quarter of M5. M5 carries no
pins in the combiner and its straps are blockages already; at a reserve of
0.10 the first global route of the same tree's database left no overflow
(0.25: 16), and the detailed route ended with none.

Run 42
------

===========================  ===========================================
step                         result
===========================  ===========================================
tree step                    setup +1.8 ps at SS, hold +15.0 ps at FF,
                             1,275 hold cells, 56.5% utilization
global route                 0 overflow; after its repairs setup -15.8 ps,
                             hold +12.2 ps at FF
detailed route (1,120 s)     0 violations; setup -12.2 ps, hold +13.4 ps
ECO (560 s)                  12 threshold swaps to +13.3 ps; 99 nets
                             rerouted, 0 violations; setup +13.9 ps, hold
                             +15.0 ps (flow's reading)
full sign-off run            SIGNOFF PASS, 27 checks passed with the lock
                             compared; setup +7.8 ps, hold +15.0 ps
===========================  ===========================================

The first full run failed only the two pending rows that nothing failed under
any more (``otdr_combiner:routing`` and ``otdr_combiner:slack``) and the
record, whose figures were run 34's; the rows were removed, a run with
``--record`` wrote the new figures, and a plain run compared them.

The same combiner build was made again by ``make signoff`` in a clean clone of
commit 9feafd9 with an empty build folder (started 2026-12-25 06:33 UTC): its
final database is identical to run 42's byte for byte, its GDS differs only
in the stream's time stamp, and its sign-off run passed (28 checks).

Top on early views (run 43)
---------------------------

To start the top while the combiner was routed, it was placed, clocked and
routed on combiner views written from the tree step's database of run 42
(placement parasitics), with the tone of run 39; its ECO then ran on run
42's final views. After the route: setup +3.5 ps, hold +6.9 ps at FF, no
router violation. The ECO upsized ten clock branch drivers again (118 to
186 ps of load slew at SS), rerouted 2,059 nets and ended with 47 router
markers (clock nets with a double-spacing rule beside the rails) and, in its
two-corner session, setup -106.4 ps on one ``axi_clk`` path and hold +17.0 ps
at FF. Its full sign-off run (lock compared) failed:

==============  ===========================================================
check           finding
==============  ===========================================================
electrical      63 pins over the 320 ps slew limit at SS, up to 585 ps, most
                of them the inputs of the ECO's ``wire`` buffers: the ECO's
                last repair judges the nets that it made or moved on
                placement estimates, which fall short of their routed wires
slack           setup -66.9 ps at SS on one endpoint
                (``u_axi.write_address[5]`` to ``s_axi_bresp[1]``); hold
                -6.2 ps at FF on two endpoints and -5.6 ps in shift on one
                scan input
clocks          one clock pin at 82.1 ps of slew at TT (limit 60)
macros, lvs     six shorts at the combiner's pins in the merged GDS, and the
                combiner's LEF differs from the one the layout was made
                with: the abstract from the tree step's database has none of
                the routed combiner's wires in the 0.5 um border that the
                abstract leaves open, so the top routed where the final
                combiner has metal
ir              stopped: ``signoff/otdr_top.power.toml`` still held the first
                floorplan's bumps, 36 of them beyond the second floorplan's
                die; it is now the bump file of the current floorplan
drc             M6.S.2: 48 markers, pairs 22 nm apart at the tones' west
                edges (x 87.69 and 87.71 um), every 5.4 um: the top's M6
                pieces stop 0.1 um short of a partition, and the M6 pad of a
                via onto a tone's strap reaches 78 nm past the tone's edge.
                M6.S.1: 2 markers 16 nm apart along the combiner's north
                edge (x 21.7 to 29.6 um)
levels          passed; its pending row was stale
==============  ===========================================================

Flat timing of run 43 with runs 39 and 42 (``make flat-timing`` in the same
clone): func setup -66.9 ps at SS (the same ``axi_clk`` path), hold -6.2 ps at
FF, shift hold -11.2 ps at FF on ``s_axi_rdata`` outputs; every bus segment
meets setup at SS and hold at SS and FF, the far result segments with the
least setup (+103.7 and +110.5 ps).

The top was then built again from its floorplan on run 42's final views
(run 44).

Top on the final views (run 44)
-------------------------------

Built again from its floorplan on the final views of runs 39 and 42, the top
read setup -63.0 ps after its route (sample input ports into the west strip's
registers), which the ECO's threshold swaps brought to +10.9 ps; the ECO
upsized the clock branch drivers again, rerouted 1,798 nets and ended with no
router marker, setup -16.8 ps (``axi_clk``, two-corner session) and hold
+3.1 ps at FF. The clean ``make signoff`` routed the same inputs to the same
DEF. Its full sign-off run (lock compared) failed:

==============  ===========================================================
check           finding
==============  ===========================================================
slack           setup +26.9 ps at SS; hold -4.4 ps at FF on one endpoint
                (``period[2]`` to ``u_sequencer.period_count[3]``) and
                -9.2 ps at SS in shift on one scan input (``scan_in[7]`` to
                ``u_axi.write_data[1]``)
electrical      38 pins over the slew limit at SS, up to 570 ps, the same
                cause as in run 43
clocks          4 pins at up to 63.3 ps of slew at TT; port skew 51.2 ps at
                SS on the sample port registers (limit 50)
ir              VDD 8.32% (58.3 mV) in the west strip, under 0.8% everywhere
                else; VSS passes; cause not isolated
drc             M6.S.2 as in run 43 (48 markers); no M6.S.1 marker in the
                windows drawn
lvs, macros,    passed
levels
record          the recorded figures are run 35's, on the first floorplan
==============  ===========================================================

Flat timing of run 44 with runs 39 and 42 (``make flat-timing`` in the same
clone, on the sign-off runs' exports):

=====  ======  ==============  =============
mode   corner  setup WNS (ps)  hold WNS (ps)
=====  ======  ==============  =============
func   SS      +13.9           -19.6
func   FF      +355.1          -6.5
shift  SS      +950.1          -10.1
shift  FF      +976.2          -2.8
=====  ======  ==============  =============

The hold misses are ``scan_in[7]`` into a scan input of the register block
(-19.6 ps at SS in the functional constraints, the path that sign-off finds
in shift), the configuration bus into the combiner's ``noise_recip``
registers at FF (-6.5 ps, 141.9 ps in all, where the combiner's view reads
them as met) and ``result.tone3`` at FF (-2.8 ps). Every bus segment meets
setup at SS, the least ``sample.pins`` (+96.3 ps).
