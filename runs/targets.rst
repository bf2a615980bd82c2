Target checks
=============

Five targets of the specification are not measured by the sign-off command:
the partitions' utilization, the SLVT share, the width of the plain channels,
the M6 tracks that the top keeps over each partition, and the signal routing
layers of each level. Each is held by an OpenROAD script that reads a database
and prints one ``pass:``, ``FAIL:`` or ``note:`` line per item with its
figure. A script exits non-zero on any failure, and fails when it cannot read
its database or settings. The routed checks fail on a database in which a
connected signal net has no wire, so a placed database never passes them.

=====================================  =======================  ===========================================
script                                 database                 measures
=====================================  =======================  ===========================================
``check_targets_utilization.tcl``      placed and final         standard-cell area over core area less
                                                                macro area at placement, against the
                                                                settings' target (+-2 points), and the
                                                                final figure as a note
``check_targets_slvt.tcl``             final                    SLVT cells over all standard cells but
                                                                fill, decap and taps, at most 25%
``check_floorplan_otdr_top.tcl``       final top                every side of every partition to the
                                                                partition or die edge that faces it, at
                                                                most 12 um where the gap holds rows
``check_targets_reserved_m6.tcl``      final                    partition: no M6 shape in the middle band,
                                                                at most two thirds of the M6 tracks used,
                                                                a band of at least a third of them;
                                                                top: M6 signal shapes over each partition
                                                                instance only inside its band
``check_targets_layers.tcl``           final                    no signal wire, via or pin above the
                                                                level's ``top_layer`` in its locked limits
                                                                (M6, top M7), and none on M8 or M9
=====================================  =======================  ===========================================

``make check-targets-LEVEL`` runs the scripts of a level on
``build/LEVEL/8_eco.odb``, and the utilization check also on
``build/LEVEL/5_dpl.odb``, where its target is defined. ``FINAL_ODB`` and
``PLACED_ODB`` name other databases, with ``%`` for the level, and every
script then says which database it read. ``make check-targets-refuses`` runs
the refusals below. ``flow/targets.mk`` adds both to the project checks of
``make signoff``.

Measures
--------

Utilization uses the definition of the floorplan check. Fill, decap and tap
cells are left out, so the final figure can be set beside the placed one. The
specification gives no utilization after placement, so that figure is a note.

The SLVT share counts cells, not area. The kit's fill and decap cells are
``CORE SPACER`` and its tap cells ``CORE WELLTAP``, so they are excluded by
class. At the top only the top's own cells count.

Channels are measured from the placed partition instances. Each side of a
partition is cut into stretches that face one neighbour, another partition or
the die edge, and a stretch with no rows in front of it is not a channel. The
area south of the combiner holds no rows, so it bounds channel ``a`` south of
the combiner like a partition. The die-edge strips are measured to the die
edge, so they include the 1.08 um core margin. Where a channel runs past the
end of a side, such as channel ``b`` past the west side of ``u_tone2``, its
width is taken across the channel.

The reserved band is the middle ``PDN_RESERVED_BAND`` of a partition's height,
computed as the power grid and the abstract compute it. In a partition, every
signal and supply shape on M6 is tested against the band, vias by their M6
enclosure. An M6 track counts as used where any M6 shape of the partition
covers part of its wire width, anywhere along its length. At the top, the band
is turned with the instance, so for ``u_tone1`` and ``u_tone3`` (MX) it is
taken from the instance's north edge. The top's supply vias that land on the
partitions' M6 pins are not counted. The check also tests that the
partition's abstract leaves M6 open over the band. The abstract keeps a pin
clearance free of obstructions along its edges (0.5 um, read from its M1
obstruction), where the top reaches the pins from outside the outline; top M6
shapes that lie only inside that clearance are counted in a note and not held
to the band (from commit ea86ee0). Run 30's top, which failed the earlier form
of the check, passes this one: every shape outside a band lay in a clearance.

