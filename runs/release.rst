Release 1.0
===========

This is the record of release 1.0, commit 632ffe6.

Build
-----

``make signoff`` in a fresh clone of commit 632ffe6, in an empty build
folder, from 2026-12-26 02:41:06 UTC to 06:54:13 UTC (4 h 13 min, exit
0), on 15 cores shared only with the release runs below. It rebuilt every level from
synthesis to GDS, ran a full ``signoff run`` of each level as soon as its
layout existed, wrote the hand-off views and ran the project's own checks.
The make's own sign-off runs are run 52 (combiner, ended 03:29 UTC), run 53
(tone, ended 04:11 UTC) and run 54 (top, ended 06:35 UTC).

Beside it, ``signoff run signoff/NAME.toml --release`` ran on each level of
that build with its own output folder: the combiner's and the tone's once
their own sign-off had ended (ended 03:44 and 04:28 UTC), the top's once its
GDS existed, beside the make's own sign-off of the top (ended 06:35
UTC).

Stage times (s), from the make's log:

=================  =====  =========  ===  ===  =====  ===  =====  =====
level              synth  floorplan  pdn  gpl  place  cts  route  eco
=================  =====  =========  ===  ===  =====  ===  =====  =====
``otdr_tone``      26     32         24   192  89     99   2,827  1,328
``otdr_combiner``  10     28         13   55   299    44   1,167  590
``otdr_top``       6      8          51   --   145    208  1,397  4,738
=================  =====  =========  ===  ===  =====  ===  =====  =====

Every level's final DEF and netlist are byte for byte those of runs 50 and 51
(record Eleventh round), which were made in a copy of an earlier build
folder; this run is the first to make them from an empty one.

Verdicts and main figures
-------------------------

The figures are those of the make's sign-off runs; the release runs gave the
same figures.

=======================  =============  =================  ============
figure                   ``otdr_tone``  ``otdr_combiner``  ``otdr_top``
=======================  =============  =================  ============
make signoff verdict     PASS           PASS               PASS
release bars verdict     PASS           PASS               PASS
setup slack, worst (ps)  +19.1          +7.8               +31.1
hold slack, worst (ps)   +6.6           +15.0              +17.2
static drop (%)          0.66           0.77               1.10
clock slew at TT (ps)    39.6           54.4               41.3
port skew (ps)           34.2           18.7               26.7
die area (um2)           11,092         11,244             69,385
cell area (um2)          6,062          2,128              1,234
wire length (um)         147,350        155,640            164,334
power (mW)               15.4           56.4               121.5
DRC violations           0              0                  0
timed endpoints          24,140         9,996              6,985
=======================  =============  =================  ============

The release runs' verdicts:

* ``otdr_combiner``: SIGNOFF PASS, 28 checks passed with the release bars;
  mutants 90% of all and 85% of control, lines 99.5%, branches 98.4%.
* ``otdr_tone``: SIGNOFF PASS, 27 checks passed with the release bars;
  mutants 100% of all and 95% of control (the comb gate's reset term in
  ``tone_cic.sv`` survives, record Mutants), lines and branches 100%.
* ``otdr_top``: SIGNOFF PASS, 30 checks passed with the release bars, among them the levels check on the partitions' release reports.

Project checks and hand-off
---------------------------

Every project check passed in that ``make signoff`` (``make project-checks``,
16 checks): the scan shift through every chain of every level and its refusal
of a bad input, the four-state reset check and its refusal, ``check-targets``
and its refusal, flat timing and its refusal, the bus-layer check's refusal,
latency on the RTL and on the final netlists and its refusal, and
``check-handoff`` and its refusal.

The latency bench on the final netlists printed::

    FIGURE adc_to_tone0_input 3
    FIGURE adc_to_tone1_input 3
    FIGURE adc_to_tone2_input 3
    FIGURE adc_to_tone3_input 3
    FIGURE adc_to_tone_input_skew 0
    FIGURE tone0_to_combiner 2
    FIGURE tone1_to_combiner 2
    FIGURE tone2_to_combiner 2
    FIGURE tone3_to_combiner 2
    FIGURE tone_to_combiner_max 2
    FIGURE tone_to_combiner_skew 0
    FIGURE bin_skew_at_combiner 0
    FIGURE combiner_align_error 0

Flat timing of the whole hierarchy on the sign-off runs' exports (record Flat
timing, written by that run):

=====  ======  ==============  =============
mode   corner  setup WNS (ps)  hold WNS (ps)
=====  ======  ==============  =============
func   SS      +13.9           +32.6
func   FF      +355.1          +12.2
shift  SS      +948.9          +35.9
shift  FF      +975.7          +12.6
=====  ======  ==============  =============

``make check-handoff`` timed the top from the partitions' views: setup +31.1
ps at SS and hold +17.2 ps at FF, against +13.9 and +12.2 ps flat. The worst
flat paths lie inside the partitions, which their views do not show; none of
flat timing's worst setup or hold paths ends at the top's own registers.

``make handoff`` wrote the hand-off views of every level into
``build/handoff``; their manifest is committed as ``runs/release_manifest.tsv``
(copied from ``build/handoff/MANIFEST.tsv`` of this build). Each row gives a
file's size, SHA-256, the run and the commit; the run column gives the
build folder that ``make handoff`` read (``build``), which in this release is
that of runs 52 to 54, and the commit is 632ffe6.

Not run
-------

The flat netlist is not simulated at gate level with scan on; ``signoff``'s
``rtl`` check of the top compares outputs with scan off only and leaves the
``scan_out`` outputs uncompared, and the project's scan-shift simulation of
every level stands for the chains. The open items are listed in the README.

Earlier candidate
-----------------

The release candidate of 2026-12-25 (commit 73f50fd, runs 47 to 49, record
Tenth round) passed the combiner and the tone's sign-off, but the top was
open on 9 slew pins and the tone missed the release bars on its control
mutants with the top's bench. Both were mended in the eleventh round.
