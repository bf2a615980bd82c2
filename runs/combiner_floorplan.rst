Combiner floorplan
==================

The combiner holds 7,022 um2 of SRAM and about 1,830 um2 of standard cells
with scan. At 52% utilization the core less the macros is about 3,690 um2
(4,000 um2 with the 1.05 repair growth), so the macros take 64% of the core.

Arrangement
-----------

The four ``fakeram_256x128`` form one row on the south core edge, and the two
stacks of ``fakeram7_256x32`` (42 um each, 84 um per stack) continue the row to
the east. The core is one macro high (84.24 um, 312 rows), so every macro is
flush with the south and north core edges. West to east:

===============================  ===========  ==================
macro or region                  orientation  pins face
===============================  ===========  ==================
``mean_bank[0]``                 MY           channel 1
channel 1                                     
``mean_bank[1]``                 R0           channel 1
``mean_bank[2]``                 MY           channel 2
channel 2
``mean_bank[3]``                 R0           channel 2
``average_bank[0]``, ``[1]``     MY           channel 3
channel 3
``average_bank[2]``, ``[3]``     R0           channel 3
east strip (``res*`` inputs)
===============================  ===========  ==================

The width beside the macros is shared equally by the three channels and the
east strip. From ``make place-otdr_combiner`` (2026-12-22)::

    combiner core 127.170 x 84.240 um, channels 10.854 um

Each channel carries both macros' pin edges (534 pins for a mean pair, 262 for
an average pair) and the logic that reads and writes them. The keep-out is
1.08 um on every side, so each channel has 8.69 um of rows.

Deviation
---------

Channels with at least 14 um of rows were the first choice. Three channels and
the strip at 14 um of rows each need 4 x 16.3 x 84 = 5,480 um2 beside the
macros, against the 4,000 um2 that 52% allows. Stacking the average macros
over the mean row instead needs a core at least 127 um high and gives about
39%. The channels were therefore narrowed. Every row segment starts and ends
with a ``TAPCELL_ASAP7_75t_L`` endcap, so no cell in a channel is more than
about 9 um from a tap, well inside the kit's 30 um.

Global routing of the placed combiner shows no overflow on any layer (M2 to
M6, 0.25 adjustment)::

    Total           648519        177425           27.36%             0 /  0 /  0

Detailed routing has not been run, so pin access at the SRAM edges is
unchecked.
