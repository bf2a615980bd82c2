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
``scripts/flat_timing.tcl`` (``make flat-timing``), run at commit 632ffe6 on
2026-12-26 06:47 UTC.

Inputs
------

Each level's netlist is ``LEVEL/layout/final.v`` and its parasitics
``LEVEL/parasitics/CORNER.spef`` under ``build/signoff``.

=================  ==================================
level              source
=================  ==================================
``otdr_tone``      SIGNOFF PASS, 2026-12-26 04:11 UTC
``otdr_combiner``  SIGNOFF PASS, 2026-12-26 03:29 UTC
``otdr_top``       SIGNOFF PASS, 2026-12-26 06:35 UTC
=================  ==================================

The linked design has 189881 cells. The parasitics of each partition are read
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
sample.pins             41/41    +223.6    +94.2    +54.9    ``adc_x[6]``                              ``sample_x[6]$_DFF_P_``
sample.station          80/80    +550.0    +87.0    +47.6    ``sample_x[0]$_DFF_P_``                   ``far_x[0]$_DFF_P_``
sample.tone0            41/41    +443.6    +179.4   +56.5    ``near_y[11]$_DFF_P_``                    ``u_tone0/sample_y[11]$_DFF_P_``
sample.tone1            41/41    +434.9    +193.2   +64.5    ``near_y[11]$_DFF_P_``                    ``u_tone1/sample_y[11]$_DFF_P_``
sample.tone2            41/41    +267.5    +282.0   +120.9   ``far_y[14]$_DFF_P_``                     ``u_tone2/sample_y[14]$_DFF_P_``
sample.tone3            41/41    +269.3    +284.6   +117.0   ``far_y[14]$_DFF_P_``                     ``u_tone3/sample_y[14]$_DFF_P_``
result.tone0            82/82    +581.4    +52.4    +27.6    ``u_tone0/res_valid$_SDFF_PN0_``          ``u_result_station0.out_valid$_SDFF_PN0_``
result.combiner0        82/82    +570.7    +126.4   +27.3    ``station_data[9]$_DFF_P_``               ``u_combiner/result_data[9]$_DFF_P_``
result.tone1            82/82    +564.1    +57.6    +33.1    ``u_tone1/res_valid$_SDFF_PN0_``          ``u_result_station1.out_valid$_SDFF_PN0_``
result.combiner1        82/82    +546.2    +118.3   +23.8    ``station_data[81]$_DFF_P_``              ``u_combiner/result_data[81]$_DFF_P_``
result.tone2            82/82    +367.1    +52.0    +27.3    ``u_tone2/res_valid$_SDFF_PN0_``          ``u_result_station2.out_valid$_SDFF_PN0_``
result.combiner2        82/82    +279.4    +170.6   +45.6    ``station_data[239]$_DFF_P_``             ``u_combiner/result_data[239]$_DFF_P_``
result.tone3            82/82    +249.8    +47.9    +22.9    ``u_tone3/res_valid$_SDFF_PN0_``          ``u_result_station3.out_valid$_SDFF_PN0_``
result.combiner3        82/82    +329.7    +205.7   +66.3    ``station_data[250]$_DFF_P_``             ``u_combiner/result_data[250]$_DFF_P_``
configuration.combiner  155/155  +374.7    +138.0   +17.9    ``cfg_mean_shift[1]$_SDFFE_PN0P_``        ``u_combiner/mean_shift[1]$_DFF_P_``
configuration.tone0     60/60    +433.1    +116.6   +16.3    ``cfg_shift[3]$_SDFFE_PN0P_``             ``u_tone0/shift[3]$_DFF_P_``
configuration.tone1     60/60    +411.4    +122.5   +20.1    ``cfg_code[24]$_SDFFE_PN0P_``             ``u_tone1/code[0]$_DFF_P_``
configuration.tone2     60/60    +297.2    +236.5   +77.3    ``cfg_nco_step[94]$_SDFFE_PN0P_``         ``u_tone2/nco_step[30]$_DFF_P_``
configuration.tone3     60/60    +282.4    +222.8   +66.4    ``cfg_shift[15]$_SDFFE_PN0P_``            ``u_tone3/shift[3]$_DFF_P_``
trace.request           12/12    +418.6    +256.1   +68.6    ``trace_addr[6]$_DFFE_PP_``               ``u_combiner/trace_address[6]$_DFF_P_``
trace.answer            34/34    +450.2    +137.6   +71.4    ``u_combiner/trace_valid$_SDFF_PN0_``     ``trace_word[14]$_DFFE_PP_``
status.shots            18/18    +405.5    +168.6   +90.9    ``u_combiner/acq_shots[3]$_SDFFE_PP0P_``  ``u_sequencer.shots_match$_SDFF_PN0_``
======================  =======  ========  =======  =======  ========================================  ==========================================

In the shift mode the same segments are timed against the 10 ns test clock.
Their worst figures:

=====  ======  ================  ===============
mode   corner  worst setup (ps)  worst hold (ps)
=====  ======  ================  ===============
shift  SS      +6571.2           +47.9
shift  FF      +6770.9           +22.9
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
sample.station          40    185        7      0.0  623.7   2108.9  691.5   2274.6  2745.1  143.2  8586.9   192.1
sample.tone0            41    54         3      0.0  89.0    803.2   203.7   889.7   22.7    35.5   2043.9   75.2
sample.tone1            41    53         2      0.0  89.1    781.0   201.2   889.3   22.7    35.5   2018.9   75.2
sample.tone2            41    115        5      0.0  1550.3  1108.5  2351.3  589.2   1589.8  155.1  7344.2   148.3
sample.tone3            41    119        5      0.0  1550.2  1136.4  2357.2  589.2   1589.8  155.1  7377.9   148.3
result.tone0            82    6          1      0.0  71.5    269.9   180.7   49.2    0.5     0.0    571.8    13.3
result.combiner0        82    82         1      0.0  297.9   588.6   451.7   40.7    0.0     0.0    1378.9   21.8
result.tone1            82    0          0      0.0  88.6    365.5   217.4   3.8     0.4     0.0    675.8    22.5
result.combiner1        82    89         2      0.0  392.1   1564.7  290.7   12.7    0.0     0.0    2260.2   60.2
result.tone2            82    11         5      0.0  385.6   487.1   315.8   11.8    159.2   15.1   1374.6   199.5
result.combiner2        82    363        8      0.0  3036.8  3603.0  5165.2  3026.9  4218.8  566.8  19617.5  229.0
result.tone3            82    14         7      0.0  213.3   623.1   212.7   36.4    261.0   0.7    1347.3   85.8
result.combiner3        82    414        8      0.0  3042.3  4403.2  4317.6  2358.4  5260.6  479.8  19861.9  225.2
configuration.combiner  155   165        3      0.0  727.0   1708.6  743.1   428.9   15.4    0.0    3623.0   75.6
configuration.tone0     60    62         3      0.0  415.5   364.0   888.4   61.1    82.0    0.0    1811.1   62.2
configuration.tone1     60    60         1      0.0  619.3   435.4   593.0   52.4    190.8   0.0    1890.9   63.3
configuration.tone2     60    134        4      0.0  3391.8  422.8   4078.1  88.2    309.6   0.0    8290.5   111.9
configuration.tone3     60    136        4      0.0  4455.2  445.4   3025.7  32.2    243.5   0.0    8202.0   126.0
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

