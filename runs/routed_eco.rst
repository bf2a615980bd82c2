Second round on the routed levels
=================================

This round took the misses of the first full sign-off (runs 23 to 25) one at
a time, found each cause in the reports and the layout, and changed the
routed ECO of every level and the top's power grid. The partitions were
rebuilt from their routed databases (runs 26 and 27) and judged by a full
sign-off run each. The top's rebuild from its power grid did not finish in
the round, so the top's changes below are diagnosed but not yet measured.

==========================  ===========================  ===========================
figure                      first pass (runs 23, 24)     this round (runs 26, 27)
==========================  ===========================  ===========================
tone setup at SS            -1.7 ps, scan_out[0]         -8.6 ps, scan_out[0]
tone hold                   +6.3 ps                      +6.3 ps
combiner setup at SS        +1.9 ps                      -1.7 ps, 1 endpoint
combiner hold at FF         -3.8 ps, 2 endpoints         +6.9 ps
combiner clock slew at TT   82.3 ps on 78 pins           80.2 ps on 9 pins
combiner routing markers    4 M4 shorts                  3 M4 shorts, 1 M4 spacing
combiner lvs                1 short                      passed
combiner drop               1.40% VDD, 1.36% VSS         1.47% VDD, 1.33% VSS
combiner slew over 320 ps   none                         2 pins, 372 ps at SS
==========================  ===========================  ===========================

Top supply drop
---------------

The top read 5.63% of drop on VDD and 5.03% on VSS at a single point,
``u_combiner (76.65, 149.949)``, the centre of the combiner. The drop
analysis takes a hardened partition's power from its own run (56 mW for the
combiner, 12 mW for a tone) and feeds all of it into the partition's M6 pins
at the partition's centre. The current file showed it: the heaviest
resistors outside the bumps were the M6 pins between x = 72.28 um (the
nearest M7 strap) and x = 76.65 um, 5.6 mA each::

    M6,72.2800,168.8490,M6,76.6500,168.8490,5.550e-03
    M6,72.2800,109.4490,M6,76.6500,109.4490,4.852e-03

A 4.37 um piece of a 0.288 um M6 pin is 5.8 ohm, which at 5.6 mA is 32 mV of
the 39 mV. The dry run had passed because its combiner drew less. The M7
straps now run in VSS and VDD pairs, 0.128 um apart, every 10.8 um, with one
pair straddling the combiner's centre, so that the feed point is 0.064 um
from a strap of each rail. The average spacing of the straps, their width and
the M8 and M9 mesh are unchanged.

Top DRC over the combiner
-------------------------

The 16 M4.S.2 and 50 M4.W.3 markers lie, every one, inside the outline of
``mean_bank[1]``, a fakeram_256x128 in the combiner, along its pin edge. They
are the combiner's VIA45 pads on the SRAM's M4 supply pins (96 nm high, an
even multiple of the 48 nm width that M4.W.3 forbids) and the 36 nm between
such a pad and the end of a signal wire at the SRAM's signal pin. In the
combiner's own run the check treats the kit's SRAM as a black box, adds its
pin shapes and counts no marker inside it, and the same GDS passes there. At
the top the SRAM is an empty cell inside the combiner's GDS and is not
treated so. This is a limit of the check, listed with ``tool:``.

Top signal slew
---------------

The 22 pins over the 320 ps limit sat on six nets that the router had taken
round a row of partitions. ``net1241`` runs from a buffer in the north strip
to two buffers in channel b, 113 um of half perimeter, and was routed in
562 um: down channel c on M5, west along the die's south edge on M2 and up
channel a on M3, with 14.2 kohm and 85 fF in the extraction and 1.59 ns of
slew. The ECO's repair reads its own wire estimate, which is short, so it left
these nets alone. The ECO now routes again every net whose wires run over
twice its half perimeter plus 30 um.

Clock slew
----------

The combiner's worst clock pin (82.3 ps at TT) was on a leaf of 21 flops in a
box of 15.7 x 5.9 um that also drove an SRAM clock pin, whose load is 25 fF,
as much as all the flops together. Eight leaves carried an SRAM each. The
earlier ECO upsized those drivers, which loaded the nets above them more and
raised their slew to 140 ps. The ECO now gives each SRAM clock pin a copy of
its leaf driver beside the pin, on the same input net, and no longer upsizes
in the combiner. That took the pins over the limit from 78 to 9, at 80.2 ps,
now on leaves without an SRAM. A first version also split leaves without an SRAM in two by
position. Leaves spread over two SRAM channels split between them, and the
copy moved the long wire across the SRAMs to the net above: it came out
113 ps late, and hold at FF read -73.2 ps in the ECO, so that split was taken
out again.

Combiner shorts at the SRAM column
----------------------------------

The four M4 shorts at x = 117.3 um are vias that the detailed router dropped
from M5 into the east edge of the average SRAMs, which has no pins, for nets
that cross the SRAM column from the west. The router reported them as
violations in its last iterations and could not remove them. The ECO now
routes again the nets that reach below M5 inside a macro that they do not
connect to. It found four in the combiner, and the router left the same kind
of marker on three of them and one more. A first try that also closed M5
over the SRAMs' outer 0.3 um for the new routes still had seven violations
after 43 of the router's 64 last iterations and was stopped. The column needs
room on its east side in the floorplan.

The combiner's hold miss is gone (+6.9 ps, with the ECO's hold margin raised
from 10 to 15 ps), and its LVS short went with the routing change. Its setup
now misses by 1.7 ps on one endpoint, and two pins of one net read 372 ps of
slew, which is not yet diagnosed.

Tone scan_out[0]
----------------

The path from the last lockup latch of chain 0 to ``scan_out[0]`` runs
through a repeater and the output buffer, which the resizer does not repair
(the ECO leaves setup from the latches out of its session after a crash of
the resizer there). The ECO now tries every buffer size on that path, as it
already did for the latch, and keeps the one with the most slack. Its own
session read +10.9 ps with the repeater at BUFx12f and the output buffer at
BUFx6f, but sign-off read -8.6 ps after the reroute. The output buffer's 127 ps
is mostly the wire from the repeater, since the latch stands beside the
chain's last flop and far from the port::

    1   25.0207    0.0123    0.0292    0.9024 v wire1996/Y (BUFx12f_ASAP7_75t_L)
    1   10.1567    0.0287    0.1269    1.0293 v output1988/Y (BUFx6f_ASAP7_75t_L)

Sizing does not mend that wire. The latch has to be placed by the port when
the chains are stitched.

Top rebuild
-----------

The top was started again from its power grid with the paired M7 straps and
the new ECO, on the partition views of runs 26 and 27. Global routing ended
with no overflow (M7 at 0.43% of its resource). The detailed router then read
2,839 violations after its first pass and was still in its second pass after
23 minutes, while two partition sign-off runs shared the machine, so the round
ended without the top's routing. Whether the 0.128 um gap inside each M7 pair
draws the router's violations is to be read from the next run's report before
anything else is changed.
