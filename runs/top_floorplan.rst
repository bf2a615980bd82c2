Top floorplan
=============

The top is placed with the partitions as fixed blocks, sized from their
abstracts. The figures below come from ``make place-otdr_top`` on 2026-12-22,
with the views written from the partitions' placed databases of that day
(``flow/views.tcl``). Timing is at placement with ideal clocks, at SS with 5%
derates and 30 ps setup uncertainty, and hold at FF.

Outline
-------

The abstracts gave these sizes:

===============  ==============  ==============
partition        width (um)      height (um)
===============  ==============  ==============
``otdr_tone``    120.420         90.180
``otdr_combiner``  129.330       86.400
===============  ==============  ==============

The die is built from them west to east and south to north. Every strip and
channel is 10.8 um (40 rows, 200 sites), inside the specification's 12 um
limit, and the core margin is 1.08 um::

    width  = 1.08 + 10.8 + 129.33 + 10.8 + 120.42 + 10.8 + 120.42 + 1.08 = 404.73 um
    height = 1.08 + 90.18 + 10.8 + 90.18 + 10.8 + 1.08                   = 204.12 um

The outline is 1.98 times as wide as tall. ``place_macro`` puts each block on
the routing grid, so the channels measure 10.78 to 10.82 um.

================  ===========  ===========================
region            x (um)       y (um)
================  ===========  ===========================
west strip        1.08-11.90   1.08-203.04
channel a         141.23-152.02  1.08-192.24
channel b         152.02-403.65  91.27-102.10
channel c         272.44-283.25  1.08-192.24
north strip       1.08-403.65  192.24-203.04
================  ===========  ===========================

==============  ===========  ======================
instance        orientation  origin (um)
==============  ===========  ======================
``u_combiner``  R0           11.904, 105.840
``u_tone0``     R0           152.016, 102.096
``u_tone1``     MX           152.016, 1.092
``u_tone2``     R0           283.248, 102.096
``u_tone3``     MX           283.248, 1.092
==============  ===========  ======================

The combiner is one SRAM high, so it is aligned with the north strip, where its
``trace_*``, ``acq_*`` and ``cfg_*`` pins meet the register block and the
trace bridge. The area south of it (129.3 x 104.8 um, 16% of the die) is
neither strip nor channel. Its rows and taps are removed, so it takes no cells.
A combiner as tall as the two tone rows and channel b (191 um) would be about
58 um wide and would give that area back.

Pins are placed by ``place_pins`` in three regions: ``adc_*`` and
``tx_trigger`` along the west strip (M4), the AXI4-Lite port with ``axi_aclk``
and ``axi_aresetn`` along the north strip (M5), and ``clk``, ``rst_n`` and the
test ports at the south mouth of channel a (M5), the only gap on the south
edge beside the core logic.

Power grid
----------

The strips and channels have M1 and M2 rails, M5 and M6 straps at a 5.4 um
pitch as in the partitions, and M7 straps (0.544 um, one pair every 10.8 um)
across the whole die. The M7 straps land on the partitions' M6 power pins. M8
and M9 form a mesh of 1.6 um straps, one pair every 10 um. Over a partition
the top's M5 and M6 straps are removed, so the reserved M6 band stays free for
signals.

VDD and VSS bumps alternate, each rail on a 50 um grid, with the VSS grid
offset by 25 um in both directions. This die holds 32 of each. Each bump feeds
every M9 strap of its net within its 16 um pad, at three points, which gives
368 source points. They are written to ``build/otdr_top/3_pdn.bumps.toml`` as
a ``[power]`` table for the sign-off configuration. Static IR drop has not been
analysed yet.

Results
-------

``build/otdr_top/5_dpl.rpt`` of run 12 in the table of runs:

==========================  ===========
item                        setup slack
==========================  ===========
``clk``                     +58.7 ps
``axi_clk``                 +62.6 ps
``axi_aclk`` (AXI ports)    +582.2 ps
samples to near tones       +508.8 ps
samples to far tones        +429.5 ps
near tone results out       +552.5 ps
far tone results out        +358.4 ps
results to the combiner     +486.5 ps
configuration out           +522.9 ps
hold at FF                  +2.3 ps
==========================  ===========

The worst ``clk`` path is the shot sequencer's period compare, from
``u_sequencer.period_count[2]`` through 15 cells to
``u_sequencer.triggers_left[0]`` (882.5 ps of 941.1 ps). The top holds 5,576
cells and 826.5 um2 after repair (5,128 cells at synthesis). That is 2.9% of
the core less the partitions, or about 6% of the strips and channels, since
the area south of the combiner takes no cells. A global route of
the placed top on M2 to M7 showed no overflow on any layer.
``make check-floorplan-otdr_top`` passed all 19 checks, and
``signoff run signoff/otdr_top.toml --early build/otdr_top/5_dpl.odb`` passed
lock, placement, constrained and exceptions.

Not yet checked
---------------

* The early run fails ``sdc`` in the functional mode, because the locked
  limits give no budget for the scan ports, no driver for ``clk``, the resets
  and the test inputs, and no load for ``axi_aclk`` in that mode. The SDC sets
  them as the shift mode does. With those entries added to the top's sign-off
  configuration, the same run passed ``sdc`` as well.
* The flow checks only the functional mode. The shift mode is checked by the
  early sign-off run alone.
* No clock tree, hold repair or scan stitching at the top, and no IR drop,
  routing or DRC. The via cut pitches for M6 to M7 and M8 to M9 are set but not
  yet checked by DRC.
* The partitions' views come from placed databases without a clock tree, so
  their clocks are ideal (see ``partition_views``).
