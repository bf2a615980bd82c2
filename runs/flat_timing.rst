Flat timing
===========

The whole hierarchy is timed flat in OpenSTA, with the netlists of the top,
the four tone copies and the combiner linked into one design, at SS and FF in
the functional and shift modes, one session each. The constraints are the
top's own for the mode, with 5% derates and 10% on the SRAMs, whose view is
typical only. Figures through the SRAMs are therefore estimates.

This run is of the routed levels as the sign-off command exported them, with
their extracted parasitics and the clocks propagated through the built trees.

This file is written by ``scripts/flat_summary.tcl`` from the sessions of
``scripts/flat_timing.tcl`` (``make flat-timing``), run at commit cf562f0 with
local changes on 2026-12-24 09:33 UTC.

Inputs
------

Each level's netlist is ``LEVEL/layout/final.v`` and its parasitics
``LEVEL/parasitics/CORNER.spef`` under ``build/signoff``.

=================  ==================================
level              source
=================  ==================================
``otdr_tone``      SIGNOFF PASS, 2026-12-24 07:36 UTC
``otdr_combiner``  SIGNOFF OPEN, 2026-12-24 08:59 UTC
``otdr_top``       SIGNOFF OPEN, 2026-12-24 09:25 UTC
=================  ==================================

The linked design has 195040 cells. The parasitics of each partition are read
onto every copy (``u_tone0``, ``u_tone1``, ``u_tone2``, ``u_tone3``,
``u_combiner``). Every loaded driver is annotated. 656 drivers without loads
have none. They are listed in ``build/flat/func_SS/unloaded.rpt`` (unread
input ports, the clock trees' dummy loads and buffers left without a load).

Whole design
------------

=====  ======  ==============  ==============  =============  =============
mode   corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)
=====  ======  ==============  ==============  =============  =============
func   SS      -180.3          -653.2          -1.6           -1.6
func   FF      +47.0           0.0             +6.5           0.0
shift  SS      +917.1          0.0             +1.6           0.0
shift  FF      +962.6          0.0             +8.1           0.0
=====  ======  ==============  ==============  =============  =============

The twenty worst setup and hold paths of each session are in
``build/flat/MODE_CORNER/setup.rpt`` and ``hold.rpt``.

Bus segments
------------

Each segment runs between the registers of two stations. The ends column gives
the end registers that the segment's paths reach, against those that the RTL
has. The named registers are those of the worst setup path at SS in the
functional mode. Slacks are in ps.

