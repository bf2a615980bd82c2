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
``scripts/flat_timing.tcl`` (``make flat-timing``), run at commit f06669c on
2026-12-25 20:35 UTC.

Inputs
------

Each level's netlist is ``LEVEL/layout/final.v`` and its parasitics
``LEVEL/parasitics/CORNER.spef`` under ``build/signoff``.

=================  ==================================
level              source
=================  ==================================
``otdr_tone``      SIGNOFF PASS, 2026-12-25 17:41 UTC
``otdr_combiner``  SIGNOFF PASS, 2026-12-25 16:38 UTC
``otdr_top``       SIGNOFF OPEN, 2026-12-25 20:21 UTC
=================  ==================================

The linked design has 189861 cells. The parasitics of each partition are read
onto every copy (``u_tone0``, ``u_tone1``, ``u_tone2``, ``u_tone3``,
``u_combiner``). Every loaded driver is annotated. 603 drivers without loads
have none. They are listed in ``build/flat/func_SS/unloaded.rpt`` (unread
input ports, the clock trees' dummy loads and buffers left without a load).

Whole design
------------

=====  ======  ==============  ==============  =============  =============
mode   corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)
=====  ======  ==============  ==============  =============  =============
func   SS      +13.9           0.0             +32.6          0.0
func   FF      +355.1          0.0             +12.2          0.0
shift  SS      +948.9          0.0             +35.9          0.0
shift  FF      +975.7          0.0             +12.6          0.0
=====  ======  ==============  ==============  =============  =============

The twenty worst setup and hold paths of each session are in
``build/flat/MODE_CORNER/setup.rpt`` and ``hold.rpt``.

Bus segments
------------

Each segment runs between the registers of two stations. The ends column gives
the end registers that the segment's paths reach, against those that the RTL
has. The named registers are those of the worst setup path at SS in the
functional mode. Slacks are in ps.

======================  =======  ========  =======  =======  ========================================  ==========================================
segment                 ends     setup SS  hold SS  hold FF  start register                            end register
======================  =======  ========  =======  =======  ========================================  ==========================================
sample.pins             41/41    +224.7    +96.5    +54.7    ``adc_x[6]``                              ``sample_x[6]$_DFF_P_``
sample.station          80/80    +550.5    +85.1    +46.2    ``sample_x[0]$_DFF_P_``                   ``far_x[0]$_DFF_P_``
sample.tone0            41/41    +441.8    +180.2   +57.3    ``near_y[11]$_DFF_P_``                    ``u_tone0/sample_y[11]$_DFF_P_``
sample.tone1            41/41    +433.7    +192.8   +64.9    ``near_y[11]$_DFF_P_``                    ``u_tone1/sample_y[11]$_DFF_P_``
sample.tone2            41/41    +267.2    +283.0   +112.1   ``far_y[14]$_DFF_P_``                     ``u_tone2/sample_y[14]$_DFF_P_``
sample.tone3            41/41    +269.1    +285.0   +108.2   ``far_y[14]$_DFF_P_``                     ``u_tone3/sample_y[14]$_DFF_P_``
result.tone0            82/82    +580.3    +50.7    +26.4    ``u_tone0/res_valid$_SDFF_PN0_``          ``u_result_station0.out_valid$_SDFF_PN0_``
result.combiner0        82/82    +569.2    +125.5   +26.8    ``station_data[9]$_DFF_P_``               ``u_combiner/result_data[9]$_DFF_P_``
result.tone1            82/82    +564.6    +57.1    +32.9    ``u_tone1/res_valid$_SDFF_PN0_``          ``u_result_station1.out_valid$_SDFF_PN0_``
result.combiner1        82/82    +544.8    +119.3   +24.3    ``station_data[81]$_DFF_P_``              ``u_combiner/result_data[81]$_DFF_P_``
result.tone2            82/82    +368.2    +55.0    +29.4    ``u_tone2/res_valid$_SDFF_PN0_``          ``u_result_station2.out_valid$_SDFF_PN0_``
result.combiner2        82/82    +288.1    +169.7   +45.1    ``station_data[239]$_DFF_P_``             ``u_combiner/result_data[239]$_DFF_P_``
result.tone3            82/82    +260.9    +51.0    +25.0    ``u_tone3/res_valid$_SDFF_PN0_``          ``u_result_station3.out_valid$_SDFF_PN0_``
result.combiner3        82/82    +327.7    +206.3   +66.7    ``station_data[272]$_DFF_P_``             ``u_combiner/result_data[272]$_DFF_P_``
configuration.combiner  155/155  +380.5    +132.5   +15.1    ``cfg_mean_shift[1]$_SDFFE_PN0P_``        ``u_combiner/mean_shift[1]$_DFF_P_``
configuration.tone0     60/60    +442.7    +109.5   +12.5    ``cfg_shift[3]$_SDFFE_PN0P_``             ``u_tone0/shift[3]$_DFF_P_``
configuration.tone1     60/60    +421.3    +115.3   +16.2    ``cfg_code[24]$_SDFFE_PN0P_``             ``u_tone1/code[0]$_DFF_P_``
configuration.tone2     60/60    +301.8    +231.1   +74.6    ``cfg_nco_step[94]$_SDFFE_PN0P_``         ``u_tone2/nco_step[30]$_DFF_P_``
configuration.tone3     60/60    +289.4    +220.1   +64.9    ``cfg_shift[15]$_SDFFE_PN0P_``            ``u_tone3/shift[3]$_DFF_P_``
trace.request           12/12    +421.7    +254.0   +68.1    ``trace_addr[6]$_DFFE_PP_``               ``u_combiner/trace_address[6]$_DFF_P_``
trace.answer            34/34    +448.7    +139.2   +72.6    ``u_combiner/trace_valid$_SDFF_PN0_``     ``trace_word[14]$_DFFE_PP_``
status.shots            18/18    +404.6    +169.6   +92.0    ``u_combiner/acq_shots[3]$_SDFFE_PP0P_``  ``u_sequencer.shots_match$_SDFF_PN0_``
======================  =======  ========  =======  =======  ========================================  ==========================================

