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

The counts and wire lengths (um) below are those of the routed top of run 65
(``build/otdr_top/8_eco.odb``, read by ``scripts/bus_layers.tcl`` in ``make
flat-timing``, 2026-12-27), after the clock tree, routing, the ECO and the
repair on the final wires, in the second floorplan. Which stage added each
repeater, and which are hold buffers, was not counted. ``scripts/doc_tables.py`` copies
the table from the record Flat timing.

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

The figures are from ``make flat-timing`` on the sign-off exports of runs 62,
63 and 65 (2026-12-27), and the record Flat timing gives the whole run;
``scripts/doc_tables.py`` copies the table below from that record. Every
segment meets setup at SS and hold at SS and FF, and so does the whole design
(setup +3.3 ps at SS, hold +11.0 ps at FF). The scan hops
between the partitions are not timed for setup in the functional mode. The
tone's one budget set holds in all four placements: the segments into and out
of ``u_tone0`` to ``u_tone3`` are the four placements' slacks (specification,
Port budgets).

==========================  ========  =======  =======
segment                     setup SS  hold SS  hold FF
==========================  ========  =======  =======
``sample.pins``             +108.4    +167.8   +79.7
``sample.station``          +588.1    +91.7    +46.7
``sample.tone0``            +460.7    +196.4   +68.2
``sample.tone1``            +459.5    +200.4   +70.0
``sample.tone2``            +251.9    +302.3   +130.1
``sample.tone3``            +248.6    +310.4   +136.1
``result.tone0``            +539.5    +53.1    +26.4
``result.combiner0``        +511.3    +134.8   +32.2
``result.tone1``            +522.0    +53.8    +31.6
``result.combiner1``        +524.3    +138.9   +37.5
``result.tone2``            +361.1    +31.4    +16.2
``result.combiner2``        +265.0    +207.0   +67.0
``result.tone3``            +353.1    +35.1    +15.2
``result.combiner3``        +207.5    +237.3   +101.6
``configuration.combiner``  +369.3    +135.8   +16.3
``configuration.tone0``     +522.4    +112.3   +13.7
``configuration.tone1``     +458.8    +114.9   +15.0
``configuration.tone2``     +343.0    +212.7   +53.6
``configuration.tone3``     +327.2    +197.5   +47.3
``trace.request``           +432.2    +245.7   +53.3
``trace.answer``            +346.1    +133.7   +68.9
``status.shots``            +447.8    +168.5   +93.6
==========================  ========  =======  =======
