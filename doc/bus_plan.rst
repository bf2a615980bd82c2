bulwark-otdr bus plan
=====================

Seven buses of 16 bits or more cross between ``otdr_top`` and its
partitions, and the 11-bit trace address is listed with the trace read path
that it belongs to. Every bus runs from register to register. On the
partition side the register is the partition's own port register, and on the
top side it is a station, the register block, the trace bridge or the shot
sequencer. No bus passes through a partition, so neither partition has a
feedthrough port, and the four tone copies see the same port timing in every
placement. The port budgets that these routes must meet are derived in the
specification (Port budgets): 600 ps for the top's share of a cycle, counted
from the mean clock arrival.

Buses
-----

==========================  ====  ============================  ================================  ======================  ======
bus                         bits  launched by                   stations of the top               captured by             cycles
==========================  ====  ============================  ================================  ======================  ======
sample                      41    ADC pins, west edge           ``u_input``, then                 input register of       3
                                                                ``u_sample_near`` (tones 0, 1)    ``u_tone0`` .. 3
                                                                or ``u_sample_far`` (tones 2, 3)
result ``N``, one per tone  82    output register of            ``u_result_stationN``             input register of       2
                                  ``u_toneN``                                                     ``u_combiner``
tone configuration ``N``    60    register block (``axi_clk``)  none                              input register of       1
                                                                                                  ``u_toneN``
combiner configuration      155   register block (``axi_clk``)  none                              input register of       1
                                                                                                  ``u_combiner``
trace request               12    trace bridge (``axi_clk``)    none                              input register of       1
                                                                                                  ``u_combiner``
trace answer                33    trace register of             none                              trace bridge (``clk``)  1
                                  ``u_combiner``
shot count                  17    status register of            none                              shot sequencer          1
                                  ``u_combiner``
==========================  ====  ============================  ================================  ======================  ======

The sample bus carries ``adc_x`` and ``adc_y`` (40 bits) with the accepted
marker, which joins it at the stations from the shot sequencer. The cycle
counts are those of the specification (Pipeline and fixed latencies): three
cycles from the ADC pins to every tone input register, and two from every
tone output register to the combiner's input register. Each result bus carries
``res_data`` (80 bits), ``res_valid`` and ``res_first``. The configuration
buses are static while an acquisition is busy and are timed as one ``clk``
cycle from their ``axi_clk`` registers. The trace request and answer form the
four-phase handshake of the specification (Trace port), so each direction is
one timed cycle however long the handshake takes.

Segments
--------

A segment is the part of a bus between two registers. Flat timing and the
layer count below name the segments as follows. The end registers are those
that a segment's paths reach, which can be more than its bits where one bit
also enables other registers (``trace_valid`` loads the trace word).

==========================  ===================================  ===================================  =============
segment                     start registers                      end registers                        end registers
                                                                                                      counted
==========================  ===================================  ===================================  =============
``sample.pins``             ``adc_*`` pins                       ``u_input``                          41
``sample.station``          ``u_input``                          ``u_sample_near``, ``u_sample_far``  80
``sample.toneN``            ``u_sample_near``, ``u_sample_far``  input register of ``u_toneN``        41
``result.toneN``            output register of ``u_toneN``       ``u_result_stationN``                82
``result.combinerN``        ``u_result_stationN``                input register of ``u_combiner``     82
``configuration.toneN``     register block                       input register of ``u_toneN``        60
``configuration.combiner``  register block                       input register of ``u_combiner``     155
``trace.request``           trace bridge                         input register of ``u_combiner``     12
``trace.answer``            trace register of the combiner       trace bridge                         34
``status.shots``            status register of the combiner      shot sequencer                       18
==========================  ===================================  ===================================  =============

Pins and layers
---------------

=================  =============  =====  ==================================================
partition          edge           layer  pins
=================  =============  =====  ==================================================
``otdr_tone``      west           M4     ``smp_*`` and ``res_*``
``otdr_tone``      south          M5     ``cfg_*``, ``clk``, ``rst_n``, test pins
``otdr_combiner``  east           M4     ``res*``
``otdr_combiner``  north          M5     ``trace_*``, ``acq_*``, ``cfg_*``, ``clk``, ``rst_n``
=================  =============  =====  ==================================================

A tone's south edge faces channel ``b`` in every copy, because the south row
is mirrored in y. The top routes on M1 to M7, with M6 horizontal and M7
vertical. Over each partition the middle third of M6 is kept free for the
top:

==================================  ===================
partition                           reserved M6 band
==================================  ===================
``u_tone0``, ``u_tone2``            y 132.3 to 162.6 um
``u_tone1``, ``u_tone3``            y 30.8 to 61.0 um
``u_combiner``                      y 134.6 to 163.4 um
==================================  ===================

Routes
------

Sample bus
~~~~~~~~~~

``u_input`` stands in the west strip beside the ADC pins. From there the bus
runs east, below the combiner, across the area that holds no cells, and
reaches channel ``a``. ``u_sample_near`` stands in channel ``a`` and drives
the west-edge pins of ``u_tone0`` (y 105 to 133 um) and ``u_tone1`` (y 61 to
89 um) across the channel. ``u_sample_far`` stands in channel ``c``. The bus
to it crosses ``u_tone0`` in its reserved M6 band, re-driven in channels
``a`` and ``c``, and M7 runs in channel ``c`` carry it from the band to the
pin rows of ``u_tone2`` and ``u_tone3``.

