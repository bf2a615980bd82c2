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

The counts and wire lengths (um) below are those of the routed top of run 30
(``build/otdr_top/8_eco.odb``, read by ``scripts/bus_layers.tcl`` in ``make
flat-timing-eco``, 2026-12-24), after the clock tree, routing and the ECO. The placed top had 42 to 136
repeaters a segment and depths of at most 4; the repairs of the clock tree,
routing and ECO stages added the rest, most on the far column's segments
(``result.combiner3`` now 177 repeaters, depth 12). Which of them are hold
buffers was not counted.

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

The figures come from ``make flat-timing-eco`` on the levels of runs 28, 29
and 30 (2026-12-24, commit 2e8e88a), which times each level's final netlist
with the flow's own extraction (8_eco) and the clocks propagated through the
built trees. The sign-off command extracts each level again, so its figures
can differ by a few picoseconds. The record Flat timing gives the whole run.
Every segment meets setup and hold; the least setup margins are on the far
column (``sample.tone3`` +63.0 ps, ``result.combiner3`` +83.0 ps) and the
least hold at FF on ``result.combiner1`` (+4.4 ps).

==========================  ================  ================  ================
segment                     setup SS          hold SS           hold FF
==========================  ================  ================  ================
``sample.pins``             +273.6            +50.0             +28.5
``sample.station``          +654.6            +42.0             +15.7
``sample.tone0``            +321.6            +177.3            +47.9
``sample.tone1``            +317.5            +126.2            +19.7
``sample.tone2``            +65.9             +271.9            +108.6
``sample.tone3``            +63.0             +278.0            +113.1
``result.tone0``            +581.3            +61.6             +40.4
``result.combiner0``        +525.5            +110.1            +15.5
``result.tone1``            +483.8            +81.2             +57.1
``result.combiner1``        +503.7            +88.1             +4.4
``result.tone2``            +483.7            +47.1             +17.8
``result.combiner2``        +309.9            +102.1            +11.6
``result.tone3``            +89.7             +39.1             +15.2
``result.combiner3``        +83.0             +99.1             +9.6
``configuration.tone0``     +362.9            +260.9            +136.8
``configuration.tone1``     +386.1            +252.3            +130.5
``configuration.tone2``     +231.0            +290.7            +140.2
``configuration.tone3``     +256.2            +323.1            +158.7
``configuration.combiner``  +412.6            +124.4            +30.5
``trace.request``           +374.8            +241.0            +74.2
``trace.answer``            +320.5            +143.7            +69.5
``status.shots``            +342.0            +196.6            +110.0
==========================  ================  ================  ================
