Thirteenth round: the top of the current design
================================================

This round built the top of the current design, whose routed repair had
stopped on an open net in the twelfth round, and signed off every level and
the project's checks on it. Every run below was made on 2026-12-26, in the
build folder of the twelfth round (partitions of runs 55 and 57 unchanged).

The open net
------------

The routed repair places its repairs in four sessions and routes them in a
fifth, which marks the nets that the earlier sessions changed by taking one
pin off each and putting it back, so that the incremental global route gives
them guides. The fifth session of the twelfth round stopped with::

    Error: eco_routed_otdr_top.tcl, 533 1 nets have no wires: net4090

``net4090`` joins the last hold buffer that the shift session inserted
(``hold4101``, on ``scan_in[4]``) to the port's input buffer, 1.3 um apart at
the die's south edge. A scratch session on the placed repair's saved
database showed the cause in two minutes: the net had neither wires nor
guides, and neither the pin marking nor moving the buffer away and back made
the incremental route touch it (``GRT-0009 rerouting 0 nets``). Every other
net of the earlier sessions had guides from the session that made it. The
difference of one guide between the first and second route, which the
twelfth round took for the cause, comes from other nets (96,251 and 96,250 in
this round, with the net routed).

Ahead of each detailed route, every net with two pins or more and neither
wires nor guides now gets guides on M1 to M4 over the gcells of its pins'
bounding box. The report names them::

    guides over their pins for 1 nets without wires or guides (net4090)
    341 nets routed again, 38 of them twice for wires below M5 in a partition, 38 left there (...), router violations 0

Run 60 is the top of that build (commit 17fecc8), judged by a full sign-off
run. It failed three checks. The pending row of the top's routing, which the
route now meets, had to go. The record check read 1,288 um2 of cell area
where 1,234.2 um2 was recorded (+4.4%, against 2%), because the shot
boundaries' RTL adds 61 synthesized cells to the top. The clocks check read
64.0 ps of clock slew at TT (limit 60) on one of 1,296 pins::

    fail slew/func/TT: 64.031 ps (at most 60), u_reset.u_axi_sync.u_first/CLK; 1 of 1296 pins over

Reset synchronizers
-------------------

Global placement had pulled the first stage of each reset synchronizer to its
port, 90 um (``u_axi_sync``, north edge) and 106 um (``u_block_sync``, south
edge) from its second stage, with a repair buffer between the two. The tree
builder left ``u_axi_sync.u_first`` on a branch net (``clknet_4_15_0``) whose
other six loads lie 87 um away, and the routed repair's upsizing of that
driver to BUFx24 still left 64.0 ps. Two stages that far apart also spend
part of the synchronizer's resolution time on the wire and the buffer between
them.

In the session that routes, each first stage now moves beside its second
stage onto the second's clock net, the buffer between them is removed, and
the port's net to the first stage gets a repeater halfway along the
channels::

    u_reset.u_axi_sync: first stage moved 90.2 um beside the second, 1 buffers between them removed, clock clknet_4_15_0_clk_north to clknet_4_15_0_clk_north, 97.2 um from its driver with a repeater halfway
    u_reset.u_block_sync: first stage moved 105.7 um beside the second, 1 buffers between them removed, clock clknet_leaf_15_clk_channel_a to clknet_leaf_11_clk_channel_a, 110.2 um from its driver with a repeater halfway

The placement itself still pulls the first stages to their ports. Moving
them there in the placement script would rebuild the top from placement on,
which this round did not do.

Run 61 is the top of commit ff0084d, its routed repair run again from the
routed ECO's kept outputs (stage ``eco``, 3,786 s, of which the session that
routes took 61 minutes with two detailed routes). The repair rounds read::

    round 5, func mode, after: ss setup 20.9 ps, hold 41.8 ps (tns 0.0); ff setup 369.3 ps, hold 12.4 ps (tns 0.0), slew misses 0
    round 6, func mode at SS, before: ss setup 28.9 ps, hold 41.8 ps (tns 0.0), slew misses 0
      no miss left, outputs kept

Its full sign-off run, with ``--record`` because the new RTL moves the top's
cell area by more than the record's 2%, gave SIGNOFF PASS with 29 checks::

    PASS  clocks       13 of 13 items passed, 93 s
    PASS  drc          3 of 3 items passed, 1994 s
    SIGNOFF PASS otdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================  =================  =================  =================
figure                   release 1.0        run 60             run 61
                         run 54             commit 17fecc8     commit ff0084d
=======================  =================  =================  =================
setup slack, SS (ps)     +31.1              +26.4              +28.9
hold slack, FF (ps)      +17.2              +13.9              +9.8
clock slew at TT (ps)    41.3               64.0               45.9
port skew (ps)           26.7               34.2               37.2
static drop (%)          1.10               1.10               1.10
synthesized cells        5,388              5,449              5,449
cell area (um2)          1,234.2            1,288.0            1,288.3
wire length (um)         164,334            165,098            165,041
power (mW)               121.5              122.0              122.0
DRC violations           0                  0                  0
mutants, all / control   86.7% / 95%        86.7% / 95%        86.7% / 95%
=======================  =================  =================  =================

The partitions' sign-off ran again on their final databases so that flat
timing reads their exports: run 58 (tone, SIGNOFF PASS, 27 checks) and run
59 (combiner, SIGNOFF PASS, 28 checks) repeat every figure of runs 57 and 55.

Checks on the build
-------------------

After the sign-off runs, the rest of ``make signoff`` ran in the same build
folder, one target after another: ``make handoff``, then every project check.
Each passed:

==================================  ==========================================================
check                               result
==================================  ==========================================================
``make flat-timing``                func: setup +11.3 ps at SS, hold +31.9 ps at SS and +9.8
                                    ps at FF; shift: setup +873.4 ps at SS, hold +10.1 ps at
                                    FF, with SE moved onto ENA at 112 clock gates
``make flat-timing-refuses``        each planted fault refused
``make check-handoff``              the top from the partitions' views: setup +28.9 ps at SS,
                                    hold +9.8 ps at FF
``make check-targets``              outline 373.356 x 185.760 um (2.01), 69,354.6 um2, widest
                                    uncovered region 10.8 um, SLVT 0%, reserved M6 bands clear
``make scan-shift-otdr_top``        8 chains of 3,324 to 3,534 flops, 0 mismatches
``make latency-netlist``            3 cycles to every tone, 2 to the combiner, skew 0
``make xcheck``, the refusals,      pass
``check-floorplan-otdr_combiner``
==================================  ==========================================================

Not done
--------

This is not one ``make signoff`` from a clean clone. The build folder was
started empty at commit 40abd52 in the twelfth round, only the top's ``eco``
and ``gds`` stages ran again here, and the sign-off runs, the hand-off and the
checks were started by hand in the order that ``make signoff`` gives them.
Global placement still pulls the synchronizers' first stages to their ports.
The routed repair's second route draws 41 of the 42 nets that had wires below
M5 inside a partition again on their old guides, since the incremental
global route does not count a destroyed wire as a change; sign-off's DRC
and LVS pass with them.

The top's release run (``--release``, in an output folder of its own) on run
61's database passed 30 checks, the record among them, with mutants 86.7% of
all and 95% of control, lines 99.6% and branches 99.1%. Its five survivors
are listed in the record Mutants; one of them, a bit of a tone's NCO that no
output reads, is new in this draw.
