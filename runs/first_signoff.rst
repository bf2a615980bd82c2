First sign-off runs of the routed partitions
============================================

The tone was the first level taken through the clock tree, routing, the
threshold ECO and GDS (``make gds-otdr_tone views-otdr_tone``, 2026-12-23, at
commit 92304e9 with the RTL of 5cf1838), and ``signoff run
signoff/otdr_tone.toml -j 6`` was then run on it in full. The routed database
had no router violation, and the flow's own extracted timing read +27.2 ps of
setup, +26.9 ps of hold at SS and +11.7 ps at FF. The run ended::

    SIGNOFF FAIL otdr_tone (not signed off): 23 passed; failed: ir, electrical, sdc, record

Twenty-three checks passed, drc, lvs, equiv, gatesim, slack and clocks among
them. The four failures and what followed:

sdc
---

::

    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 1 more: [0, 0] ns against the mean clock arrival at SS (max above 0)

The functional-mode budget of ``scan_out`` had been set to 0, on the reasoning
that nothing reads it in that mode. A budget against the mean clock arrival
must be above 0. The chain's lockup latch opens on the falling edge, so the
port now keeps 250 ps outside in functional mode, in the partitions' and the
top's constraints alike.

ir
--

::

    fail drop/VDD: 1.1164 % (at most 1), 7.81 mV at clkbuf_leaf_58_clk_regs (63.882, 42.93)
    fail drop/VSS: 1.127 % (at most 1), 7.89 mV at clkbuf_leaf_58_clk_regs (63.882, 43.2)

Both points lie in the reserved M6 band (y = 30.3 to 60.7 um), where the top
routes its own buses and the partition has no M6 strap. Across the band the
supply is carried only by the M5 straps, which were 0.12 um wide at a 5.4 um
pitch. They are now 0.312 um wide, the next width that pdngen accepts above
0.216 um.

electrical
----------

::

    fail slew/func/SS: 46 pins over; worst _60100_/A1 0.3905 ns (at most 0.32), _60142_/A 0.3905 ns (at most 0.32)

Every pin over the limit was a load of one net, ``net1249``, driven by
``place1249`` (BUFx6f) to 92 loads. Its slew had met the limit on global-route
parasitics and exceeded it on extracted ones. ``repair_design`` ahead of
detailed routing now keeps a 20% slew and capacitance margin.

record
------

::

    error run: runs/signoff.csv has no row for otdr_tone: run once with --record, and commit it

The record is written by a run with ``--record``, which this first run was
not.

Figures
-------

The run's figures line::

    synth_cells=39460 die_area_um2=11080 core_area_um2=10625 cell_area_um2=6064.8
    wire_length_um=1.4135e+05 power_mw=12 period_ns=1 setup_slack_ns=0.027158
    hold_slack_ns=0.011371 timed_endpoints=24140

drc ran the deck on 36 of the die's 130 windows and did not judge 10,644
markers in 12 rules that stock blocks break too. The mutants check passed, and
noted that the tone's own bench alone kills 65.0% of the control mutants,
below the 70% that binds at a release.

Second tone run and first combiner run
--------------------------------------

With those fixes both partitions were rebuilt from their power grids and
signed off with ``--record`` (2026-12-23, commit e3e2f14 with the RTL of
5cf1838). The tone passed ir (the wider M5 straps), sdc and record, and ended::

    SIGNOFF FAIL otdr_tone (not signed off): 24 passed; failed: slack, electrical
    fail output_setup/func/SS: -0.003925 ns (at least 0), scan_lockup_0_1494/Q to scan_out[0]; 1 of 86 endpoints miss
    fail hold/func/FF: -0.004909 ns (at least 0), scan_in[0] to sample_x[1]$_DFF_P_/SI; 1 of 11984 endpoints miss
    fail slew/func/SS: 38 pins over; worst _60100_/A1 0.3797 ns (at most 0.32), _60142_/A 0.3796 ns (at most 0.32)

The slew margin before detailed routing did not reach ``net1249``: its slew
met the margin on global-route parasitics and still came out at 380 ps once
extracted. The flow's own extraction read +4.3 ps of setup and +2.5 ps of hold
at FF on the two missed paths, 7 to 8 ps more than sign-off's. The threshold
swaps could mend neither, since the hold path holds only RVT hold buffers and
the setup path ends in the lockup latch, which is not swapped.

The combiner ended::

    SIGNOFF FAIL otdr_combiner (not signed off): 21 passed; failed: structure, routing, ir, lvs, clocks, electrical
    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    fail rules/Short/M4: 4 in .../routing/violations.txt: VDD and _11286_ at 117.232 50.460 um, ...
    fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: average_bank[1].u_ram.read_data[0] and inst:average_bank[0].u_ram.u_macro at 98.124 43.128 um, ...
    fail shorts: 1 shorts: VDD to _11286_ on M4 at 117.132 50.460 um
    fail slew/func/TT: 82.842 ps (at most 60), average_bank[0].u_ram.write_data[0]$_DFF_P_/CLK; 34 of 2112 pins over
    fail drop/VDD: 1.165 % (at most 1), 8.15 mV at _16321_ (100.116, 40.23)
    fail slew/func/SS: 12 pins over; worst _16160_/B 0.4406 ns (at most 0.32), _16340_/B 0.4406 ns (at most 0.32)

