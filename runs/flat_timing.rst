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
``scripts/flat_timing.tcl`` (``make flat-timing``), run at commit ff0084d with
local changes on 2026-12-26 22:57 UTC.

Inputs
------

Each level's netlist is ``LEVEL/layout/final.v`` and its parasitics
``LEVEL/parasitics/CORNER.spef`` under ``build/signoff``.

=================  ==================================
level              source
=================  ==================================
``otdr_tone``      SIGNOFF PASS, 2026-12-26 20:17 UTC
``otdr_combiner``  SIGNOFF PASS, 2026-12-26 20:30 UTC
``otdr_top``       SIGNOFF PASS, 2026-12-26 22:52 UTC
=================  ==================================

The linked design has 194044 cells. The parasitics of each partition are read
onto every copy (``u_tone0``, ``u_tone1``, ``u_tone2``, ``u_tone3``,
``u_combiner``). Every loaded driver is annotated. 633 drivers without loads
have none. They are listed in ``build/flat/func_SS/unloaded.rpt`` (unread
input ports, the clock trees' dummy loads and buffers left without a load).

Whole design
------------

=====  ======  ==============  ==============  =============  =============
mode   corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)
=====  ======  ==============  ==============  =============  =============
func   SS      +11.3           0.0             +31.9          0.0
func   FF      +320.4          0.0             +9.8           0.0
shift  SS      +873.4          0.0             +31.9          0.0
shift  FF      +932.8          0.0             +10.1          0.0
=====  ======  ==============  ==============  =============  =============

In the shift mode test_mode holds the SE pin of every clock gate at 1, and
OpenSTA then passes no rising clock edge through the gate. SE of each of the
112 gates is therefore moved onto its ENA net for the shift sessions, so the
registers behind the gates and the scan hops into and out of them are timed.
Every session fails on negative setup or hold slack, on logic that check_setup
finds unclocked or unconstrained, and on a register clock pin that a clock
reaches without both edges.

Every session passes.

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
sample.pins             41/41    +138.2    +51.9    +31.2    ``adc_y[16]``                               ``sample_y[16]$_DFF_P_``
sample.station          80/80    +599.7    +112.7   +66.9    ``sample_y[13]$_DFF_P_``                    ``far_y[13]$_DFF_P_``
sample.tone0            41/41    +425.3    +217.2   +78.8    ``near_y[6]$_DFF_P_``                       ``u_tone0/sample_y[6]$_DFF_P_``
sample.tone1            41/41    +418.0    +217.6   +78.3    ``near_y[6]$_DFF_P_``                       ``u_tone1/sample_y[6]$_DFF_P_``
sample.tone2            41/41    +268.5    +336.3   +148.6   ``far_y[14]$_DFF_P_``                       ``u_tone2/sample_y[14]$_DFF_P_``
sample.tone3            41/41    +208.2    +331.8   +143.9   ``far_y[6]$_DFF_P_``                        ``u_tone3/sample_y[6]$_DFF_P_``
result.tone0            82/82    +571.5    +33.1    +20.5    ``u_tone0/res_valid$_SDFF_PN0_``            ``u_result_station0.out_valid$_SDFF_PN0_``
result.combiner0        82/82    +487.4    +153.8   +44.5    ``u_result_station0.out_first$_SDFF_PN0_``  ``u_combiner/result_first$_SDFF_PN0_``
result.tone1            82/82    +526.2    +43.1    +24.9    ``u_tone1/res_valid$_SDFF_PN0_``            ``u_result_station1.out_valid$_SDFF_PN0_``
result.combiner1        82/82    +413.1    +150.3   +42.7    ``station_data[80]$_DFF_P_``                ``u_combiner/result_data[80]$_DFF_P_``
result.tone2            82/82    +348.5    +34.1    +10.1    ``u_tone2/res_valid$_SDFF_PN0_``            ``u_result_station2.out_valid$_SDFF_PN0_``
result.combiner2        82/82    +261.4    +223.7   +76.3    ``station_data[237]$_DFF_P_``               ``u_combiner/result_data[237]$_DFF_P_``
result.tone3            82/82    +301.9    +35.4    +11.5    ``u_tone3/res_first$_SDFF_PN0_``            ``u_result_station3.out_first$_SDFF_PN0_``
result.combiner3        82/82    +252.4    +261.6   +94.6    ``station_data[258]$_DFF_P_``               ``u_combiner/result_data[258]$_DFF_P_``
configuration.combiner  155/155  +368.6    +131.5   +15.3    ``cfg_mean_shift[0]$_SDFFE_PN0P_``          ``u_combiner/mean_shift[0]$_DFF_P_``
configuration.tone0     60/60    +499.8    +104.6   +15.0    ``cfg_nco_step[12]$_SDFFE_PN0P_``           ``u_tone0/nco_step[12]$_DFF_P_``
configuration.tone1     60/60    +519.0    +101.7   +12.5    ``cfg_shift[7]$_SDFFE_PN0P_``               ``u_tone1/shift[3]$_DFF_P_``
configuration.tone2     60/60    +321.3    +226.9   +67.5    ``cfg_nco_step[79]$_SDFFE_PN0P_``           ``u_tone2/nco_step[15]$_DFF_P_``
configuration.tone3     60/60    +310.6    +216.9   +60.8    ``cfg_nco_step[117]$_SDFFE_PN0P_``          ``u_tone3/nco_step[21]$_DFF_P_``
trace.request           12/12    +427.1    +233.9   +48.3    ``trace_addr[7]$_DFFE_PP_``                 ``u_combiner/trace_address[7]$_DFF_P_``
trace.answer            34/34    +326.4    +95.4    +50.7    ``u_combiner/trace_valid$_SDFF_PN0_``       ``trace_word[27]$_DFFE_PP_``
status.shots            18/18    +377.8    +112.8   +58.7    ``u_combiner/acq_shots[0]$_SDFFE_PP0P_``    ``u_sequencer.shots_match$_SDFF_PN0_``
======================  =======  ========  =======  =======  ==========================================  ==========================================

