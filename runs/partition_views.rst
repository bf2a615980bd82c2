Partition views before the clock tree
=====================================

The top reads each partition as an abstract LEF and a Liberty model per
corner, written by ``flow/views.tcl`` from the partition's placed database,
one corner per session. The first top placement with these views
(``make place-otdr_top``, 2026-12-22) reported a far-tone result path with a
negative clock-to-output delay::

    Startpoint: u_tone2 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_result_station2.out_first$_SDFF_PN0_
                 0.0    0.0    0.0 ^ u_tone2/clk (otdr_tone)
         1    4.2   38.2 -1592.8 -1592.8 ^ u_tone2/res_first (otdr_tone)
                                 2350.2   slack (MET)

Cause
-----

The tone's placed database has no clock tree, so ``clk`` and each gated clock
are single nets to hundreds of registers. ``write_timing_model`` measured
their delay and wrote it into the model as the clock pin's
``max_clock_tree_path`` (1,825.3 ps rise at SS). The top, whose clocks are
ideal, then took that latency off every output arc. Every path out of a
partition was optimistic by about 1.6 ns.

Fix
---

A view written from a database whose ``clk`` drives more than 64 pins is now
written with ideal clock nets (``set_ideal_network`` on every net that reaches
a ``CLK`` pin) and zero delay through the clock gates
(``set_assigned_delay`` from ``CLK`` to ``GCLK``). Only ideal clock nets left
the clock gates' own delay in the model (1,050.3 ps), so both were needed. A
view from a database with a clock tree is written as it is.

=========================================  ===========  ===========
figure (top at placement, SS)              before       after
=========================================  ===========  ===========
tone ``max_clock_tree_path``               1,825.3 ps   0 ps
combiner ``max_clock_tree_path``           not read     0 ps
``clk`` to ``u_tone2/res_first``           -1,592.8 ps  +221.4 ps
far tone results out, setup slack          +2,185.8 ps  +358.6 ps
=========================================  ===========  ===========

The views were also written without the partitions' ``set_driving_cell``,
which ``write_timing_model`` would add to every arc, and without their case
analysis, so one model holds the scan and functional arcs for both of the
top's modes.

Open
----

Once the partitions have a clock tree, their real latency goes into the views
and the top's tree must be balanced against it. That has not been run.