Setup (+5.3 ps) and hold (+8.3 ps) passed in both modes at every corner, as
did drc, gatesim, equiv and mutants. The causes and what followed:

* ``test_mode`` has no load in the combiner, which has no clock gate. It is
  now allowed as an unread input, with that reason.
* The two spacing markers lie where the two stacked average SRAMs abut: the
  upper macro's lowest read-data pin is 0.05 um above the lower macro's
  block. The core's spare 0.24 um now goes between the two macros of each
  stack.
* The four shorts belong to two nets from the channel west of the average
  SRAMs to the east strip. Inside the reserved M6 band the SRAM column blocks
  M1 to M4 and the band blocks M6, so no horizontal layer crosses it there,
  and the router dropped its vias into the macro's edge. This is not mended
  yet.
* The SRAMs' clock pins join the nearest register leaf after the tree is
  built, and those leaves then carry long wires. The leaves are now
  repaired with ``repair_clock_nets`` after the SRAMs join them.
* The drop lies in the band beside the SRAM column, where the SRAMs (28 mW of
  the combiner's 56 mW) draw their current over M5 only. A run with the M5
  straps at 2.7 um instead of 5.4 um failed global routing after repair
  (GRT-0116), so the combiner keeps the 5.4 um pitch and this miss stays open.
* The slew misses on both partitions are mended in the ECO, which now repairs
  slew, setup and hold with new and resized cells on the extracted wires
  after the threshold swaps, and routes again only the nets whose pins
  changed. On the tone's routed database it added one hold buffer, rerouted
  two nets without router violation in 25 minutes, and raised the flow's hold
  at FF from +2.5 to +10.5 ps.

Final partition runs
--------------------

The combiner was rebuilt with the stack gap and the repaired SRAM clock
leaves, with its M5 straps back at 5.4 um, and signed off at commit 8d990a1.
The two spacing markers at the shared edge of the stacked SRAMs are gone.
It ended::

    SIGNOFF FAIL otdr_combiner (not signed off): 21 passed; failed: routing, ir, lvs, slack, clocks, electrical
    fail rules/Short/M4: 5 in .../routing/violations.txt: VDD and _00795_ at 117.108 43.788 um, _00791_ and inst:average_bank[3].u_ram.u_macro at 117.352 49.356 um, ...
    fail drop/VDD: 1.4206 % (at most 1), 9.94 mV at clkbuf_leaf_67_clk (100.44, 40.23)
    fail output_setup/func/SS: -0.024497 ns (at least 0), scan_lockup_0_527/Q to scan_out[0]; 1 of 58 endpoints miss, by 0.0245 ns in all
    fail slew/func/TT: 80.483 ps (at most 60), u_mean.lfsr_q[11]$_SDFFE_PP1P_/CLK; 18 of 2112 pins over
    fail slew/func/SS: 1 pins over; worst _15705_/A2 0.3236 ns (at most 0.32)

The drop rose from 1.17% to 1.42% at the same place. The repaired clock leaves
cut the clock slew misses from 34 to 18 pins, and the worst now lies away from
the SRAMs, on a leaf of the register tree. The ECO first stopped with a
segmentation fault in ``repair_timing`` on the path from the lockup latch to
``scan_out[0]``; latch paths are now left out of its setup repair, which
leaves that path at -24.5 ps.

The tone was rebuilt with the same flow and signed off last. Its ECO added
new cells for four nets and rerouted them without router violation, which
mended the slew of ``net1249`` and the hold miss at ``scan_in[0]``. A first
run of it found nine M2 router patches missing from the GDS, because the DEF
was written after extraction; after the fix the run ended::

    SIGNOFF FAIL otdr_tone (not signed off): 25 passed; failed: slack
    fail output_setup/func/SS: -0.002916 ns (at least 0), scan_lockup_0_1494/Q to scan_out[0]; 1 of 86 endpoints miss, by 0.002916 ns in all

with hold at +5.5 ps at FF, drc, lvs, ir and every other check passed.

Dry run of the top
------------------

The top was taken through its clock tree, routing, ECO and GDS in a build
folder of its own, on the partitions' views and GDS of runs 17 and 18 and on
the top RTL before the reset change of d6d7c75, to find the top's faults
while the partitions were rebuilt. Two faults of the flow showed in its clock
tree:

* The tree builder's balancing of the partitions against the top's registers
  put 13 delay buffers (320 ps) ahead of the partitions, so their registers
  were clocked about 500 ps after the top's (setup skew 526 ps reported from
  ``u_combiner/clk``). The partitions' clock pins now join a branch of their
  own from the root after the tree is built.
* With both corners in one session, ``axi_aclk`` read 827 ps of latency at FF
  against 248 ps for the registers behind it, since a generated clock takes
  the slow corner's latency up to its divider. Hold repair then ran out of
  buffers (RSZ-0060). The flow leaves the AXI ports and the clk to
  ``axi_clk`` hold paths to sign-off, which times one corner at a time.

