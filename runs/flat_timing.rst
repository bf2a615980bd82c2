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
``scripts/flat_timing.tcl`` (``make flat-timing``), run at commit f553e92 with
local changes on 2026-12-27 10:06 UTC.

Inputs
------

Each level's netlist is ``LEVEL/layout/final.v`` and its parasitics
``LEVEL/parasitics/CORNER.spef`` under ``build/signoff``.

=================  ==================================
level              source
=================  ==================================
``otdr_tone``      SIGNOFF PASS, 2026-12-27 03:20 UTC
``otdr_combiner``  SIGNOFF PASS, 2026-12-27 02:03 UTC
``otdr_top``       SIGNOFF PASS, 2026-12-27 09:39 UTC
=================  ==================================

The linked design has 194045 cells. The parasitics of each partition are read
onto every copy (``u_tone0``, ``u_tone1``, ``u_tone2``, ``u_tone3``,
``u_combiner``). Every loaded driver is annotated. 633 drivers without loads
have none. They are listed in ``build/flat/func_SS/unloaded.rpt`` (unread
input ports, the clock trees' dummy loads and buffers left without a load).

Whole design
------------

=====  ======  ==============  ==============  =============  =============
mode   corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)
=====  ======  ==============  ==============  =============  =============
func   SS      +3.3            0.0             +31.4          0.0
func   FF      +319.8          0.0             +11.0          0.0
shift  SS      +896.2          0.0             +31.4          0.0
shift  FF      +951.2          0.0             +11.0          0.0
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
sample.pins             41/41    +108.4    +167.8   +79.7    ``adc_y[15]``                               ``sample_y[15]$_DFF_P_``
sample.station          80/80    +588.1    +91.7    +46.7    ``sample_y[13]$_DFF_P_``                    ``near_y[13]$_DFF_P_``
sample.tone0            41/41    +460.7    +196.4   +68.2    ``near_y[18]$_DFF_P_``                      ``u_tone0/sample_y[18]$_DFF_P_``
sample.tone1            41/41    +459.5    +200.4   +70.0    ``near_y[6]$_DFF_P_``                       ``u_tone1/sample_y[6]$_DFF_P_``
sample.tone2            41/41    +251.9    +302.3   +130.1   ``far_y[11]$_DFF_P_``                       ``u_tone2/sample_y[11]$_DFF_P_``
sample.tone3            41/41    +248.6    +310.4   +136.1   ``far_y[11]$_DFF_P_``                       ``u_tone3/sample_y[11]$_DFF_P_``
result.tone0            82/82    +539.5    +53.1    +26.4    ``u_tone0/res_valid$_SDFF_PN0_``            ``u_result_station0.out_valid$_SDFF_PN0_``
result.combiner0        82/82    +511.3    +134.8   +32.2    ``u_result_station0.out_first$_SDFF_PN0_``  ``u_combiner/result_first$_SDFF_PN0_``
result.tone1            82/82    +522.0    +53.8    +31.6    ``u_tone1/res_valid$_SDFF_PN0_``            ``u_result_station1.out_valid$_SDFF_PN0_``
result.combiner1        82/82    +524.3    +138.9   +37.5    ``station_data[93]$_DFF_P_``                ``u_combiner/result_data[93]$_DFF_P_``
result.tone2            82/82    +361.1    +31.4    +16.2    ``u_tone2/res_valid$_SDFF_PN0_``            ``u_result_station2.out_valid$_SDFF_PN0_``
result.combiner2        82/82    +265.0    +207.0   +67.0    ``station_data[230]$_DFF_P_``               ``u_combiner/result_data[230]$_DFF_P_``
result.tone3            82/82    +353.1    +35.1    +15.2    ``u_tone3/res_valid$_SDFF_PN0_``            ``u_result_station3.out_valid$_SDFF_PN0_``
result.combiner3        82/82    +207.5    +237.3   +101.6   ``station_data[301]$_DFF_P_``               ``u_combiner/result_data[301]$_DFF_P_``
configuration.combiner  155/155  +369.3    +135.8   +16.3    ``cfg_mean_shift[0]$_SDFFE_PN0P_``          ``u_combiner/mean_shift[0]$_DFF_P_``
configuration.tone0     60/60    +522.4    +112.3   +13.7    ``cfg_shift[1]$_SDFFE_PN0P_``               ``u_tone0/shift[1]$_DFF_P_``
configuration.tone1     60/60    +458.8    +114.9   +15.0    ``cfg_code[36]$_SDFFE_PN0P_``               ``u_tone1/code[12]$_DFF_P_``
configuration.tone2     60/60    +343.0    +212.7   +53.6    ``cfg_nco_step[75]$_SDFFE_PN0P_``           ``u_tone2/nco_step[11]$_DFF_P_``
configuration.tone3     60/60    +327.2    +197.5   +47.3    ``cfg_nco_step[105]$_SDFFE_PN0P_``          ``u_tone3/nco_step[9]$_DFF_P_``
trace.request           12/12    +432.2    +245.7   +53.3    ``trace_req$_SDFFE_PP0P_``                  ``u_combiner/trace_request$_SDFF_PN0_``
trace.answer            34/34    +346.1    +133.7   +68.9    ``u_combiner/trace_valid$_SDFF_PN0_``       ``trace_word[10]$_DFFE_PP_``
status.shots            18/18    +447.8    +168.5   +93.6    ``u_combiner/acq_shots[16]$_SDFFE_PP0P_``   ``u_sequencer.shots_match$_SDFF_PN0_``
======================  =======  ========  =======  =======  ==========================================  ==========================================