Result buses
~~~~~~~~~~~~

Each result station stands beside its tone's west-edge pins, in channel ``a``
for the near tones and in channel ``c`` for the far ones. The result pins of
``u_tone0`` (y 134 to 191 um) face the combiner's east pins (y 109 to
191 um) across channel ``a``. The bus of ``u_tone1`` (pins at y 4 to 61 um)
climbs channel ``a`` on M7. The far buses leave their stations westward in
the reserved M6 band of the near tone in their row, ``u_tone0`` for
``u_tone2`` and ``u_tone1`` for ``u_tone3``, are re-driven in channel ``a``,
and reach the combiner's pins on M7. The bus of ``u_tone3`` is the longest,
about 130 um across ``u_tone1`` and 100 um up channel ``a``.

Configuration, trace and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tone configuration pins lie on the edges that face channel ``b``, so the
tone configuration buses run in channel ``b``, where the register block's
tone registers stand. The far tones' buses continue east along the channel,
about 130 um, with repeaters in the channel. The combiner is aligned with the
north strip, so its configuration, trace and status pins face the register
block, the trace bridge and the shot sequencer across a few micrometres. Those
buses take short M5 and M7 hops and cross no partition.

Repeaters and layers
--------------------

Repeaters stand only in the strips and channels, because the top has no rows
over a partition. A repeater is a buffer or inverter of the top, and the depth
is the most repeaters that one bit passes. A segment that fans out to two
tones shares its trunk, so its repeaters are counted in both rows. The bits
are the nets at the segment's partition pins, or at its start registers for
``sample.pins`` and ``sample.station``.

The counts and wire lengths (um) below are those of the routed top of run 33
(``build/otdr_top/8_eco.odb``, read by ``scripts/bus_layers.tcl`` in ``make
flat-timing``, 2026-12-24, commit cf562f0), after the clock tree, routing and
the ECO. The sample buses carry the most (``sample.tone1`` 323 repeaters,
depth 12); which stage added each repeater, and which are hold buffers, was
not counted for this run. The longest net of
``configuration.tone3`` is 451.7 um, against 156.9 um in run 30 (record Flat
timing).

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

Feedthroughs
------------

No partition has a feedthrough port. Every input of ``otdr_tone`` and
``otdr_combiner`` ends in the partition's input register and every output
leaves an output register, so the tone master carries nothing across itself
in any of its copies. Two checks confirm it on every run: flat timing finds
no path that enters a partition and leaves it again without a register, and
the top has no partition output wired to a partition input through wire and
repeaters alone. The scan chains are left out of the second check, because
the top joins partition chains end to end and each of them ends in a lockup
latch.

Differences in the current netlist
----------------------------------

Synthesis of the top merges ``u_sample_near`` into ``u_sample_far``, because
the two stations hold equal registers. The netlist therefore has one set of
41 station flops (``far_x``, ``far_y``, ``far_marker``) that drives all four
tones, and ``sample.station`` ends in 40 registers, not 80. This does not
change the cycle counts, but the sample bus is not re-driven per column as
planned.

Segment slack
-------------

The worst slack of each segment comes from flat timing of the whole
hierarchy with the parasitics that the sign-off command extracts from each
level (``make flat-timing``), in the functional mode. Setup is at SS, hold at
SS and at FF, in ps.

The figures come from ``make flat-timing`` on the sign-off exports of runs 31,
32 and 33 (2026-12-24, commit cf562f0), with the clocks propagated through the
built trees. The record Flat timing gives the whole run. One segment misses:
``configuration.tone3`` by 74.8 ps at SS, on one stage of 613.5 ps into
``u_tone3`` (cause not yet traced). The least setup margins of the others are
on the far column (``sample.tone3`` +7.8 ps, ``sample.tone2`` +11.4 ps,
``result.combiner3`` +47.5 ps); ``sample.pins`` misses hold at SS by 1.6 ps,
and the least hold at FF is +6.5 ps on ``sample.pins``.

==========================  ================  ================  ================
segment                     setup SS          hold SS           hold FF
==========================  ================  ================  ================
``sample.pins``             +281.6            -1.6              +6.5
``sample.station``          +607.6            +41.6             +14.1
``sample.tone0``            +266.5            +238.5            +88.2
``sample.tone1``            +231.6            +363.1            +159.4
``sample.tone2``            +11.4             +359.9            +153.5
``sample.tone3``            +7.8              +372.3            +158.8
``result.tone0``            +613.1            +43.8             +25.1
``result.combiner0``        +486.7            +154.5            +51.2
``result.tone1``            +514.6            +42.6             +23.1
``result.combiner1``        +477.2            +118.7            +33.5
``result.tone2``            +496.1            +29.7             +8.1
``result.combiner2``        +261.1            +151.2            +49.5
``result.tone3``            +258.6            +68.3             +46.9
``result.combiner3``        +47.5             +134.7            +42.3
``configuration.tone0``     +475.6            +181.0            +56.9
``configuration.tone1``     +458.2            +181.1            +56.9
``configuration.tone2``     +345.4            +205.9            +53.4
``configuration.tone3``     -74.8             +239.4            +72.9
``configuration.combiner``  +417.7            +124.9            +32.5
``trace.request``           +343.4            +214.0            +58.4
``trace.answer``            +300.5            +101.6            +30.3
``status.shots``            +356.8            +171.4            +80.0
==========================  ================  ================  ================
