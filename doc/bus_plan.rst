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

The counts and wire lengths (um) below are those of the routed top of run 61
(``build/otdr_top/8_eco.odb``, read by ``scripts/bus_layers.tcl`` in ``make
flat-timing``, 2026-12-26), after the clock tree, routing, the ECO and the
repair on the final wires, in the second floorplan. Which stage added each
repeater, and which are hold buffers, was not counted. ``scripts/doc_tables.py`` copies
the table from the record Flat timing.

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

The figures are from ``make flat-timing`` on the sign-off exports of runs 58,
59 and 61 (2026-12-26), and the record Flat timing gives the whole run;
``scripts/doc_tables.py`` copies the table below from that record. Every
segment meets setup at SS and hold at SS and FF, and so does the whole design
(setup +11.3 ps at SS, hold +9.8 ps at FF). The scan hops
between the partitions are not timed for setup in the functional mode. The
tone's one budget set holds in all four placements: the segments into and out
of ``u_tone0`` to ``u_tone3`` are the four placements' slacks (specification,
Port budgets).

==========================  ========  =======  =======
segment                     setup SS  hold SS  hold FF
==========================  ========  =======  =======
``sample.pins``             +138.2    +51.9    +31.2
``sample.station``          +599.7    +112.7   +66.9
``sample.tone0``            +425.3    +217.2   +78.8
``sample.tone1``            +418.0    +217.6   +78.3
``sample.tone2``            +268.5    +336.3   +148.6
``sample.tone3``            +208.2    +331.8   +143.9
``result.tone0``            +571.5    +33.1    +20.5
``result.combiner0``        +487.4    +153.8   +44.5
``result.tone1``            +526.2    +43.1    +24.9
``result.combiner1``        +413.1    +150.3   +42.7
``result.tone2``            +348.5    +34.1    +10.1
``result.combiner2``        +261.4    +223.7   +76.3
``result.tone3``            +301.9    +35.4    +11.5
``result.combiner3``        +252.4    +261.6   +94.6
``configuration.combiner``  +368.6    +131.5   +15.3
``configuration.tone0``     +499.8    +104.6   +15.0
``configuration.tone1``     +519.0    +101.7   +12.5
``configuration.tone2``     +321.3    +226.9   +67.5
``configuration.tone3``     +310.6    +216.9   +60.8
``trace.request``           +427.1    +233.9   +48.3
``trace.answer``            +326.4    +95.4    +50.7
``status.shots``            +377.8    +112.8   +58.7
==========================  ========  =======  =======