======================  =======  ========  =======  =======  ==========================================  ==========================================
segment                 ends     setup SS  hold SS  hold FF  start register                              end register
======================  =======  ========  =======  =======  ==========================================  ==========================================
sample.pins             41/41    +281.6    -1.6     +6.5     ``adc_marker``                              ``marker$_SDFF_PN0_``
sample.station          40/80    +607.6    +41.6    +14.1    ``sample_y[1]$_DFF_P_``                     ``far_y[1]$_DFF_P_``
sample.tone0            41/41    +266.5    +238.5   +88.2    ``far_x[3]$_DFF_P_``                        ``u_tone0/sample_x[3]$_DFF_P_``
sample.tone1            41/41    +231.6    +363.1   +159.4   ``far_x[15]$_DFF_P_``                       ``u_tone1/sample_x[15]$_DFF_P_``
sample.tone2            41/41    +11.4     +359.9   +153.5   ``far_x[11]$_DFF_P_``                       ``u_tone2/sample_x[11]$_DFF_P_``
sample.tone3            41/41    +7.8      +372.3   +158.8   ``far_x[11]$_DFF_P_``                       ``u_tone3/sample_x[11]$_DFF_P_``
result.tone0            82/82    +613.1    +43.8    +25.1    ``u_tone0/res_valid$_SDFF_PN0_``            ``u_result_station0.out_valid$_SDFF_PN0_``
result.combiner0        82/82    +486.7    +154.5   +51.2    ``u_result_station0.out_first$_SDFF_PN0_``  ``u_combiner/result_first$_SDFF_PN0_``
result.tone1            82/82    +514.6    +42.6    +23.1    ``u_tone1/res_valid$_SDFF_PN0_``            ``u_result_station1.out_valid$_SDFF_PN0_``
result.combiner1        82/82    +477.2    +118.7   +33.5    ``station_data[129]$_DFF_P_``               ``u_combiner/result_data[129]$_DFF_P_``
result.tone2            82/82    +496.1    +29.7    +8.1     ``u_tone2/res_valid$_SDFF_PN0_``            ``u_result_station2.out_valid$_SDFF_PN0_``
result.combiner2        82/82    +261.1    +151.2   +49.5    ``station_data[197]$_DFF_P_``               ``u_combiner/result_data[197]$_DFF_P_``
result.tone3            82/82    +258.6    +68.3    +46.9    ``u_tone3/res_data[21]$_SDFF_PN1_``         ``station_data[261]$_DFF_P_``
result.combiner3        82/82    +47.5     +134.7   +42.3    ``station_data[242]$_DFF_P_``               ``u_combiner/result_data[242]$_DFF_P_``
configuration.combiner  155/155  +417.7    +124.9   +32.5    ``cfg_mean_shift[2]$_SDFFE_PN1P_``          ``u_combiner/mean_shift[2]$_DFF_P_``
configuration.tone0     60/60    +475.6    +181.0   +56.9    ``cfg_shift[1]$_SDFFE_PN0P_``               ``u_tone0/shift[1]$_DFF_P_``
configuration.tone1     60/60    +458.2    +181.1   +56.9    ``cfg_shift[4]$_SDFFE_PN0P_``               ``u_tone1/shift[0]$_DFF_P_``
configuration.tone2     60/60    +345.4    +205.9   +53.4    ``cfg_nco_step[84]$_SDFFE_PN0P_``           ``u_tone2/nco_step[20]$_DFF_P_``
configuration.tone3     60/60    -74.8     +239.4   +72.9    ``cfg_nco_step[104]$_SDFFE_PN0P_``          ``u_tone3/nco_step[8]$_DFF_P_``
trace.request           12/12    +343.4    +214.0   +58.4    ``trace_addr[10]$_DFFE_PP_``                ``u_combiner/trace_address[10]$_DFF_P_``
trace.answer            34/34    +300.5    +101.6   +30.3    ``u_combiner/trace_valid$_SDFF_PN0_``       ``trace_word[14]$_DFFE_PP_``
status.shots            18/18    +356.8    +171.4   +80.0    ``u_combiner/acq_shots[12]$_SDFFE_PP0P_``   ``u_sequencer.shots_match$_SDFF_PN0_``
======================  =======  ========  =======  =======  ==========================================  ==========================================

Segments whose end registers differ from the RTL's: ``sample.station`` (40 of
80).

In the shift mode the same segments are timed against the 10 ns test clock.
Their worst figures:

=====  ======  ================  ===============
mode   corner  worst setup (ps)  worst hold (ps)
=====  ======  ================  ===============
shift  SS      +6628.0           +1.6
shift  FF      +6769.8           +8.1
=====  ======  ================  ===============

Layers, repeaters and feedthroughs
----------------------------------

Wire lengths (um) and repeaters of the top's nets on each segment, read from
``build/otdr_top/8_eco.odb`` by ``scripts/bus_layers.tcl``. A repeater is a
buffer or inverter of the top, and the depth is the most repeaters that one
bit passes.

