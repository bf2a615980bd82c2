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
``otdr_combiner``  east           M4     ``res*``, ``cfg_noise_recip``
``otdr_combiner``  north          M5     ``trace_*``, ``acq_*``, other ``cfg_*``, ``clk``, ``rst_n``
=================  =============  =====  ==================================================

A tone's south edge faces channel ``b`` in every copy, because the south row
is mirrored in y. The top routes on M1 to M7, with M6 horizontal and M7
vertical. Over each partition a third of M6 is kept free for the top: the
middle third of each tone, and two bands of a sixth in the combiner:

==================================  =======================================
partition                           reserved M6 bands
==================================  =======================================
``u_tone0``, ``u_tone2``            y 119.9 to 146.9 um
``u_tone1``, ``u_tone3``            y 28.1 to 55.1 um
``u_combiner``                      y 29.9 to 58.7 um and 116.3 to 145.1 um
==================================  =======================================

Routes
------

Sample bus
~~~~~~~~~~

``u_input`` stands in the west strip beside the ADC pins. From there the bus
crosses the combiner on M6 in one of its two reserved bands and reaches
channel ``a``, where ``u_sample_near`` stands by the west-edge sample pins of
``u_tone0`` and ``u_tone1``. Both near tones have their sample pins at the
south end of the master's west edge, so in both rows they face channel ``b``.
``u_sample_far`` stands in channel ``c`` by the sample pins of ``u_tone2`` and
``u_tone3``. The bus to it crosses a near tone in that tone's reserved band.
The two stations hold equal registers, and a keep attribute on them stops
synthesis from merging them into one set that would drive all four tones.

Result buses
~~~~~~~~~~~~

Each result station stands beside its tone's west-edge pins, in channel ``a``
for the near tones and in channel ``c`` for the far ones. The combiner's
result pins run south to north in the order of the tones' own result pins
across channel ``a``: ``res1``, ``res3``, the noise reciprocals, ``res2`` and
``res0``. The near buses cross channel ``a`` almost straight. The far buses
leave their stations westward in the reserved M6 band of the near tone in
their row, ``u_tone0`` for ``u_tone2`` and ``u_tone1`` for ``u_tone3``, and
reach the combiner's pins across channel ``a``; the bands of the tones and of
the combiner lie at the same height in each row.

Configuration, trace and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tone configuration pins lie on the edges that face channel ``b``, so the
tone configuration buses run from the register block in the north strip down
channel ``a`` and along channel ``b``, the far tones' buses about 140 um more
with repeaters in the channel. The combiner's trace, status and remaining
configuration pins lie on its north edge, facing the register block, the
trace bridge and the shot sequencer in the north strip; its noise reciprocals
enter at the middle of its east edge from channel ``a``.

Repeaters and layers
--------------------

Repeaters stand only in the strips and channels, because the top has no rows
over a partition. A repeater is a buffer or inverter of the top, and the depth
is the most repeaters that one bit passes. A segment that fans out to two
tones shares its trunk, so its repeaters are counted in both rows. The bits
are the nets at the segment's partition pins, or at its start registers for
``sample.pins`` and ``sample.station``.

The counts and wire lengths (um) below are those of the routed top of run 49,
the clean rebuild (``build/otdr_top/8_eco.odb``, read by
``scripts/bus_layers.tcl`` in ``make flat-timing``, 2026-12-25), after the
clock tree, routing, the ECO and the repair on the final wires, in the second
floorplan. Which stage added each
repeater, and which are hold buffers, was not counted.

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

Segment slack
-------------

The worst slack of each segment comes from flat timing of the whole
hierarchy with the parasitics that the sign-off command extracts from each
level (``make flat-timing``), in the functional mode. Setup is at SS, hold at
SS and at FF, in ps.

The figures are from ``make flat-timing`` on the sign-off exports of the
clean rebuild, runs 47 to 49 (2026-12-25); the record Flat timing gives the
whole run. Every segment meets setup at SS and hold at SS and FF, and so does
the whole design (setup +13.9 ps at SS, hold +12.2 ps at FF). The scan hops
between the partitions are not timed for setup in the functional mode. The
tone's one budget set holds in all four placements: the segments into and out
of ``u_tone0`` to ``u_tone3`` are the four placements' slacks (specification,
Port budgets).

==========================  ================  ================  ================
segment                     setup SS          hold SS           hold FF
==========================  ================  ================  ================
``sample.pins``             +224.7            +96.5             +54.7
``sample.station``          +550.5            +85.1             +46.2
``sample.tone0``            +441.8            +180.2            +57.3
``sample.tone1``            +433.7            +192.8            +64.9
``sample.tone2``            +267.2            +283.0            +112.1
``sample.tone3``            +269.1            +285.0            +108.2
``result.tone0``            +580.3            +50.7             +26.4
``result.combiner0``        +569.2            +125.5            +26.8
``result.tone1``            +564.6            +57.1             +32.9
``result.combiner1``        +544.8            +119.3            +24.3
``result.tone2``            +368.2            +55.0             +29.4
``result.combiner2``        +288.1            +169.7            +45.1
``result.tone3``            +260.9            +51.0             +25.0
``result.combiner3``        +327.7            +206.3            +66.7
``configuration.combiner``  +380.5            +132.5            +15.1
``configuration.tone0``     +442.7            +109.5            +12.5
``configuration.tone1``     +421.3            +115.3            +16.2
``configuration.tone2``     +301.8            +231.1            +74.6
``configuration.tone3``     +289.4            +220.1            +64.9
``trace.request``           +421.7            +254.0            +68.1
``trace.answer``            +448.7            +139.2            +72.6
``status.shots``            +404.6            +169.6            +92.0
==========================  ================  ================  ================