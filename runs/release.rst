Release candidate of 2026-12-25
===============================

This is the record of the release run on the second floorplan. It is a
release candidate, not release 1.0: the top does not pass its sign-off, and
the tone misses the release bars on its mutants.

Build
-----

``make signoff`` in a fresh clone of commit 73f50fd, in an empty build
folder, from 2026-12-25 15:27:54 UTC to 20:41:28 UTC (5 h 13 min, exit 0), on 15
cores shared until 18:47 UTC with other runs (record Tenth round). At 18:48
UTC the clone was fast-forwarded to commit f06669c, which changes only the
pending list and the figures record, before the top's sign-off began; no
stage's inputs changed. The make's own sign-off runs are runs 47 (combiner),
48 (tone) and 49 (top). Then ``signoff run signoff/NAME.toml --release`` ran
on each level of that build, at commit f06669c, with its own output folder:
the partitions' from 18:50 UTC, the top's from 19:35 UTC beside the make's
own sign-off of the top.

Verdicts and main figures
-------------------------

The figures are those of the make's sign-off runs; the release runs gave the
same figures except the tone's mutant shares (96.7% of all and 65.0% of
control, by the design's own bench alone, against 100% and 80.0% with the
tone's extra bench as well).

==========================  ==============  ==============  ==============
figure                      ``otdr_tone``   ``otdr_combiner``  ``otdr_top``
==========================  ==============  ==============  ==============
make signoff verdict        PASS            PASS            OPEN
release bars verdict        FAIL            PASS            FAIL
setup slack, worst (ps)     +19.1           +7.8            +31.1
hold slack, worst (ps)      +6.6            +15.0           +17.2
static drop (%)             0.60            0.77            1.09
clock slew at TT (ps)       39.6            54.4            41.3
port skew (ps)              34.2            18.7            22.1
die area (um2)              11,092          11,244          69,385
cell area (um2)             6,062           2,128           1,231
wire length (um)            147,350         155,640         163,990
power (mW)                  12.0            56.4            107.8
DRC violations              0               0               0
timed endpoints             24,140          9,996           6,985
==========================  ==============  ==============  ==============

The release runs' verdicts:

* ``otdr_combiner``: SIGNOFF PASS, 28 checks passed with the release bars.
* ``otdr_tone``: SIGNOFF FAIL, 26 checks passed; mutants failed: at a
  release only the design's own bench counts, which for the tone is the
  top's bench, and it caught 13 of the 20 control mutants (65%, at least
  70%).
* ``otdr_top``: SIGNOFF FAIL, 28 checks passed; electrical failed (9 pins
  over the 320 ps slew limit at SS, up to 435.8 ps, open in the pending
  list), and levels failed because the tone's release report says FAIL.

Project checks and hand-off
---------------------------

Every project check passed in that ``make signoff``: scan shift at every level
(the top's eight chains of 3,515 and 3,303 or 3,304 flops) and its refusal
of a bad input, the four-state reset check and its refusal, ``check-targets``
and its refusal, flat timing and its refusal, the bus-layer check's refusal,
latency on the RTL and on the final netlists (every ``FIGURE`` line as in the
README's table) and its refusal, and ``check-handoff`` and its refusal.

``make handoff`` wrote the hand-off views of every level into
``build/handoff``; their manifest is committed as ``runs/release_manifest.tsv``
(copied from ``build/handoff/MANIFEST.tsv`` of this build). Each row gives a
file's size, SHA-256, the run and the commit; the commit there is that of the
clone when ``make handoff`` ran.