The routed top had no router violation. Its sign-off (with ``--record``)
ended::

    SIGNOFF FAIL otdr_top (not signed off): 17 passed; failed: equiv, rtl, structure, crossings, routing, drc, lvs, parasitics, slack, clocks, electrical, levels
    fail setup/func/SS: -0.085991 ns (at least 0), period[1]$_SDFFE_PN0P_/QN to u_sequencer.period_count[23]$_SDFFE_PN0P_/D; 10 of 3340 endpoints miss
    fail hold/func/SS: -0.50497 ns (at least 0), axi_rst_n$_DFFE_PP_/QN to s_axi_bvalid$_SDFFE_PN0P_/D; 532 of 3346 endpoints miss
    fail opens: 5 of 8997 nets open: net4808 (hold4819/Y on M1 at 147.132 54.234 um does not reach hold3179/A), ...
    fail rule/M3.S.6: 564 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (160.12, 197.78) in otdr_top, ...
    fail port_skew/func/SS/axi_clk: 0.12697 ns (at most 0.1), u_axi.write_address[2]$_DFFE_PN_/CLK at 0.9371, mean 0.8101

ir passed at the bump array, and so did drc's stock rules, gatesim, bench,
coverage, mutants, grid, macros and exceptions. The misses and what followed:

* The hold misses are real at one corner too. The divider hangs at the end of
  the clk tree and drives a tree of its own, so the ``axi_clk`` registers are
  clocked about 540 ps after the ``clk`` registers. Every clk to ``axi_clk``
  path misses hold, the deepest ``axi_clk`` to clk paths miss setup, and the
  AXI port registers spread by 127 ps. This is the top's main closure work:
  the ``axi_clk`` tree must be balanced against ``clk``.
* Five nets made by the ECO's repair had no wires, because incremental global
  routing started only after the repair and gave them no guide; the detailed
  router reported no violation for them. Incremental routing now starts
  before the repair, and the ECO fails on any net without wires. The fix was
  not rerun on the top.
* Setup from ``scan_in`` through the hold buffers that FF asks for missed by
  205 ps in the flow, and ``scan_out`` from the far tones' lockup latches by
  600 ps. Setup through both is now false in functional mode, with hold kept.
* The rewired partition ``scan_in`` pins (equiv and rtl), the unread address
  bits 1:0 (structure) and the resets' crossings have configuration entries
  now, not yet run.
* The corner-spacing markers on M2 and M3 lie along the north edge, where the
  AXI and trace pins enter; they are not mended.

On the final partition views, ``make gds-otdr_top`` then stopped in its clock
tree::

    [INFO RSZ-0046] Found 711 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2017 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst was -159 ps at the sample input registers (``sample_x``). The top
therefore has no routed build from the final partitions yet.

Not run
-------

Flat timing on routed data stopped on the dry-run top's five unrouted nets::

    Error: flat_timing.tcl, 147 5 loaded drivers lack parasitics, listed in build/flat/eco/timing/func_FF/unannotated.rpt

so the flat run of the placed levels (``runs/flat_timing.rst``) is the only
one recorded, and the bus plan's routed slacks are not measured. The reserved
M6 and layer checks fail on the dry-run top for the same nets. ``make
signoff`` has not been run from a clean checkout.

Second build of the partitions
------------------------------

Both partitions were built again from an empty build folder with the flow of
609d4f0 (runs 23 and 24), whose ECO now sizes each chain's last lockup latch
between DLLx1 and DLLx3, upsizes the driver of each clock net whose loads see
more than 60 ps of slew at SS, and repairs slew with a 20 ps margin. The ECO
reports read::

    tone:     lockup latch scan_lockup_0_1494: DLLx1_ASAP7_75t_L to DLLx2_ASAP7_75t_L, slack 7.9 ps
    combiner: lockup latch scan_lockup_0_527: DLLx1_ASAP7_75t_L to DLLx3_ASAP7_75t_L, slack 15.6 ps
    combiner: clock buffers resized: 13

and the sign-off runs ended::

    SIGNOFF OPEN otdr_tone (not signed off): 26 passed; open: slack
    SIGNOFF FAIL otdr_combiner (not signed off): 21 passed; failed: electrical, record; open: routing, ir, lvs, slack, clocks

The combiner's setup now passes (+1.9 ps against -24.5 ps) and so does its
slew; electrical failed only on its pending row, now removed, and record on
the moved setup figure, since recorded with ``--only slack --record``. The
tone's scan_out[0] reads -1.7 ps at sign-off against +7.9 ps in the ECO's
session, a gap not yet explained. The combiner's clock slew at TT rose from
80.5 ps on 18 pins to 82.3 ps on 78: clknet_leaf_39_clk went from BUFx8 to
BUFx12 and still drives the worst pin, so the slew lies in the leaf's wires,
and upsizing is the wrong repair there. The combiner's hold at FF now misses
by 3.8 ps on two endpoints, since the ECO repairs hold before it reroutes the
nets that changed (66, the resized clock leaves among them).