In the shift mode the same segments are timed against the 10 ns test clock.
Their worst figures:

=====  ======  ================  ===============
mode   corner  worst setup (ps)  worst hold (ps)
=====  ======  ================  ===============
shift  SS      +6491.0           +33.1
shift  FF      +6741.9           +10.1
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
sample.pins             41    163        4      0.0  217.8   431.7   94.0    10.1    0.0     0.0    753.6    66.8
sample.station          40    173        4      0.0  404.1   2248.0  490.9   2209.1  2742.5  98.0   8192.6   185.7
sample.tone0            41    48         2      0.0  69.0    879.8   178.3   740.8   13.9    77.8   1959.6   79.4
sample.tone1            41    48         2      0.0  68.8    878.5   179.0   742.6   13.9    77.8   1960.6   79.4
sample.tone2            41    123        5      0.0  1766.1  1156.8  2058.0  673.8   2073.7  172.2  7900.6   158.0
sample.tone3            41    133        6      0.0  1774.0  1284.9  2062.6  673.8   2073.7  172.2  8041.2   158.0
result.tone0            82    41         1      0.0  115.5   330.4   164.7   21.5    0.0     0.0    632.1    13.2
result.combiner0        82    82         1      0.0  309.6   573.8   421.0   30.7    0.0     0.0    1335.2   31.2
result.tone1            82    22         1      0.0  120.7   392.2   199.6   0.0     0.0     0.0    712.5    32.8
result.combiner1        82    82         1      0.0  402.4   1508.3  270.9   118.0   0.0     0.0    2299.6   73.1
result.tone2            82    82         7      0.0  440.6   400.2   273.4   69.4    0.9     0.0    1184.4   83.9
result.combiner2        82    360        8      0.0  2823.1  3494.1  5231.7  2811.8  4536.7  872.8  19770.2  224.3
result.tone3            82    75         7      0.0  310.9   469.1   209.3   39.5    183.6   0.0    1212.3   141.4
result.combiner3        82    425        9      0.0  3853.8  4638.6  4338.6  2646.9  4416.5  335.9  20230.3  218.1
configuration.combiner  155   177        3      0.0  479.1   1576.3  867.6   219.2   39.9    0.0    3182.1   61.4
configuration.tone0     60    68         2      0.0  516.2   358.8   906.1   69.5    28.2    0.0    1878.8   57.5
configuration.tone1     60    61         2      0.0  660.9   409.9   753.4   63.6    108.7   0.0    1996.3   57.0
configuration.tone2     60    132        4      0.0  2852.3  452.5   4379.2  95.0    172.7   0.0    7951.7   136.1
configuration.tone3     60    131        4      0.0  3668.5  450.3   2799.2  56.2    884.4   0.0    7858.5   135.6
trace.request           12    24         2      0.0  48.4    85.6    367.3   38.8    451.5   0.0    991.6    86.4
trace.answer            33    0          0      0.0  142.8   17.3    977.6   65.2    612.7   5.3    1820.9   69.7
status.shots            17    1          1      0.0  80.0    38.5    345.2   30.9    0.0     0.0    494.5    34.8
======================  ====  =========  =====  ===  ======  ======  ======  ======  ======  =====  =======  =======

Partition outputs wired to partition inputs without a register of the top: 0.
Paths that enter a partition and leave it without a register, in flat timing:
0.

Not checked
-----------

- Paths through the SRAMs rest on their typical view with a 10% derate and are
  estimates.

