Correlator length
=================

``CODE_CHIPS`` was chosen from the tone's synthesized cell count, which moves
with it more than with anything else. Each value was synthesized with the
project's synthesis script (``flow/stage.sh otdr_tone synth``, 2026-12-22) on
the same RTL, in a copy of the project with only the parameter's default
changed.

==============  =================  ==============
``CODE_CHIPS``  synthesized cells  against 23,000
==============  =================  ==============
24              37,600             +63%
32              42,992             +87%
40              48,248             +110%
==============  =================  ==============

24 comes nearest the planned size and is the default. The tone stays well
above its plan. About 6,000 of its cells are flops and clock gates, and the
four CIC paths run at 35 bits with split carries, three-stage multipliers and
prefix adders, all needed for 1.0 GHz at SS. Nothing was padded or removed.
The correlator's output saturation can no longer be reached at 24 chips
(24 x 16,383 is below 524,287), so that logic is kept but not exercised.

A later change to the correlator's restart (the shot drain at a marker) brought
the count at 24 chips to 39,148 (run 13 in the run table), without changing
the order of the three values.