In the shift mode the same segments are timed against the 10 ns test clock.
Their worst figures:

=====  ======  ================  ===============
mode   corner  worst setup (ps)  worst hold (ps)
=====  ======  ================  ===============
shift  SS      +6571.0           +50.7
shift  FF      +6770.6           +20.4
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
sample.pins             41    123        3      0.0  128.2   321.0   66.7    15.9    50.0    0.0    581.8    66.3
sample.station          40    185        7      0.0  619.2   2109.3  695.6   2275.5  2745.7  142.6  8587.9   192.1
sample.tone0            41    54         3      0.0  96.9    806.5   191.6   879.8   23.7    41.6   2040.1   75.2
sample.tone1            41    53         2      0.0  94.3    782.6   191.7   881.3   23.7    41.6   2015.1   75.2
sample.tone2            41    115        5      0.0  1525.2  1108.0  2357.6  590.2   1608.4  155.0  7344.6   148.3
sample.tone3            41    119        5      0.0  1525.1  1136.0  2363.4  590.2   1608.4  155.0  7378.3   148.3
result.tone0            82    6          1      0.0  71.5    269.9   180.7   49.2    0.5     0.0    571.8    13.3
result.combiner0        82    82         1      0.0  297.9   588.6   451.7   40.7    0.0     0.0    1378.9   21.8
result.tone1            82    0          0      0.0  88.6    365.5   217.4   3.8     0.4     0.0    675.8    22.5
result.combiner1        82    89         2      0.0  390.0   1564.5  292.7   12.7    0.0     0.0    2259.8   60.2
result.tone2            82    11         5      0.0  384.4   486.3   334.6   14.2    141.7   16.6   1377.9   202.7
result.combiner2        82    363        8      0.0  3386.1  3662.7  5424.3  2894.8  3610.2  643.8  19621.9  234.2
result.tone3            82    14         7      0.0  213.5   605.2   207.4   50.7    267.4   0.0    1344.2   84.3
result.combiner3        82    396        8      0.0  3364.4  4484.3  4238.9  2173.7  4986.6  353.5  19601.3  233.3
configuration.combiner  155   165        3      0.0  727.0   1708.6  743.1   428.9   15.4    0.0    3623.0   75.6
configuration.tone0     60    62         3      0.0  416.7   364.2   889.8   60.5    81.8    0.4    1813.4   62.2
configuration.tone1     60    60         1      0.0  619.6   435.5   592.7   52.4    190.8   0.0    1891.0   63.3
configuration.tone2     60    134        4      0.0  3390.3  422.6   4077.7  88.3    311.5   0.0    8290.4   111.9
configuration.tone3     60    136        4      0.0  4457.4  446.3   3024.4  31.7    242.5   0.0    8202.3   126.0
trace.request           12    23         2      0.0  70.7    91.5    633.9   44.8    234.0   1.0    1075.8   85.0
trace.answer            33    0          0      0.0  165.2   19.1    893.3   61.6    595.5   0.0    1734.6   64.9
status.shots            17    0          0      0.0  84.8    38.7    389.3   28.3    0.0     0.0    541.1    40.2
======================  ====  =========  =====  ===  ======  ======  ======  ======  ======  =====  =======  =======

Partition outputs wired to partition inputs without a register of the top: 0.
Paths that enter a partition and leave it without a register, in flat timing:
0.

Not checked
-----------

- Paths through the SRAMs rest on their typical view with a 10% derate and are
  estimates.

