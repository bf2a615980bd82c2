Twelfth round: shot boundaries in the tone, the combiner and the sequencer
==========================================================================

This round mended five faults at the boundaries between shots and three
project checks that could not fail, and rebuilt every level from an empty
build folder. Every run below was made on 2026-12-26.

Faults and their mends
----------------------

A tone restarted one ring of decimation strobes when its input register took
a marker, and that ring drove the combs, the correlator and the output
register. The previous shot's data is still in those stages for up to 31
cycles, so after a marker at a distance ``D`` that is not a multiple of 8 its
last results were computed at the new shot's phase: they came ``D mod 8``
cycles late with wrong values, ``res_first`` parted from ``res_valid``, and
one result too many came when ``D mod 8`` is 7. Each stage now takes its
strobe from the ring delayed by the stage's own depth (``strobe_age``), so it
keeps the phase of the shot whose data it holds until that shot's first
sample reaches it. A first version kept the comb flush at the shot's start,
and a differential check (two tones fed the same samples, one with both
markers and one with the first alone, 400 marker pairs from 1 to 1100 cycles
apart) failed only at ``D mod 8`` = 1: the flush one cycle after the last
real strobe overwrote the comb's lower half before the correlator's input
register had read it. The combs now subtract zero at a shot's first sample
and need no flush, and the same check passes with every result compared. The
results that hold samples of the next shot reach the output register 24 to
30 cycles after the next marker and are dropped there.

=================================  ============  ==========  ================
RTL                                marker pairs  mismatches  results compared
=================================  ============  ==========  ================
commit 43657c2                     400           2,130       33,211
per-stage phase, comb flush kept   60            8           3,709
commit 40abd52                     400           0           34,178
=================================  ============  ==========  ================

A shot that the next accepted marker follows by fewer than 8 cycles has no
result, so the combiner never counted it and the sequencer, which waited for
as many combiner shot ends as accepted markers, held busy until ``rst_n``.
The sequencer now leaves such a shot out of its count and sets the window-cut
error for it. The same pair of markers 9 to 30 cycles apart hung for the
tone's lone ``res_first``, which the tone's mend removes.

The combiner took the first-shot formulas (``m' = p``, ``A' = v``) for the
whole first shot, so bins that a cut first shot did not reach kept the words
of the previous acquisition. It now counts the window bins written in the
acquisition, and a bin at or above the count takes its first write, whatever
shot brings it. ``MARKER_LATENCY`` restarted at every accepted marker and
stopped at the next first result, the earlier marker's, so it read 36 - D
after markers D < 36 cycles apart; two counts now run side by side. Busy fell
only at the last window's time-out, up to a period after the last shot; it
now falls 31 or 32 cycles after the combiner takes the last shot's window
bin 1023.

The benches catch each fault on the RTL of commit 43657c2: the tone bench's
run ``distance`` (result 75 of a 625-cycle shot missing from its slot), and
the top bench's run ``cut`` (the acquisition with markers 3 cycles apart
never ends, ``MARKER_LATENCY`` 33 and 23 where 36 is due, window bin 1012 of
case ``stale`` 0x00000414 where the model gives 0x0000004d, done 232 cycles
after the last bin where at most 40 are allowed).

Checks that could not fail
--------------------------

``make flat-timing`` failed only on a segment with no timed path or on a
feedthrough, so a negative slack passed. Every session now fails on negative
setup or hold slack, on a ``check_setup`` finding other than the two resets'
synchronizer inputs and the forwarded ``axi_aclk``, and on a register clock
pin that a clock reaches with one edge alone. Its shift sessions held every
tone clock gate's SE at 1, so OpenSTA timed no register behind a gate; SE is
now moved onto the gate's ENA net as in the flow's constraint check. On the
placed levels of this build the move covers 112 gates; without it, 3,124
register clock pins of one tone were blocked. The refusal test plants output
delays at ``tx_trigger`` that no path meets, ``adc_marker`` without an input
delay, and one gate held at SE = 1.

``make flat-timing-placed`` on the placed levels of this build (ideal
clocks, estimated wires) gave a clean ``check_setup`` apart from the two
resets and ``axi_aclk``, and no register reached by one clock edge. Its
slack misses are those of placement before the clock tree, at the average
SRAM's inputs, and are not the sign-off's figures::

    func_SS: setup slack -1.8 ps at u_combiner/average_bank[0].u_ram.write_data[31]$_DFF_P_/D
    func_FF: hold slack -10.7 ps at u_combiner/average_bank[0].u_ram.u_macro/ce_in
    shift_SS: setup +937.6 ps, hold +18.2 ps, 112 clock gates moved, verdict pass

The combiner's floorplan check (keep-outs, orientation) ran nowhere, since CI
ran it on the tone only. CI now runs it on the combiner's power-grid database
with a refusal that turns the west mean column to R0, moves a cell and the
average column into keep-outs and halves the keep-out setting, and ``make
signoff`` runs it on the placed combiner.

Build and sign-off
------------------

