Floorplan check
===============

``scripts/check_floorplan.tcl`` reads a placed database and the level's
settings. On the placed partitions it passes
(``make check-floorplan-otdr_tone check-floorplan-otdr_combiner``,
2026-12-22)::

    pass: utilization 53.9% against a target of 54% (+-2 points)
    pass: every functional flop is a scan flop (5975 scan, 0 plain )
    note: the chains are not stitched yet, so their order, length and lockup latches are not checked
    pass: reserved M6 band y 30.061 to 60.118 um holds no power strap (0)
    check_floorplan: all checks passed

``make check-floorplan-refuses-LEVEL`` runs it on a copy of the settings with
``FLOORPLAN_UTILIZATION = 70`` and passes only if the check fails there. Both
levels gave the expected refusal::

    FAIL: utilization 53.9% against a target of 70% (+-2 points)
    FAIL: utilization 52.0% against a target of 70% (+-2 points)

The first run of the check on the combiner failed on the check itself. The
pin patterns ``scan_in[*]`` and ``scan_out[*]`` were read as Tcl bracket
classes, so the scan ports seemed to have no edge::

    FAIL: every signal pin has an edge in the settings {scan_in[0]} ... {scan_out[3]}

The brackets are now escaped before matching. The same run stopped on a power
strap's box, which has no ``getBBox`` method. The band test now reads the
strap's coordinates directly.

Scan chains are not stitched yet, so the check covers scan replacement only.