Results
-------

The checks were run on 2026-12-23 at commit e3e2f14, with the local changes
of the power grid's M5 straps, while the flow rebuilt every level. They were
run with the commands of ``flow/targets.mk`` by hand (``LEVEL=... SETTINGS=...
ODB=... openroad -no_init -no_splash -exit scripts/CHECK.tcl``) on the
databases that existed, since ``make check-targets`` would have started the
flow's stages. Every figure below names its database under ``build/``.

Both partitions pass every check on their final databases
(``otdr_tone/8_eco.odb`` of 02:24 UTC and ``otdr_combiner/8_eco.odb`` of
02:29 UTC), with the utilization taken on ``LEVEL/5_dpl.odb`` (01:42 and
01:39 UTC):

====================================  ====================  ====================
figure                                ``otdr_tone``         ``otdr_combiner``
====================================  ====================  ====================
utilization at placement (5_dpl)      53.8% (target 54%)    52.0% (target 52%)
utilization final (8_eco), note       57.1%                 59.2%
SLVT cells (8_eco)                    0 of 42,689           0 of 16,312
LVT cells (8_eco)                     7,490 (17.5%)         2,925 (17.9%)
M6 tracks used (8_eco)                136 of 1,422 (9.6%)   835 of 1,350 (61.9%)
M6 tracks in the band, used           474 (33.3%), 0        450 (33.3%), 0
highest signal layer (8_eco)          M6                    M6
signal shapes on M6 (8_eco)           57                    6,892
====================================  ====================  ====================

The combiner's lines::

    pass: utilization 52.0% on build/otdr_combiner/5_dpl.odb against a target of 52% (+-2 points)
    note: utilization 59.2% on build/otdr_combiner/8_eco.odb, +7.2 points from placement, no limit in the specification
    pass: SLVT 0 of 16312 cells (0.0%), at most 25% by the specification
    pass: 17400 of 17400 connected signal nets are routed
    pass: no signal shape on M6 in the reserved band y 28.801 to 57.598 um (0 found)
    pass: no supply shape on M6 in the reserved band y 28.801 to 57.598 um (0 found)
    pass: the partition uses 835 of 1350 M6 tracks (61.9%), at most two thirds
    pass: the band holds 450 of the 1350 M6 tracks (33.3%), at least a third, and 0 of them are used
    note: signal shapes by layer: M1 46614, M2 182046, M3 167684, M4 52699, M5 20130, M6 6892
    pass: no signal wire, via or pin above M6, the limit of signoff/otdr_combiner.limits.toml (0 shapes)
    pass: M8 and M9 carry supply nets only (0 signal shapes)

Utilization grows after placement because the clock tree and the repairs
after routing add cells (tone 38,811 to 42,689, combiner 13,040 to 16,312).
The combiner uses 61.9% of its M6 tracks against the limit of two thirds, so
its margin is 64 tracks. The tone's own M6 carries little more than its
straps.

The top was measured on its placed database ``otdr_top/5_dpl.odb`` (02:32
UTC), the latest that existed. Its channel and SLVT checks pass, and its
routed checks fail for want of wires, as they must on a placed database::

    pass: u_combiner west: 11.904 um to the die edge, at most 12
    pass: u_combiner east: 10.812 um to u_tone0, at most 12
    pass: u_tone0 west: 11.868 um across the channel that runs past it, at most 12
    pass: u_tone0 east: 10.806 um to u_tone2, at most 12
    pass: u_tone0 south: 10.824 um to u_tone1, at most 12
    pass: u_tone1 west: 10.812 um to the rowless area south of u_combiner, at most 12
    note: u_combiner south: no rows in the 107.472 um to the die edge, so no channel
    pass: SLVT 0 of 5551 cells (0.0%), at most 25% by the specification
    FAIL: 0 of 6062 connected signal nets are routed: _0000_, _0001_, _0002_, _0003_, _0004_ and 6057 more

