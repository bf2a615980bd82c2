Tenth round: the top's last repair session, and the clean rebuild
==================================================================

This round ran the top's routed repair in the form that the ninth round left
untried (a last session at SS alone, with repeaters along the channels for
every load from 240 ps of slew on), and then rebuilt every level from an empty
build folder in a clean clone with ``make signoff``, followed by the release
bars of each level. Every run here was made on 2026-12-25.

Run 46: the last repair session
-------------------------------

Run 46 is the top built in the clean clone of the closing rounds at commit
73f50fd, on the partitions of runs 39 and 42. The shared channel geometry of
commit 25c8e63 changed the inputs of the clock tree step, so the top's tree,
route and ECO ran again (214 s, 1,419 s and 7,568 s; the ECO ran beside the
clean rebuild's partition routes on 22 threads). The sessions of the routed
repair read (the flow's own extraction of the top, with the partitions as
abstracts; slew misses against 320 ps):

=======================================  ===========================================  ================
session                                  setup at SS, hold                            slew misses
=======================================  ===========================================  ================
5, func at SS and FF, before             -64.0 ps, +5.3 ps at FF                      38
5, after (67 repeaters along channels)   -34.7 ps, +17.2 ps at FF                     17
6, func at SS alone, before              -6.1 ps, +39.8 ps at SS                      17
6, after (35 repeaters on 18 loads)      +31.1 ps, +39.9 ps at SS                     9
=======================================  ===========================================  ================

Session 5's setup figure is read with both corners loaded, where the divided
``axi_clk`` takes the fast corner's latency up to its divider; session 6 reads
the same database at SS alone (-6.1 ps) as sign-off does.

Its full sign-off run (with ``--record``, which wrote the top's rows of
``runs/signoff.csv``) passed 27 checks: setup +31.1 ps at SS, hold +17.2 ps at
FF, and the drop, DRC, LVS, clock and port-skew checks. The slack check was
printed as failed only because its pending row of run 45 was still listed;
that row is removed. The electrical check stays open with 9 pins over the
320 ps slew limit at SS, up to 435.8 ps.

The nine pins
-------------

Each of the nine is the input of a wire buffer of the routed ECO at channel
``a``, on a net that carries a far tone's result from its station to the
combiner. Read from run 46's final database (DEF wire per layer, and the
buffer chain traced to its ends):

=============  ========  ======================================  =================  ==========
pin            net       from, to                                M2 to M4 wire      y range
=============  ========  ======================================  =================  ==========
wire3392/A     net3382   ``_5067_``, ``res2_data[51]``           124 um             91 to 133
wire3203/A     net3353   ``_5014_``, ``res3_data[25]``           183 um             43 to 83
wire3424/A     net3414   ``station_data[274]``, ``_5005_``       193 um             42 to 83
wire3406/A     net3396   ``station_data[198]``, ``_5080_``       145 um             91 to 133
wire3384/A     net3374   ``_5007_``, ``res3_data[32]``           178 um             45 to 82
wire3404/A     net3394   ``station_data[195]``, ``_5083_``       130 um             91 to 131
wire3201/A     net3355   ``_5012_``, ``res3_data[27]``           155 um             44 to 84
wire3428/A     net3418   ``station_data[276]``, ``_5003_``       228 um             42 to 83
wire3142/A     net2746   ``_5017_``, ``res3_data[22]``           128 um             42 to 85
=============  ========  ======================================  =================  ==========

Each net runs from a buffer at channel ``b`` (x = 226 um) to one at channel
``a`` (x = 86 um), 140 um apart, at the height of a tone row, and the router
takes it into the strip between the tone rows and along it on
M2 to M4. None of the nine was among the loads over 240 ps that session 6 read
before its edits (``8_eco_repeater_slew.rpt``); the flow read all nine over
320 ps after that session's route. Every load that session 6 took met. The
cause is the same as in run 45: the repair buffers the far tones' result bus
on the straight line across the near tones, and each later route of a net
there may move it onto the strip's lowest layers.

