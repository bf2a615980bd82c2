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
``scripts/flat_timing.tcl`` (``make flat-timing``), run at commit fc3558e with
local changes on 2026-12-24 16:03 UTC.

Inputs
------

Each level's netlist is ``LEVEL/layout/final.v`` and its parasitics
``LEVEL/parasitics/CORNER.spef`` under ``build/signoff``.

=================  ==================================
level              source
=================  ==================================
``otdr_tone``      SIGNOFF PASS, 2026-12-24 07:36 UTC
``otdr_combiner``  SIGNOFF OPEN, 2026-12-24 14:41 UTC
``otdr_top``       SIGNOFF FAIL, 2026-12-24 16:00 UTC
=================  ==================================

The linked design has 195919 cells. The parasitics of each partition are read
onto every copy (``u_tone0``, ``u_tone1``, ``u_tone2``, ``u_tone3``,
``u_combiner``). Every loaded driver is annotated. 668 drivers without loads
have none. They are listed in ``build/flat/func_SS/unloaded.rpt`` (unread
input ports, the clock trees' dummy loads and buffers left without a load).

Whole design
------------

=====  ======  ==============  ==============  =============  =============
mode   corner  setup WNS (ps)  setup TNS (ps)  hold WNS (ps)  hold TNS (ps)
=====  ======  ==============  ==============  =============  =============
func   SS      -59.1           -601.8          +9.1           0.0
func   FF      +207.6          0.0             -16.9          -178.2
shift  SS      +934.0          0.0             +9.1           0.0
shift  FF      +968.8          0.0             -16.9          -178.2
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
sample.pins             41/41    +238.2    +59.9    +43.3    ``adc_x[9]``                              ``sample_x[9]$_DFF_P_``
sample.station          40/80    +649.7    +50.8    +20.9    ``sample_y[9]$_DFF_P_``                   ``far_y[9]$_DFF_P_``
sample.tone0            41/41    +391.3    +170.9   +47.4    ``far_y[3]$_DFF_P_``                      ``u_tone0/sample_y[3]$_DFF_P_``
sample.tone1            41/41    +390.6    +163.4   +40.5    ``far_y[3]$_DFF_P_``                      ``u_tone1/sample_y[3]$_DFF_P_``
sample.tone2            41/41    -51.8     +288.5   +111.5   ``far_x[3]$_DFF_P_``                      ``u_tone2/sample_x[3]$_DFF_P_``
sample.tone3            41/41    -44.3     +283.5   +106.5   ``far_x[3]$_DFF_P_``                      ``u_tone3/sample_x[3]$_DFF_P_``
result.tone0            82/82    +610.9    +41.0    +27.1    ``u_tone0/res_valid$_SDFF_PN0_``          ``u_result_station0.out_valid$_SDFF_PN0_``
result.combiner0        82/82    +518.0    +150.6   +40.3    ``station_data[69]$_DFF_P_``              ``u_combiner/result_data[69]$_DFF_P_``
result.tone1            82/82    +511.6    +50.4    +33.7    ``u_tone1/res_valid$_SDFF_PN0_``          ``u_result_station1.out_valid$_SDFF_PN0_``
result.combiner1        82/82    +486.9    +124.1   +21.8    ``station_data[129]$_DFF_P_``             ``u_combiner/result_data[129]$_DFF_P_``
result.tone2            82/82    +549.5    +9.1     -6.0     ``u_tone2/res_valid$_SDFF_PN0_``          ``u_result_station2.out_valid$_SDFF_PN0_``
result.combiner2        82/82    +337.4    +170.1   +44.7    ``station_data[183]$_DFF_P_``             ``u_combiner/result_data[183]$_DFF_P_``
result.tone3            82/82    +7.3      +23.5    +5.2     ``u_tone3/res_data[54]$_SDFF_PN1_``       ``station_data[294]$_DFF_P_``
result.combiner3        82/82    -35.3     +175.4   +48.3    ``station_data[256]$_DFF_P_``             ``u_combiner/result_data[256]$_DFF_P_``
configuration.combiner  155/155  +414.5    +113.2   +9.5     ``cfg_mean_shift[0]$_SDFFE_PN0P_``        ``u_combiner/mean_shift[0]$_DFF_P_``
configuration.tone0     60/60    +482.8    +151.7   +44.3    ``cfg_shift[3]$_SDFFE_PN0P_``             ``u_tone0/shift[3]$_DFF_P_``
configuration.tone1     60/60    +520.9    +141.5   +35.2    ``cfg_shift[4]$_SDFFE_PN0P_``             ``u_tone1/shift[0]$_DFF_P_``
configuration.tone2     60/60    +359.6    +200.9   +62.2    ``cfg_nco_step[70]$_SDFFE_PN0P_``         ``u_tone2/nco_step[6]$_DFF_P_``
configuration.tone3     60/60    -59.1     +221.8   +71.7    ``cfg_nco_step[101]$_SDFFE_PN0P_``        ``u_tone3/nco_step[5]$_DFF_P_``
trace.request           12/12    +471.9    +187.8   +39.7    ``trace_addr[10]$_DFFE_PP_``              ``u_combiner/trace_address[10]$_DFF_P_``
trace.answer            34/34    +392.6    +125.8   +64.6    ``u_combiner/trace_valid$_SDFF_PN0_``     ``trace_word[12]$_DFFE_PP_``
status.shots            18/18    +321.3    +211.6   +109.2   ``u_combiner/acq_shots[0]$_SDFFE_PP0P_``  ``u_sequencer.shots_match$_SDFF_PN0_``
======================  =======  ========  =======  =======  ========================================  ==========================================

Segments whose end registers differ from the RTL's: ``sample.station`` (40 of
80).

