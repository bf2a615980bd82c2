Top placement around the partitions
===================================

Three faults stopped or failed the first placements of the top
(``make place-otdr_top`` and
``signoff run signoff/otdr_top.toml --early build/otdr_top/5_dpl.odb``,
2026-12-22). Each had its own fix.

Repair buffers over a partition
-------------------------------

Detailed placement failed on 16 instances::

    [INFO DPL-0034] Detailed placement failed on the following 16 instances:
    [ERROR DPL-0036] Detailed placement failed.

They were buffers that ``repair_design`` put on the long nets that cross the
tones (``RSZ-0037 Found 46 long wires``). A buffer is first dropped on its
wire, which here lies over a partition with no rows, and the default limit of
500 sites and 100 rows could not reach a channel. The limit is now raised, so
such a buffer moves to the nearest channel, where the far-tone buses are meant
to be re-driven.

Taps south of the combiner
--------------------------

The area south of the combiner was first closed by a placement blockage.
``check_placement`` then failed on the taps under it::

    [WARNING DPL-0004] Placed in rows check failed (924).
     TAP_TAPCELL_ROW_0_1_4808

With those taps removed, the early sign-off run failed the tap rule on the empty
rows that were left::

    fail tapped_rows: 37.932 % (at most 2), of the rows lie over 30 um from a tap

The rows of that area are now cut after ``tapcell``, which rebuilds every row
from the core outline if they are cut before it. Without rows the grid's M5
and M6 pieces in that area connected to nothing::

    [WARNING PSM-0038] Unconnected shape on net VSS at (12.139um, 50.049um) - (12.221um, 50.337um), layer: M6.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The power grid script now removes M1 to M6 shapes and vias that lie wholly in
that area (1,487 pieces). M7 to M9 pass over it unchanged.

Figures
-------

=============================  =================  =================
check                          before             after
=============================  =================  =================
detailed placement             16 cells unplaced  all placed
``check_placement``            924 taps outside   clean
early ``placement``            37.9% rows untapped  pass
``check_power_grid`` VDD, VSS  VSS open           both connected
=============================  =================  =================

These fixes did not change timing. The final figures are in
``top_floorplan``.