Every level was rebuilt from synthesis in an empty build folder, from the
RTL and flow of commit 40abd52 (``make gds-otdr_top``, started 14:23 UTC),
with CI's own clone of commit e8722bb running beside it. Stage times (s):

=================  =====  =========  ===  ===  =====  ===  =====  =====
level              synth  floorplan  pdn  gpl  place  cts  route  eco
=================  =====  =========  ===  ===  =====  ===  =====  =====
``otdr_tone``      35     44         31   176  108    114  3,264  2,357
``otdr_combiner``  14     30         18   76   322    61   1,690  608
``otdr_top``       7      8          46   --   116    198  1,639  --
=================  =====  =========  ===  ===  =====  ===  =====  =====

Each partition was signed off on its final database with a full ``signoff
run`` in an output folder of its own, and its release run (``--release``)
followed:

* run 55, ``otdr_combiner``: SIGNOFF PASS, 28 checks; its release run passed
  28 checks with mutants 93.3% of all and 85% of control, lines 99.5% and
  branches 98.4%.
* run 56, ``otdr_tone``: SIGNOFF FAIL on the record check alone, 26 checks
  passed. The wire length reads 150,952 um where ``runs/signoff.csv`` held
  147,350 um (2.4%, against 2%), since the tone's changes add 426
  synthesized cells and 45 um2. Run 57 is the same check with ``--record``,
  SIGNOFF PASS with 26 checks, and the file now holds its figures. Its
  release run passed 27 checks with mutants 100% of all and 90% of control,
  lines and branches 100%.

=======================  =================  =================  =================
figure                   ``otdr_tone``      ``otdr_tone``      ``otdr_combiner``
                         run 53             run 57             run 55
=======================  =================  =================  =================
setup slack, worst (ps)  +19.1              +28.2              +9.0
hold slack, worst (ps)   +6.6               +11.0              +12.0
static drop (%)          0.66               0.65               0.80
clock slew at TT (ps)    39.6               39.9               39.5
synthesized cells        39,460             39,886             12,365
cell area (um2)          6,062              6,107              2,165
wire length (um)         147,350            150,952            158,190
power (mW)               15.4               15.5               56.5
DRC violations           0                  0                  0
timed endpoints          24,140             24,260             10,032
=======================  =================  =================  =================

The combiner's run 52 (release 1.0) read setup +7.8 ps, hold +15.0 ps,
0.77% and 54.4 ps of clock slew; the combiner's change is the count of bins
written (11 flops) in place of two flags.

Two control mutants of the tone survive its release run: ``strobe_age``
without its reset, which the ring refills 30 cycles after the release,
before any marker's first result can leave (a tone gives no result before
its first marker), and the comb gate's reset term of ``tone_cic.sv``, as
before (record Mutants). The combiner's survivors are those of release 1.0:
its ``acq_busy`` and ``acq_done`` outputs have no reader in the top, and two
terms of the weight and mean units.

The top
-------

The top's routed ECO (``flow/eco.tcl``) ended at 17:29 UTC, and its repair
on the final wires ran its four placed sessions and then the routing session
(round 5), which read, before its repair::

    round 5, func mode at SS and FF, before: ss setup -0.9 ps, hold 41.8 ps (tns 0.0); ff setup 370.0 ps, hold 14.8 ps (tns 0.0), slew misses 34
      1 clock drivers resized, 0 new cells moved off the partitions, 236 nets changed

After its first route it routed again the nets with wires below M5 inside a
partition, with the partitions' edge margins obstructed, and stopped::

    [INFO DRT-0157] Number of guides:     96164     (first route)
    [INFO DRT-0157] Number of guides:     96163     (second route)
    Error: eco_routed_otdr_top.tcl, 512 1 nets have no wires: net4090

``net4090`` joins ``hold4101/Y`` (HB4xp67) to ``input1902/A`` (BUFx2), placed
1 um apart at the die's south edge. The second route destroyed its wire and
the incremental global route gave it no guide, so the detailed route left it
open. ``net4090`` carries ``scan_in[4]`` after round 1 (shift mode) put
the hold buffer between the port and its input buffer. Commit e232aee marked
the nets that the second route leaves without wires and routed them once
more after the obstructions were removed. The routed ECO's outputs are kept
with the content of their inputs, so that rerun started from them with the
four placed sessions, and gave the same two routes and a third with no guide
for the net either::

    [INFO DRT-0157] Number of guides:     96163     (third route)

The trial is reverted (commit e1bb7bf). Why the incremental global route
gives that net no guide once its wire is destroyed is not found.

Not run
-------

On the current design: the top's sign-off, flat timing (placed levels only,
see above), ``make handoff`` and ``make check-handoff``, ``make
check-targets``, the top's scan shift and the latency bench on final
netlists. ``make latency`` on the RTL of the current commit gives 3 cycles
from the ADC pins to every tone and 2 from every tone to the combiner, skew
0. The differential check of the tone above was a scratch bench and is not
in the tree; the tone bench's run ``distance`` holds the same marker
distances against the model.