Why session 6 did not take them: every one of the nine nets has M2 to M4 wire
just inside a tone's edge (at most 0.4 um inside ``u_tone0``'s south edge or
``u_tone1``'s north edge, read from the DEF), so it is one of the nets
with wires in the partitions' edge margins, which each session marks for
routing again before it repairs. A trial of one more session at SS alone on
run 46's final database (a seventh, in a separate clone, stopped before its
route to free the cores for the clean rebuild) read 9 pins over 320 ps at its
start, and then, after marking those nets, listed one pin over 240 ps for
repeaters (``cfg_nco_step[99]`` at 255.8 ps) and none of the nine. The
likely reason, not yet shown in isolation, is that a net whose pins are taken
off and put back loses its extracted wires and is read on a fast estimate.
The fix therefore has
two parts: take the loads for repeaters from the extracted wires before any
net is marked, and give the far result bus its repeaters in the channels
before the ECO, with the segments on M5 to M7, as the bus plan says.

Runs 47 to 49: the clean rebuild
--------------------------------

``make signoff`` ran in a fresh clone of commit 73f50fd with an empty build
folder, from 2026-12-25 15:27:54 UTC, on 15 cores shared until 18:47 with run
46's ECO and sign-off and a hand-off and the project's checks on run 46. At
18:48 UTC, while the top's ECO ran, the clone was fast-forwarded to commit
f06669c, which changes only ``signoff/pending`` and ``runs/signoff.csv``, so
that the top's sign-off compared run 46's figures and none of its stale rows;
no stage's inputs changed. Stage times (s):

=========  =====  =========  ===  ===  =====  ===  =====  =====  =====  ===
level      synth  floorplan  pdn  gpl  place  cts  route  eco    views  gds
=========  =====  =========  ===  ===  =====  ===  =====  =====  =====  ===
tone       31     40         28   185  91     103  4,120  1,297  61     5
combiner   11     33         18   71   327    58   1,769  976    43     6
top        7      8          40   --   145    200  1,788  6,691  --     9
=========  =====  =========  ===  ===  =====  ===  =====  =====  =====  ===

The make's own sign-off runs: the combiner (run 47) SIGNOFF PASS with 28
checks, its final database identical byte for byte to run 42's; the tone
(run 48) SIGNOFF PASS with 27 checks, its DEF and netlist equal to run 39's
(its database, SPEF and GDS differ byte-wise, not read further); the top (run 49) SIGNOFF
OPEN with 29 checks passed and the electrical check open, its DEF and
netlist equal to run 46's, and every one of its 93 figures but the run
times equal to run 46's. The hand-off, flat timing and every project check passed
(record Release candidate of 2026-12-25).

The release bars
----------------

``signoff run --release`` on each level of the same build gave PASS for the
combiner, FAIL for the tone on mutants alone (at a release only the design's
own bench counts, which for the tone is the top's bench: 13 of 20 control
mutants caught, 65%, where 70% is needed), and FAIL for the top on its open
slew and on the tone's failed release report.

The seven control survivors lie in the tone's reset and clock-gate logic:
``tone_result.sv`` (``running`` reset value and stuck at 1, ``first`` stuck
at 1 in ``running | first``), ``otdr_tone.sv`` (``shot_age`` reset),
``tone_correlator.sv`` and ``tone_cic.sv`` (``!rst_n`` in a gate's enable),
and ``otdr_tone.sv`` (``test_mode`` in the gates' test enable). A watch in
the top's bench of each tone's result pins from its reset to its first
marker (specification, Tone partition) failed the bench on a hand-made copy
of the first survivor and raised the control share by the top's bench to 75%
in a mutants run, but the release run of the combiner then failed the design
check: sign-off refuses a bench that reaches inside the design (16
hierarchical references). The watch was taken out again, and these tests
belong in a bench at the tone's own ports that sign-off counts as the tone's
own. The same mutants run left the first survivor (``running``'s reset value
inverted) alive although the hand-made copy of it failed the bench; that was
not explained.