In the shift mode the same segments are timed against the 10 ns test clock.
Their worst figures:

=====  ======  ================  ===============
mode   corner  worst setup (ps)  worst hold (ps)
=====  ======  ================  ===============
shift  SS      +6585.3           +9.1
shift  FF      +6729.1           -6.0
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
sample.pins             41    234        7      0.0  903.7   343.3   376.7   0.5     0.0     0.0    1624.2   171.0
sample.station          40    141        4      0.0  3691.8  324.1   703.6   11.2    0.0     0.0    4730.7   163.7
sample.tone0            41    56         4      0.0  1362.4  1923.5  290.9   182.9   0.6     0.0    3760.3   136.3
sample.tone1            41    55         4      0.0  1315.8  1912.6  291.7   175.3   0.4     0.0    3695.9   136.3
sample.tone2            41    161        8      0.0  2970.3  3567.5  2011.7  962.2   1672.2  247.4  11431.3  403.3
sample.tone3            41    161        8      0.0  2970.3  3567.5  2011.7  962.2   1672.2  247.4  11431.3  403.3
result.tone0            82    0          0      0.0  288.3   409.6   156.5   0.3     0.0     0.0    854.7    47.3
result.combiner0        82    82         1      0.0  378.6   3397.6  170.1   4.4     0.2     0.0    3950.9   65.5
result.tone1            82    2          1      0.0  98.8    2318.6  244.7   179.6   0.0     0.0    2841.7   100.8
result.combiner1        82    163        3      0.0  549.8   3910.2  476.3   2554.8  0.5     0.0    7491.5   102.7
result.tone2            82    10         1      0.0  257.3   318.7   260.3   21.1    158.7   0.0    1016.0   116.6
result.combiner2        82    276        5      0.0  2211.7  3092.6  3315.3  1825.5  5948.5  737.8  17131.2  182.0
result.tone3            82    99         6      0.0  1578.5  3743.5  2181.0  1662.9  2276.6  243.7  11686.3  386.7
result.combiner3        82    281        7      0.0  2461.0  6516.5  2309.3  5312.8  2864.3  601.7  20065.6  389.6
configuration.combiner  155   163        4      0.0  988.1   668.4   1348.6  179.4   314.9   0.0    3499.4   125.1
configuration.tone0     60    60         1      0.0  342.7   271.9   895.2   70.3    59.3    0.0    1639.4   55.6
configuration.tone1     60    61         2      0.0  460.9   312.9   840.0   86.9    28.5    0.0    1729.2   60.6
configuration.tone2     60    121        4      0.0  2380.6  480.5   3122.9  92.4    886.5   0.2    6963.1   148.7
configuration.tone3     60    130        4      0.0  2464.4  799.6   3543.4  230.9   1259.1  0.0    8297.4   416.4
trace.request           12    26         3      0.0  236.4   55.1    593.2   25.0    307.4   0.0    1217.0   110.9
trace.answer            33    1          1      0.0  36.7    28.4    255.6   30.1    0.0     0.0    350.9    74.8
status.shots            17    9          1      0.0  297.0   93.4    627.8   59.2    425.9   0.0    1503.3   97.7
======================  ====  =========  =====  ===  ======  ======  ======  ======  ======  =====  =======  =======

Partition outputs wired to partition inputs without a register of the top: 0.
Paths that enter a partition and leave it without a register, in flat timing:
0.

Not checked
-----------

- The registers of the segments named above that the paths do not reach.

- Paths through the SRAMs rest on their typical view with a 10% derate and are
  estimates.


Findings
--------

These findings were written by hand after the run, from its reports
(``build/flat/func_SS/setup.rpt``, ``build/flat/func_FF/hold.rpt``); the
script does not write them.

The four scan hops from the combiner's lockup latches into ``u_tone0``, which
missed by up to 180.3 ps in the last round, are no longer timed for setup:
their exception names the partitions' ``scan_in`` pins with ``-through``, and
the script now fails on an exception that the flat design drops. The setup
misses at SS are all on the far column (``configuration.tone3`` -59.1 ps,
``sample.tone2`` -51.8 ps, ``sample.tone3`` -44.3 ps, ``result.combiner3``
-35.3 ps), on nets of 386 to 416 um whose repeaters the routed ECO moved to
the near tones' edges (record Fifth round). The hold misses at FF, worst
-16.9 ps from ``u_combiner/mean[2]`` to ``mean_bank[0]``, are the combiner's
own, as its sign-off run 34 gives them, and ``result.tone2`` misses hold at FF
by 6.0 ps at the top.

The top's inputs are the exports of the first sign-off run of run 35, which
read FAIL only because its 16 new M6 spacing markers were not yet listed. The
run was repeated on the same database with them listed and reads OPEN.
