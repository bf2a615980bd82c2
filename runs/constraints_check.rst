Constraint checks
=================

The floorplan and global placement stages read each mode's SDC in a session of
its own (``flow/check_modes.tcl``) and stop the flow when a query in the SDC
matches nothing or ``check_setup -verbose`` reports anything. Both modes of
both partitions pass on the current databases.

Shift mode
----------

The first shift check of the tone failed (``make floorplan-otdr_tone``,
2026-12-22)::

    Warning: There are 720 unconstrained endpoints.

All 720 were registers behind a clock gate and the outputs they drive. In
shift mode ``test_mode`` holds the ICG's SE at 1, and OpenSTA then passes no
clock edge through the gate. The check session now moves SE onto the gate's
ENA net before reading the SDC, so the gate passes the clock and its gating
check stays timed. The saved databases are not changed. Cutting SE instead
left SE itself as an unconstrained endpoint.

Negative tests
--------------

Two edited copies of the tone's functional SDC were checked against the placed
tone (``flow/check_modes.tcl`` from a scratch folder, 2026-12-22). A misspelt
port in a list whose other patterns matched::

    Error: constraints/otdr_tone.func.sdc: 'get_ports smp_markr' matched nothing

The first version of the check looked only at the whole list, which was not
empty, so this slipped through and only the missing input delay was reported.
Each pattern is now queried alone. The result outputs without their output
delays::

    Warning: There are 82 output ports missing set_output_delay.

Both runs exited with status 1.
