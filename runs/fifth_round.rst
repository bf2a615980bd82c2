Fifth round: supply drop, partition input slew and flat constraints
===================================================================

This round went after the misses of runs 32 and 33 that do not move with a
rebuild: the supply drop of the top and of the combiner, the far tone's
configuration bus in flat timing, the scan hops that flat timing could not
except, and the top's signal and clock slew. The combiner was built again
from its power grid on (run 34) and the top from its floorplan on, on the new
views of both partitions (run 35). The tone was not built again: only its
views were written anew (abstract and timing models, below), and its GDS and
its sign-off run 31 stand. These runs were made in the working build on
2026-12-24, not by ``make signoff`` from a clean clone.

Top supply drop
---------------

Run 33 read 4.50% on VDD and 4.35% on VSS against 2.0%. Three causes were
found in its drop maps (``ir/NET.voltage.csv`` and ``NET.current.csv`` of the
run).

* Channel a. The top's M5 and M6 straps were deleted whole wherever a strap
  crossed a partition. Every M6 strap crosses one, so the rows of the channels
  between partitions had no M6 and no via to M7 at all. The drop along channel
  a beside the combiner rose from both ends to 31.5 mV at its middle
  (``clkbuf_leaf_6_clk_channel_a``, 149.7 149.3 um). The straps are now cut
  back to the partitions' edges, and 115 pieces stay in the strips and
  channels.
* The combiner's pins. The check feeds a hardened block through the centre of
  each of its pin shapes. All ten VDD and ten VSS M6 straps of the combiner
  have their centre at x 76.65 um, so its 80 mA entered the top's grid along
  that one line, up to 13.7 mA through a single M6 to M7 via stack. A
  partition's abstract now lists each M6 strap as abutting pieces of 10.8 um
  (``flow/views.tcl``). The metal is the same, and the current enters along
  the strap.
* The mesh. M8 and M9 straps of 1.6 um every 10 um for each rail spread the
  current too thinly from the bumps, which alternate between the rails at
  25 um. They are now 1.44 um every 5 um, with 1.06 um between the rails.

The fixes were weighed on the top's power grid stage alone, with only the
partitions drawing current (the combiner 56.36 mW and each tone 12.0 mW, as
their own runs give), by the sign-off command's own drop script with the
database and the sources changed. This proxy gave run 33's figures at the
combiner's pins exactly.

=================================================  ======  ======
grid                                               VDD     VSS
=================================================  ======  ======
run 33 (mesh 1.6 um every 10 um)                   2.38%   4.34%
mesh 1.9 um every 10 um                            2.21%   3.93%
mesh 1.9 um every 6 um                             1.22%   2.82%
mesh 1.44 um every 5 um                            1.41%   2.86%
same, bumps shifted 12.5 um east                   1.86%   2.70%
mesh 1.44 um every 5 um, pins in 10.8 um pieces    0.95%   1.10%
=================================================  ======  ======

The top built on the earlier combiner with all three fixes read 1.52% on VDD
and 0.87% on VSS in its sign-off drop check, with every cell drawing its own
power.

Combiner supply drop
--------------------

The combiner's band read 1.47% (limit 1.0%) in run 32, 5 to 10 mV in the pin
channels between the SRAMs, where the rows reach the M6 straps above and
below the band over M5 alone. The routed combiner of run 32 was given other
M5 grids and analysed with the command's drop script.

=========================  ======  ======
M5 straps                  VDD     VSS
=========================  ======  ======
0.312 um every 5.4 um      1.47%   1.33%
0.312 um every 4.32 um     0.73%   0.72%
0.312 um every 3.6 um      0.77%   0.70%
0.312 um every 2.7 um      0.52%   0.47%
0.6 um every 5.4 um        0.98%   0.79%
=========================  ======  ======

The kit allows M5 no wider than 0.48 um, so the pitch is now 4.32 um. The
rebuilt combiner reads 0.92% (run 34). Its clock leaves are clustered within
30 um, where 60 um had let one leaf take flops on both sides of a mean SRAM
pair (80.0 ps of clock slew at TT); run 34 reads 36.5 ps.

The locked limits add the specification's SRAM power (5 and 2 mW) to the
2.8 mW that the kit's model gives each SRAM at the workload's activity. The
drop is therefore checked with 50.6 mW of SRAM power in the combiner, where
the specification assumes 28 mW.

Flat timing
-----------

Run 33's flat timing missed setup at SS by 180.3 ps on the scan hops into
``u_tone0`` and by 74.8 ps on ``cfg_nco_step[104]`` to ``u_tone3``.

* The scan hops are no functional path. The functional constraints except
  them with ``-to`` on the partitions' ``scan_in`` pins, which are leaf pins on
  the views and hierarchical pins in the flat design, where OpenSTA dropped
  the exception with warning 1551 alone. The exception now names the pins with
  ``-through``. ``scripts/flat_timing.tcl`` fails on a dropped exception, and
  ``make flat-timing-refuses`` shows it failing on the old line.
