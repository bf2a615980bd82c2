Utilization at placement
========================

The core is sized from the synthesized cell area after the scan flops are
swapped in. Repair at placement then adds buffers and upsizes cells, so the
utilization at 5_dpl came out above the target in the first runs with the
Kogge-Stone map (``make place-otdr_combiner`` and ``make place-otdr_tone``,
2026-12-22)::

    combiner  utilization    54.7 %   (target 52, floorplan 52.0)
    tone      utilization    57.0 %   (target 54, floorplan 54.0)

The floorplan check allows 2 points, so both failed it.

Fix
---

Each level's settings carry ``FLOORPLAN_GROWTH``, the ratio of placed to
floorplan cell area from the last run, and the core is sized for the target
after that growth. The tone's growth fell from 1.055 to 1.009 once a new RTL
revision met timing with little repair, so the setting follows the RTL and
must be checked after each RTL change.

==========  ======  ==================  ======================  ===============
level       growth  floorplan util (%)  placed cell area (um2)  placed util (%)
==========  ======  ==================  ======================  ===============
combiner    1.00    52.0                1,923.0                 54.7
combiner    1.05    49.5                1,917.3                 52.0
tone        1.00    54.0                6,196.4                 57.0
tone        1.06    50.9                6,306.8                 51.4
tone        1.01    53.4                6,305.1                 53.9
==========  ======  ==================  ======================  ===============

The last two tone rows are on a newer RTL (42,741 cells), which needed almost
no repair, so a growth of 1.06 left the utilization below the band. With 1.01
it lands on the target, and the following RTL revision (37,782 cells) placed
at 53.9% with the same setting.
