Adder mapping at synthesis
==========================

The first placement of each partition missed the 1 GHz clock by far. Both runs
used ``abc -D 1000`` on Yosys's default adder structure
(``make place-otdr_tone`` and ``make place-otdr_combiner``, 2026-12-22).

Cause
-----

ABC mapped every wide adder to a ripple chain of ``MAJx2`` cells. The worst
tone path is a 35-bit CIC integrator, 29 ``MAJx2`` in series at about 36 ps
each at SS::

    Startpoint: stream_path[3].u_cic.integrator[0][0]$_DFF_P_
    Endpoint: stream_path[3].u_cic.integrator[0][34]$_DFF_P_
         2    1.6   18.0   36.1  631.5 v _44107_/Y (MAJx2_ASAP7_75t_L)
                             1167.9   data arrival time
                             -232.1   slack (VIOLATED)

The 32-bit NCO accumulator, the correlator partial sums and the combiner's
power and weight adders showed the same structure. Placement repair can size
and buffer such a chain but cannot shorten it.

Fix
---

Synthesis now maps ``$lcu`` with Yosys's Kogge-Stone prefix network
(``-extra-map +/choices/kogge-stone.v``) and keeps ABC's own delay script. The
other choices were compared on the tone netlist with ideal wires at SS, with
the functional constraints (``openroad`` on each netlist, 2026-12-22):

=====================================  ======  ===========  ============
adder map and ABC script               cells   area (um2)   WNS (ps)
=====================================  ======  ===========  ============
default, delay script (first run)      34,981  4,937        -208
Sklansky, delay script                 35,155  4,990        -135
Han-Carlson, delay script              35,305  5,010        -140
Kogge-Stone, delay script (adopted)    40,415  5,470        -115
Kogge-Stone, map -B 0.9 with sizing    56,416  6,579        not timed
=====================================  ======  ===========  ============

The netlist figures carry no buffering on the high-fanout correlator inputs,
so they are pessimistic. Sklansky and Han-Carlson gained little because ABC
restructures the prefix tree back towards ripple chains.

Result
------

=================  =========  ==========  ===========  ==========
run                tone WNS   tone TNS    comb. WNS    comb. TNS
=================  =========  ==========  ===========  ==========
default map        -232.8 ps  -78,948 ps  -75.9 ps     -396.5 ps
Kogge-Stone        -10.1 ps   -137.1 ps   -1.6 ps      -2.1 ps
=================  =========  ==========  ===========  ==========

Placed figures are at 5_dpl with ideal clocks, SS for setup. The Kogge-Stone
map costs about 5,400 cells in the tone, which is already far above its planned
23,000 cells (see the table of runs).