The widest channel is the west strip at 11.904 um, of which 1.08 um is the die
margin. The 11.868 um west of ``u_tone0`` is the north strip, which passes the
corner of ``u_tone0`` because the combiner's top edge lies 30 nm below the
tone's. The partitions' placed databases fail the routed checks in the same
way (``0 of 38920`` nets routed in the tone, ``0 of 14182`` in the combiner).

Refusals
--------

Each refusal plants a fault in a copy of a database in a scratch session
(``scripts/plant_target_faults.tcl``) and passes only if the check fails with
the lines named.

=======================================  ==========================================  ====================================
target                                   fault                                       failure required
=======================================  ==========================================  ====================================
``check-utilization-refuses-LEVEL``      every third cell removed from the placed    ``utilization``
                                         database
``check-slvt-refuses-LEVEL``             every third cell swapped to SLVT            ``SLVT``
``check-reserved-m6-refuses-LEVEL``      partition: M6 wire across the whole height  band and track share
                                         top: M6 wire 5 um inside each instance's    each instance, MX ones included
                                         south edge
``check-layers-refuses-LEVEL``           signal wires on the layer above the limit   both layer lines
                                         and on M9
``check-channels-refuses-otdr_top``      ``u_tone0`` moved 2 um north                ``u_tone0 south``, ``u_tone1 north``
=======================================  ==========================================  ====================================

Every refusal of the partitions failed as intended on the final databases
above, the utilization refusal on the placed ones. At the top, the channel and
SLVT refusals failed as intended on ``otdr_top/5_dpl.odb``. The copies and
logs are in ``build/targets/``.

==================  ================================================================================
refusal             lines (``otdr_combiner``, and the top for the channels)
==================  ================================================================================
utilization         ``FAIL: utilization 34.6% on build/targets/otdr_combiner.utilization.odb
                    against a target of 52% (+-2 points)``
SLVT                ``FAIL: SLVT 5437 of 16312 cells (33.3%), at most 25% by the specification``
reserved M6         ``FAIL: no signal shape on M6 in the reserved band y 28.801 to 57.598 um
                    (1 found: (64.730 0.984))``,
                    ``FAIL: the partition uses 1339 of 1350 M6 tracks (99.2%), at most two thirds``
layers              ``FAIL: no signal wire, via or pin above M6, the limit of
                    signoff/otdr_combiner.limits.toml (2 shapes: planted_fault M7, planted_fault M9)``,
                    ``FAIL: M8 and M9 carry supply nets only (1 signal shapes: planted_fault M9)``
channels (top)      ``FAIL: u_tone0 south: 12.824 um to u_tone1, at most 12``,
                    ``FAIL: u_tone1 north: 12.824 um to u_tone0, at most 12``
==================  ================================================================================

The tone gave the same lines with its own figures (35.8% utilization, 14,229
of 42,689 cells SLVT, 1,392 of 1,422 M6 tracks). Moving ``u_tone0`` also
fails ``u_tone2 west``, where channel ``b`` runs past the far column, and
puts 186 top cells under the moved partition. Neither is required by the
refusal.

Open items
----------

The top has not been routed in this build, so its reserved M6 and layer
checks and their refusals have given no figure. On the placed top, the
reserved M6 refusal fails for want of wires before it reaches the partition
instances. Its per-instance part was run once on the planted placed top with
the routing test left out, and failed on all five instances, ``u_tone1`` and
``u_tone3`` in MX included, with both abstracts leaving the band open.

The abstracts leave a 0.5 um ring inside each partition's outline open on
every layer, so that the top can reach the pins. A top M6 wire in that ring,
outside the band, fails the top's check.

The top's channel check ran on the placed top, not on its final database.

``make check-targets`` and ``make check-targets-refuses`` have not been run,
and the Makefile does not include ``flow/targets.mk`` yet, so neither is part
of ``make signoff`` until it does.