In the shift mode the same segments are timed against the 10 ns test clock.
Their worst figures:

=====  ======  ================  ===============
mode   corner  worst setup (ps)  worst hold (ps)
=====  ======  ================  ===============
shift  SS      +6457.8           +31.4
shift  FF      +6722.3           +15.2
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
sample.pins             41    164        4      0.0  165.9   404.7   138.6   17.3    70.0    0.0    796.6    72.7
sample.station          40    171        4      0.0  608.0   1462.9  745.0   2344.0  2858.6  74.9   8093.4   196.0
sample.tone0            41    49         2      0.0  83.0    806.7   235.8   796.2   17.0    69.5   2008.2   85.6
sample.tone1            41    49         2      0.0  83.1    802.3   238.2   799.2   17.0    69.5   2009.3   85.6
sample.tone2            41    111        5      0.0  1622.1  1292.5  2123.0  506.6   1599.2  55.7   7199.1   153.2
sample.tone3            41    118        5      0.0  1624.8  1380.4  2128.5  506.6   1599.2  55.7   7295.2   153.2
result.tone0            82    6          1      0.0  89.7    340.6   171.3   3.0     0.0     0.0    604.7    14.1
result.combiner0        82    82         1      0.0  332.3   622.9   409.1   6.7     0.3     0.0    1371.2   18.5
result.tone1            82    0          0      0.0  67.6    397.9   240.7   0.0     0.0     0.0    706.2    24.5
result.combiner1        82    82         1      0.0  393.5   1537.5  287.4   99.2    0.0     0.0    2317.6   67.0
result.tone2            82    34         5      0.0  374.4   425.3   241.1   30.0    80.7    0.0    1151.5   163.2
result.combiner2        82    369        8      0.0  2924.7  3816.2  5240.4  2804.4  4463.9  920.1  20169.5  204.3
result.tone3            82    52         5      0.0  298.5   361.4   130.2   58.7    277.1   40.6   1166.6   192.0
result.combiner3        82    445        9      0.0  3947.3  4760.9  4018.3  2545.6  4642.2  738.6  20652.7  219.8
configuration.combiner  155   178        4      0.0  546.5   1661.1  734.1   187.9   46.8    0.0    3176.4   68.4
configuration.tone0     60    79         2      0.0  340.8   293.8   1044.5  45.2    17.2    0.0    1741.5   56.8
configuration.tone1     60    67         2      0.0  615.5   375.6   1211.5  54.1    65.1    0.0    2321.9   66.1
configuration.tone2     60    126        4      0.0  2957.6  367.7   3366.0  78.5    688.9   0.0    7458.8   132.3
configuration.tone3     60    129        4      0.0  2924.5  439.1   3088.9  58.6    1023.5  0.0    7534.5   138.2
trace.request           12    24         2      0.0  176.4   69.7    383.3   25.4    274.6   0.0    929.2    79.6
trace.answer            33    0          0      0.0  148.2   44.9    1237.8  90.4    350.0   2.0    1873.3   70.3
status.shots            17    2          1      0.0  163.4   72.0    296.6   18.9    89.8    0.0    640.6    44.8
======================  ====  =========  =====  ===  ======  ======  ======  ======  ======  =====  =======  =======

Partition outputs wired to partition inputs without a register of the top: 0.
Paths that enter a partition and leave it without a register, in flat timing:
0.

Not checked
-----------

- Paths through the SRAMs rest on their typical view with a 10% derate and are
  estimates.

