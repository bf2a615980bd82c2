Flat timing
===========

The whole hierarchy is timed flat in OpenSTA, with the netlists of the top,
the four tone copies and the combiner linked into one design, at SS and FF in
the functional and shift modes, one session each. The constraints are the
top's own for the mode, with 5% derates and 10% on the SRAMs, whose view is
typical only. Figures through the SRAMs are therefore estimates.

This run is of the flow's own final databases (8_eco), with the flow's
extraction and the clocks propagated through the built trees. The sign-off
command extracts each level again, so its figures can differ by a few
picoseconds.

This file is written by ``scripts/flat_summary.tcl`` from the sessions of
``scripts/flat_timing.tcl`` (``make flat-timing-eco``), run at commit 2e8e88a
with local changes on 2026-12-24 03:38 UTC.

Inputs
------

Each level's netlist is ``LEVEL/layout/final.v`` and its parasitics
``LEVEL/parasitics/CORNER.spef`` under ``build/flat/eco/input``.

=================  =======================================================================
level              source
=================  =======================================================================
``otdr_tone``      routed build/otdr_tone/8_eco.v and 8_eco.spef, 2026-12-24 00:43 UTC
``otdr_combiner``  routed build/otdr_combiner/8_eco.v and 8_eco.spef, 2026-12-24 00:58 UTC
``otdr_top``       routed build/otdr_top/8_eco.v and 8_eco.spef, 2026-12-24 03:36 UTC
=================  =======================================================================

The linked design has 195008 cells. The 251573 fill, decap and tap cells have
no timing view and no signal pin, and are not counted. The parasitics of each
partition are read onto every copy (``u_tone0``, ``u_tone1``, ``u_tone2``,
``u_tone3``, ``u_combiner``). Every loaded driver is annotated. 668 drivers
without loads have none. They are listed in
``build/flat/eco/timing/func_SS/unloaded.rpt`` (unread input ports, the clock
trees' dummy loads and buffers left without a load).

Whole design
------------

=====  ======  ==============  ==============  =============  =============
mode   corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)
=====  ======  ==============  ==============  =============  =============
func   SS      -180.4          -517.5          +23.8          0.0
func   FF      +52.1           0.0             -39.4          -49.2
shift  SS      +953.2          0.0             +5.3           0.0
shift  FF      +977.6          0.0             -35.8          -52.9
=====  ======  ==============  ==============  =============  =============

The twenty worst setup and hold paths of each session are in
``build/flat/eco/timing/MODE_CORNER/setup.rpt`` and ``hold.rpt``.

Bus segments
------------

Each segment runs between the registers of two stations. The ends column gives
the end registers that the segment's paths reach, against those that the RTL
has. The named registers are those of the worst setup path at SS in the
functional mode. Slacks are in ps.