* The configuration net of the far tone was routed round channel b's
  congestion, 452.6 um for 122 um of half perimeter, and reached the tone's
  pin with a 1.26 ns edge. The tone's timing model checks setup with a scalar
  taken at an ideal edge, and its inputs had no slew limit, so the top's repair
  and sign-off took the edge as legal, while inside the tone the edge cost
  203 ps. Every input of a partition's timing view now carries the 320 ps slew
  limit, which held 96 partition inputs over it in run 33's top.

Top slew and hold
-----------------

The ten pins over the slew limit in run 33 were on buffers that the routed
ECO's ``repair_design`` put on the straight line of a net over a partition and
the legalizer then moved to the nearest rows, up to 132 um from their loads.
The ECO now moves each new cell over a partition just outside one of its
edges, at the point that splits the run from the driver to the loads most
evenly, runs the repair again for the drivers left with longer wires, and
repairs with a 40% slew margin, since its estimate of a net that crosses a
tone fell short of the routed wire. The route stage's repair moves its new
buffers the same way: on the new views one of them lay beyond the legalizer's
reach (DPL-0036).

The north strip's widest clock leaf spread its 21 sinks over 111 um. With
leaves clustered within 30 um the top on the earlier combiner read 57.3 ps of
clock slew at TT, and the clock check passed. One AXI write data input missed
hold by 0.8 ps there, and the AXI hold repair of the clock tree stage now
allows 70 ps more uncertainty, where it allowed 60.

Combiner ECO
------------

The rebuilt combiner's ECO repaired hold to its 15 ps margin before its
reroute of 273 nets, among them the eight SRAM clock copies. After the reroute
its own extraction read -17.4 ps at FF on 24 endpoints and -8.2 ps of setup.
Two ways out were tried and dropped:

* A second pass of the whole ECO on the rerouted database rerouted 375 nets
  and ended at -49.8 ps of setup and -16.2 ps of hold.
* A hold margin of 35 ps found 2,850 endpoints within it and stopped at 3,769
  buffers (RSZ-0060).

Results
-------

Full sign-off runs with the lock compared: the combiner in run 34, the top in
run 35, against the runs of the last round.

===============================  ==============================  ==============================
check                            before (run)                    after (run)
===============================  ==============================  ==============================
combiner supply drop             1.47% (32)                      0.92% (34)
combiner clock slew at TT        80.0 ps on 9 pins (32)          36.5 ps (34)
combiner signal slew at SS       358.5 ps on 2 pins (32)         314.5 ps (34)
combiner setup at SS             -2.1 ps, 1 endpoint (32)        -11.6 ps, 6 endpoints (34)
combiner hold at FF              +6.9 ps (32)                    -16.9 ps, 24 endpoints (34)
combiner router markers          2 (32)                          1 (34)
top supply drop                  4.50%, 4.35% (33)               1.44%, 0.87% (35)
top clock slew at TT             97.9 ps on 9 pins (33)          49.1 ps (35)
top signal slew at SS            443 ps on 10 pins (33)          1,505 ps on 39 pins (35)
top setup at SS                  +19.0 ps (33)                   -18.1 ps, 72 endpoints (35)
top hold at FF                   -3.1 ps, 1 endpoint (33)        -0.2 ps, 2 endpoints (35)
top drc beyond a stock block     66 M4 markers in the SRAM (33)  16 M6.S.2 markers (35)
flat setup at SS                 -180.3 ps (31 to 33)            -59.1 ps (31, 34, 35)
===============================  ==============================  ==============================

The combiner's verdict is OPEN with 25 checks passed (22 in run 32), the
top's OPEN with 25 passed (23 in run 33). The top's new slew and setup misses
come from the ECO's moves: each moved buffer's driver keeps the extracted
parasitics of its first, short route, so the repair that follows the move
does not see the long wire that the move gives it (``wire4135/A`` reads
1,505 ps). Those nets must be estimated again after a move. The 16 M6.S.2
markers come from the cut straps: each piece starts 10 nm from the M6 pad of
the via that the partitions grid keeps on the M7 strap just inside the
combiner's east edge, where the deck asks for 40 nm. The 66 M4 markers of
run 33 inside the combiner's SRAM are gone with the rebuilt combiner.

Stage times (s): combiner pdn 14, gpl 62, place 245, cts 44, route 2173,
ECO 1007; top pdn 45, place 187, cts 214, route 1517, ECO 1239, GDS 12.
The top's sign-off run took 34 minutes at 12 jobs, DRC 2,041 s of it.

Checks not exercised
--------------------

* The tone was not built again. Its ECO script changed only in steps that run
  at the top, and its views were written anew from its unchanged database.
* The partitions' timing views now carry an input slew limit, but their
  scalar setup and hold checks are still taken at an ideal edge.
* The rerouted nets of an ECO are not measured again for detours.
* ``make signoff`` was not run from a clean clone in this round. The route
  and ECO scripts of the partitions changed only in steps that run at the
  top, and the partitions' routes were not run again on them.
* The four-state reset simulation and the tone's scan shift were not run
  again; the RTL and the tone's netlist did not change. The combiner's and the
  top's scan shift passed on the new netlists (4 x 527 and 27,233 flops).
