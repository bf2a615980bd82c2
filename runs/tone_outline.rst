Tone outline
============

The tone's aspect ratio is chosen so that the whole block comes out about twice
as wide as tall. The top's settings give the west strip, the north strip and
channels ``a``, ``b`` and ``c`` 10.8 um each, and the combiner is 129.3 um wide
(from ``make place-otdr_combiner``, 2026-12-22). With the tone's core area
``A`` (about 10,400 um2 at 54% for the current RTL) and its height ``h``, the block is::

    width  = 10.8 + 129.3 + 10.8 + 2 w + 10.8 = 161.7 + 2 w
    height = 2 h + 10.8 + 10.8 = 2 h + 21.6
    w = A / h

Width equal to twice the height gives ``2 h^2 - 59.3 h - A = 0``, so
``h`` = 88.4 um and ``w`` = 117.6 um, an aspect (height over width) of 0.75.
The earlier RTL revisions, at 11,700 um2, gave 0.74, which ``FLOORPLAN_ASPECT``
holds. The placed tone is 120.420 x 90.180 um (die), which makes the block
about 403 x 202 um.

The combiner, at 86.4 um, does not span the height of the two tone rows. The
north strip and channel ``b`` are the top's figures as they stand now, and the
aspect must follow if they change.