======================  =======  ========  =======  =======  ==========================================  ==========================================
segment                 ends     setup SS  hold SS  hold FF  start register                              end register
======================  =======  ========  =======  =======  ==========================================  ==========================================
sample.pins             41/41    +273.6    +50.0    +28.5    ``adc_marker``                              ``marker$_SDFF_PN0_``
sample.station          40/80    +654.6    +42.0    +15.7    ``sample_y[1]$_DFF_P_``                     ``far_y[1]$_DFF_P_``
sample.tone0            41/41    +321.6    +177.3   +47.9    ``far_x[4]$_DFF_P_``                        ``u_tone0/sample_x[4]$_DFF_P_``
sample.tone1            41/41    +317.5    +126.2   +19.7    ``far_x[4]$_DFF_P_``                        ``u_tone1/sample_x[4]$_DFF_P_``
sample.tone2            41/41    +65.9     +271.9   +108.6   ``far_marker$_SDFF_PN0_``                   ``u_tone2/marker$_SDFF_PN0_``
sample.tone3            41/41    +63.0     +278.0   +113.1   ``far_x[0]$_DFF_P_``                        ``u_tone3/sample_x[0]$_DFF_P_``
result.tone0            82/82    +581.3    +61.6    +40.4    ``u_tone0/res_valid$_SDFF_PN0_``            ``u_result_station0.out_valid$_SDFF_PN0_``
result.combiner0        82/82    +525.5    +110.1   +15.5    ``u_result_station0.out_first$_SDFF_PN0_``  ``u_combiner/result_first$_SDFF_PN0_``
result.tone1            82/82    +483.8    +81.2    +57.1    ``u_tone1/res_valid$_SDFF_PN0_``            ``u_result_station1.out_valid$_SDFF_PN0_``
result.combiner1        82/82    +503.7    +88.1    +4.4     ``station_data[96]$_DFF_P_``                ``u_combiner/result_data[96]$_DFF_P_``
result.tone2            82/82    +483.7    +47.1    +17.8    ``u_tone2/res_valid$_SDFF_PN0_``            ``u_result_station2.out_valid$_SDFF_PN0_``
result.combiner2        82/82    +309.9    +102.1   +11.6    ``station_data[197]$_DFF_P_``               ``u_combiner/result_data[197]$_DFF_P_``
result.tone3            82/82    +89.7     +39.1    +15.2    ``u_tone3/res_data[25]$_SDFF_PN1_``         ``station_data[265]$_DFF_P_``
result.combiner3        82/82    +83.0     +99.1    +9.6     ``station_data[277]$_DFF_P_``               ``u_combiner/result_data[277]$_DFF_P_``
configuration.combiner  155/155  +412.6    +124.4   +30.5    ``cfg_mean_shift[2]$_SDFFE_PN1P_``          ``u_combiner/mean_shift[2]$_DFF_P_``
configuration.tone0     60/60    +362.9    +260.9   +136.8   ``cfg_shift[3]$_SDFFE_PN0P_``               ``u_tone0/shift[3]$_DFF_P_``
configuration.tone1     60/60    +386.1    +252.3   +130.5   ``cfg_code[30]$_SDFFE_PN0P_``               ``u_tone1/code[6]$_DFF_P_``
configuration.tone2     60/60    +231.0    +290.7   +140.2   ``cfg_nco_step[72]$_SDFFE_PN0P_``           ``u_tone2/nco_step[8]$_DFF_P_``
configuration.tone3     60/60    +256.2    +323.1   +158.7   ``cfg_nco_step[115]$_SDFFE_PN0P_``          ``u_tone3/nco_step[19]$_DFF_P_``
trace.request           12/12    +374.8    +241.0   +74.2    ``trace_addr[10]$_DFFE_PP_``                ``u_combiner/trace_address[10]$_DFF_P_``
trace.answer            34/34    +320.5    +143.7   +69.5    ``u_combiner/trace_valid$_SDFF_PN0_``       ``trace_word[2]$_DFFE_PP_``
status.shots            18/18    +342.0    +196.6   +110.0   ``u_combiner/acq_shots[0]$_SDFFE_PP0P_``    ``u_sequencer.shots_match$_SDFF_PN0_``
======================  =======  ========  =======  =======  ==========================================  ==========================================

Segments whose end registers differ from the RTL's: ``sample.station`` (40 of
80).

In the shift mode the same segments are timed against the 10 ns test clock.
Their worst figures:

