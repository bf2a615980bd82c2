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

The counts and wire lengths (um) below are those of the routed top of run 54,
release 1.0 (``build/otdr_top/8_eco.odb``, read by ``scripts/bus_layers.tcl`` in ``make
flat-timing``, 2026-12-26), after the clock tree, routing, the ECO and the
repair on the final wires, in the second floorplan. Which stage added each
repeater, and which are hold buffers, was not counted.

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

The figures are from ``make flat-timing`` on the sign-off exports of runs 52
to 54 (release 1.0, 2026-12-26); the record Flat timing gives the whole run. Every segment meets setup at SS and hold at SS and FF, and so does
the whole design (setup +13.9 ps at SS, hold +12.2 ps at FF). The scan hops
between the partitions are not timed for setup in the functional mode. The
tone's one budget set holds in all four placements: the segments into and out
of ``u_tone0`` to ``u_tone3`` are the four placements' slacks (specification,
Port budgets).

==========================  ================  ================  ================
segment                     setup SS          hold SS           hold FF
==========================  ================  ================  ================
``sample.pins``             +223.6            +94.2             +54.9
``sample.station``          +550.0            +87.0             +47.6
``sample.tone0``            +443.6            +179.4            +56.5
``sample.tone1``            +434.9            +193.2            +64.5
``sample.tone2``            +267.5            +282.0            +120.9
``sample.tone3``            +269.3            +284.6            +117.0
``result.tone0``            +581.4            +52.4             +27.6
``result.combiner0``        +570.7            +126.4            +27.3
``result.tone1``            +564.1            +57.6             +33.1
``result.combiner1``        +546.2            +118.3            +23.8
``result.tone2``            +367.1            +52.0             +27.3
``result.combiner2``        +279.4            +170.6            +45.6
``result.tone3``            +249.8            +47.9             +22.9
``result.combiner3``        +329.7            +205.7            +66.3
``configuration.combiner``  +374.7            +138.0            +17.9
``configuration.tone0``     +433.1            +116.6            +16.3
``configuration.tone1``     +411.4            +122.5            +20.1
``configuration.tone2``     +297.2            +236.5            +77.3
``configuration.tone3``     +282.4            +222.8            +66.4
``trace.request``           +418.6            +256.1            +68.6
``trace.answer``            +450.2            +137.6            +71.4
``status.shots``            +405.5            +168.6            +90.9
==========================  ================  ================  ================