The top's clock tree
====================

On the final partition views of 2026-12-23, ``make gds-otdr_top`` stopped in
its clock tree::

    [INFO RSZ-0046] Found 711 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2017 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree was one clock tree over a die that the partitions cover, with the
partitions' pins on a branch of their own and the divider on a leaf. Timed at
SS alone on the placed database, the top's ``clk`` registers spread from 287
to 505 ps. The longest branch ran north from the centre of channel a, along
the north strip and down the west strip (145 ps in one wire repeater to the
sample input registers). The divider flop sat on a ``clk`` leaf at 350 ps, and
its flop, inverter and select gate added 308 ps more ahead of the ``axi_clk``
tree, so the ``axi_clk`` registers came at 1,326 to 1,655 ps. The partitions'
pins, on one net with five loads across the die, came at 395 to 443 ps, which
with the 210 to 290 ps inside each partition clocked the partitions' registers
about 200 ps after the top's. The 2,017 hold buffers went mostly to paths from
``clk`` into ``axi_clk``.

Tree by region
--------------

The top's registers lie in five places: the west strip (45 ``clk`` sinks),
the north strip (220 ``clk``, 321 ``axi_clk``), channel a (252), channel b
(39 ``clk``, 255 ``axi_clk`` that hold the tones' configuration) and channel c
(97 ``clk``). The top's tree, ``flow/clock_tree_otdr_top.tcl``, now gives each
region a tree of its own, built by the tree builder from a root buffer at a hub
in channel a where channel b leaves it. The divider flop and the shift input of
the select gate hang on a branch from the hub, and each partition's pin on a
branch that ends in a buffer beside the pin. Every branch is then measured at
SS and an early branch takes BUFx4 delay buffers at its head: first the regions
of each clock against each other, then the branches at the hub, where a
partition counts with its pin arrival plus the mean register latency that its
view now records (tone 234.9 ps, combiner 170.8 ps at SS, routed).

A first trial on scratch views of the partitions' clock tree stage showed the
regions of ``clk`` within 75 ps of each other before balancing, against 218 ps
for the single tree. The build on the final views (run 25) read, in ps at SS::

    branch          before   after
    registers        308.9   521.8
    divider          499.5   523.7
    shift            433.5   531.1
    u_combiner       354.9   526.8
    u_tone0          415.4   535.7
    u_tone2          488.7   536.0

with 42 delay buffers in all. The far tones set the target, since their pins
lie 200 um east of the hub.

Three faults turned up on the way:

* The divider flop is clocked at the head of its branch, about 400 ps before
  the registers, and it also gave the ``clk`` domain its phase signal. Hold
  repair put 30 buffers (850 ps) on that path, which then missed setup by
  197 ps. The clock divider now gives the phase from a copy of the flop on the
  register tree, which toggles in step with it (the bench, mutants and
  coverage pass on the changed RTL), and the divider flop is kept out of the
  scan chains, where it missed hold into the next flop by 252 ps at FF.
* With both corners loaded, the timer takes the early delay of the path
  through the divider from FF and its late delay from SS at every corner. The
  mean ``axi_clk`` latency at SS read 528 ps in such a session and 605 ps in a
  session of SS alone, and hold checks between ``clk`` and ``axi_clk`` carried
  about 110 ps of pessimism. The tree is therefore built and balanced in a
  session of SS alone, the sessions with both corners leave hold between
  ``clk`` and ``axi_clk`` out, and a session of FF and then one of SS repair
  it (``flow/clock_hold_otdr_top.tcl``). ``test_mode`` stays at 0 in these
  sessions, since with both select inputs free the timer paired a launch
  through the divider with a capture through the shift input.
* In functional mode the chains' hops from a partition's lockup latch into the
  next partition, and from the top's lockup latches into the next run of
  flops, missed setup by up to 303 ps: a latch opens on the falling edge and
  leaves half a period. Nothing captures a scan input in that mode, so setup
  through the partitions' scan pins and from the top's latches is now false
  there, as it already was through the top's scan ports. Hold stays timed.

The clock tree stage of run 25 then ended with 325 hold buffers in the session
of both corners and 123 in the FF session, setup +2.2 ps and hold +14.9 ps at
FF and +31.5 ps at SS on placement parasitics.