=====  ======  ================  ===============
mode   corner  worst setup (ps)  worst hold (ps)
=====  ======  ================  ===============
shift  SS      +6618.5           +39.1
shift  FF      +6760.1           +4.4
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
sample.pins             41    160        5      0.0  749.7   261.0   443.2   1.8     38.7    0.0    1494.4   143.6
sample.station          40    98         4      0.0  3549.9  268.1   427.1   3.0     0.0     0.0    4248.1   154.2
sample.tone0            41    55         4      0.0  2508.2  3660.0  2653.9  1228.4  1745.7  138.2  11934.3  493.2
sample.tone1            41    52         4      0.0  2354.8  3373.3  2536.2  1227.5  1592.3  89.8   11173.9  493.2
sample.tone2            41    56         4      0.0  2508.2  3660.5  2655.5  1299.3  1879.0  207.0  12209.4  493.2
sample.tone3            41    56         4      0.0  2508.2  3660.5  2655.5  1299.3  1879.0  207.0  12209.4  493.2
result.tone0            82    0          0      0.0  176.8   656.9   225.9   0.2     1.2     0.0    1061.0   51.2
result.combiner0        82    82         1      0.0  410.0   3063.6  187.1   108.5   0.0     0.0    3769.3   63.5
result.tone1            82    2          1      0.0  99.1    2294.6  304.6   0.1     0.0     0.0    2698.4   91.3
result.combiner1        82    86         2      0.0  394.5   3021.7  318.8   3446.7  6.7     283.1  7471.4   103.9
result.tone2            82    2          1      0.0  299.4   434.9   232.0   16.4    188.3   3.4    1174.4   109.2
result.combiner2        82    83         2      0.0  1177.6  2801.2  2897.2  1836.8  7101.8  452.7  16267.2  394.5
result.tone3            82    158        5      0.0  2791.5  6262.5  3845.0  2167.0  2189.7  372.2  17627.9  365.7
result.combiner3        82    177        12     0.0  2492.9  4734.5  1850.7  2642.1  1213.4  501.8  13435.4  181.9
configuration.combiner  155   162        2      0.0  817.3   725.0   1307.5  190.7   400.7   0.3    3441.5   141.7
configuration.tone0     60    60         1      0.0  444.3   250.4   790.4   74.6    86.7    0.0    1646.4   44.1
configuration.tone1     60    62         2      0.0  370.5   345.9   931.1   68.0    157.9   0.0    1873.3   58.3
configuration.tone2     60    98         4      0.0  2231.8  453.2   3559.3  90.4    526.3   0.0    6861.1   113.2
configuration.tone3     60    116        2      0.0  1448.5  442.0   3168.9  125.7   2299.0  0.1    7484.3   156.9
trace.request           12    24         2      0.0  429.5   58.1    323.8   24.4    423.3   0.0    1259.1   159.3
trace.answer            33    1          1      0.0  132.0   31.8    141.0   30.2    0.0     0.0    335.0    107.8
status.shots            17    2          1      0.0  128.6   91.1    663.1   34.4    565.3   0.0    1482.5   96.1
======================  ====  =========  =====  ===  ======  ======  ======  ======  ======  =====  =======  =======

Partition outputs wired to partition inputs without a register of the top: 0.
Paths that enter a partition and leave it without a register, in flat timing:
0.

Findings
--------

Every bus segment meets setup and hold at both corners in both modes. The
least setup margins are on the far column, ``sample.tone3`` (+63.0 ps) and
``result.combiner3`` (+83.0 ps), and the least hold at FF is on
``result.combiner1`` (+4.4 ps). Neither check for feedthroughs found one.

The four worst setup paths at SS in the functional mode (-180.4 to -91.9 ps)
are scan joins from the combiner's lockup latches to the first scan flops of
``u_tone0``. Each opens on the falling edge and has half a cycle; holding
``scan_en`` at 0 does not remove the scan input's setup check. In the shift
mode they pass with the 10 ns test clock (+953.2 ps worst at SS). The combiner
keeps its closing latches by their flops (record Third round), so each join
starts deep inside the combiner. The fifth, -2.1 ps inside the combiner
(``u_weight.weight_q[14]`` to ``u_weight.weighted_sum_q[22]``), equals the
combiner's own sign-off figure.

Hold at FF misses on two AXI write-data inputs, ``s_axi_wdata[20]`` (-39.4 ps)
and ``s_axi_wdata[19]`` (-8.0 ps), into ``u_axi.write_data``, and by 1.8 ps
from ``register_rst_n`` to ``shots[9]``. The flow leaves the AXI ports out of
its sessions with both corners and repairs their hold in the clock tree stage,
one corner a session; the routed ECO runs with both corners and does not see
them.

Not checked
-----------

- The sign-off extraction: the parasitics are the flow's own, and the sign-off
  command extracts each level again.

- The registers of the segments named above that the paths do not reach.

- Paths through the SRAMs rest on their typical view with a 10% derate and are
  estimates.