======================  ====  =========  =====  ===  ======  ======  ======  ======  ======  =====  =======  =======
segment                 bits  repeaters  depth  M1   M2      M3      M4      M5      M6      M7     total    longest
======================  ====  =========  =====  ===  ======  ======  ======  ======  ======  =====  =======  =======
sample.pins             41    195        6      0.0  646.2   330.9   475.1   1.3     0.1     0.0    1453.6   142.6
sample.station          40    99         4      0.0  3827.6  294.3   296.6   4.2     0.0     0.0    4422.8   157.0
sample.tone0            41    250        9      0.0  2639.4  2598.1  1563.1  1284.9  2582.9  236.0  10904.5  413.4
sample.tone1            41    323        12     0.0  2894.3  3092.5  1464.2  1228.8  2398.2  236.5  11314.5  413.4
sample.tone2            41    254        9      0.0  2717.4  2659.1  1584.1  1329.9  2764.8  304.5  11359.8  413.4
sample.tone3            41    254        9      0.0  2717.4  2659.1  1584.1  1329.9  2764.8  304.5  11359.8  413.4
result.tone0            82    25         1      0.0  193.2   699.6   223.8   1.1     0.0     0.0    1117.7   54.9
result.combiner0        82    83         2      0.0  411.8   3051.1  225.8   50.5    1.2     0.0    3740.4   69.4
result.tone1            82    2          1      0.0  75.8    2419.6  284.2   24.7    0.0     0.0    2804.4   91.6
result.combiner1        82    85         2      0.0  425.7   3204.3  396.6   3264.6  6.6     99.2   7397.2   105.6
result.tone2            82    56         2      0.0  359.9   538.3   390.7   0.0     0.0     0.0    1288.8   96.6
result.combiner2        82    83         2      0.0  1313.3  2640.0  2736.4  1885.9  7091.4  426.7  16093.7  297.3
result.tone3            82    192        6      0.0  2630.9  5838.2  3688.8  2120.3  2670.1  486.5  17434.8  183.5
result.combiner3        82    155        6      0.0  2342.4  3708.1  1692.4  3088.1  1024.6  574.5  12430.0  176.5
configuration.combiner  155   162        2      0.0  792.6   731.9   1241.6  150.9   582.0   0.4    3499.4   135.1
configuration.tone0     60    60         1      0.0  406.7   251.8   769.6   66.3    130.1   0.0    1624.6   37.2
configuration.tone1     60    61         2      0.0  446.9   363.1   919.8   68.9    5.0     0.0    1803.6   72.3
configuration.tone2     60    101        3      0.0  2483.4  443.8   3268.4  85.9    721.7   0.3    7003.5   113.4
configuration.tone3     60    116        2      0.0  1741.2  637.6   3665.1  123.6   1643.3  0.0    7810.8   451.7
trace.request           12    24         2      0.0  256.1   56.1    429.0   39.5    412.7   6.1    1199.5   155.7
trace.answer            33    1          1      0.0  28.0    39.0    225.2   37.1    0.0     0.0    329.5    108.6
status.shots            17    2          1      0.0  197.7   120.3   948.7   48.5    223.2   0.1    1538.6   101.5
======================  ====  =========  =====  ===  ======  ======  ======  ======  ======  =====  =======  =======

Partition outputs wired to partition inputs without a register of the top: 0.
Paths that enter a partition and leave it without a register, in flat timing:
0.

Findings
--------

These findings were written by hand after the run, from its reports
(``build/flat/func_SS/setup.rpt`` and ``hold.rpt``); the script does not
write them.

The four worst setup paths at SS in the functional mode (-180.3 to -117.9 ps)
are scan joins from the combiner's lockup latches to the first scan flops of
``u_tone0``, as in the last round: each opens on the falling edge and has half
a cycle, and holding ``scan_en`` at 0 does not remove the scan input's setup
check. In the shift mode they pass with the 10 ns test clock.

The fifth, -74.8 ps, is new: ``cfg_nco_step[104]`` (``axi_clk``) to
``u_tone3/nco_step[8]``, on the configuration bus of the far column. One stage
takes 613.5 ps, from the top's ``place1310`` (a BUFx5) through the pin into
``u_tone3``'s first hold buffer, and the segment's longest net is now 451.7 um
(156.9 um in run 30). The top's own run, on the tone's timing view, passes
this path at SS. The cause of the long net was not traced in this round; the
routed ECO's buffers moved far by legalization (record Fourth round) are a
candidate, not a finding. The sixth, -2.1 ps inside the combiner, equals the
combiner's own sign-off figure. ``sample.tone3`` meets setup by only 7.8 ps and
``result.combiner3`` by 47.5 ps.

Hold misses at SS in the functional mode by 1.6 ps on ``sample.pins``
(``adc_marker`` to ``marker``); the top's own run reads -3.1 ps at FF on
``adc_y[14]`` to ``sample_y[14]``. Every AXI input meets hold.

No check for feedthroughs found one.

Not checked
-----------

- The registers of the segments named above that the paths do not reach.

- Paths through the SRAMs rest on their typical view with a 10% derate and are
  estimates.

