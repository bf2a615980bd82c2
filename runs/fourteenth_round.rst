Fourteenth round: handshakes cut by axi_aresetn
================================================

This round mends the AXI slave so that it acts on a transfer only at its
handshake, states two latency and reset figures of the documents as the
design has them, and builds and signs off every level from a clean clone.
Every run below was made on 2026-12-27.

The fault
---------

The register block wrote in every cycle in which the slave's readies were
high (``write_enable = write_ready & rst_n``), whether or not the valids were
still high at the edge that ends the cycle. A master drives its valids low
during reset, and ``axi_aresetn`` reaches the slave's reset only at the third
rising edge of ``axi_aclk`` after the one that first sees it low. So a write
whose readies came, and whose valids fell with ``axi_aresetn`` in the cycle in
which the readies were high, still wrote its register and raised its
response, though no transfer took place; a START cut that way started an
acquisition. A trace read's start (``trace_start``) and a read's response had
the same fault on the read channel.

The slave now forms each channel's handshake, readies and valids together,
and the register block's write enable, the write response, the read
response and the trace read's start act on it alone (commit 0338be8). The
readies and the rest of the protocol are unchanged.

The test
--------

The top bench's run ``reset_axi`` now ends with four requests cut before their
handshake, each by ``axi_aresetn`` asserted for four cycles with the valids
dropped in the cycle in which the readies are high: a write of 0 to
``TRACE_PAIR`` while it holds 3, a START with the phase case's legal
configuration, a register read of ``STATUS`` and a trace read. After each the
bench checks that no response came during the reset, and then that
``TRACE_PAIR`` still reads 3, that ``STATUS`` is not busy and no
``tx_trigger`` came (the bench's trigger monitor), that the configuration
writes of the case get OKAY, that a trace read after the cut one returns its
own bin, and that the previous acquisition's trace and means are intact.

On the RTL before the mend the run failed with 35 errors (``signoff run
--only bench``)::

    ERROR 101445.600 ns: TRACE_PAIR write cut before its handshake: write response with no handshake
    ERROR 101459.600 ns: TRACE_PAIR after a write cut before its handshake: 0x0030 reads 0x00000000, expected 0x00000003
    ERROR 101463.600 ns: START cut before its handshake: write response with no handshake
    ERROR 101466.500 ns: tx_trigger with no acquisition running
    ERROR 101541.600 ns: STATUS 0x00000001 after a START cut before its handshake
    ERROR 101547.600 ns: write 0x00000001 to 0x0020 strobe f: SLVERR, expected OKAY
    ...
    ERROR 101917.600 ns: STATUS read cut before its handshake: read response with no handshake

On the mended RTL every run of the bench passes (15 of 15 items). The trace
read cut before its handshake showed nothing at the ports on the old RTL
either: its start reached the bridge, whose request the reset then dropped.

The top's lock, design, bench, coverage and mutant checks (``signoff run
--only lock,design,bench,mutants,coverage``) pass on the new RTL with the
same figures as before: mutants 86.7% of all and 95% of control, lines
99.6%, branches 99.1%. Its five survivors are of kinds that the record
Mutants lists: a clock gate's clock inverted, the NCO's low odd bit, the
trace bridge's in-flight flag (twice), and ``u_reset.block_sync_n`` held at 1
where the reset sequence leaves its running state, in the logic of
``register_rst_n`` alone, which delays the register block's reset by one
cycle (the draining state clears it at the next edge).

Documents
---------

Two sentences were false of the design. The interface (AXI4-Lite protocol)
gave a trace read's answer as three or four cycles after its address is
taken; ``s_axi_rvalid`` rises at the third or fourth rising edge of
``axi_aclk`` after the address handshake, one cycle later than the sentence
gave. The specification and the integration notes (Resets) said that
``axi_aclk`` does not rise at all when ``rst_n`` is asserted again before the
divider has restarted; it rises five times, since the synchronized release
starts the divider from its stopped state and the new assertion drains it
like any other. Both are corrected, and the interface now states the
handshake rule.

The bus plan's tables and the specification's port-budget slack table are
now written by ``scripts/doc_tables.py`` from the record Flat timing; its
``--check`` option failed on the hand-written tables, whose column widths
differed, before it wrote them.

Build
-----

``make signoff`` ran in a fresh clone of commit f8d3819 in an empty build
folder from 00:45 UTC, on 15 cores shared with the top's function run and
the CI check below. It built both partitions from synthesis and ran their
full sign-off as soon as their layouts existed: run 62 (combiner, ended
02:03 UTC) and run 63 (tone, ended 03:20 UTC) both gave SIGNOFF PASS with
every figure of runs 59 and 58 (27 and 26 checks; the lock check has
nothing to compare in that clone, and ``signoff lock`` passes in the working
tree)::

    SIGNOFF PASS otdr_combiner: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS otdr_tone: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

Stage times (s), from the make's log:

=================  =====  =========  ===  ===  =====  ===  =====  =====
level              synth  floorplan  pdn  gpl  place  cts  route  eco
=================  =====  =========  ===  ===  =====  ===  =====  =====
``otdr_tone``      50     54         51   340  139    173  4,162  3,148
``otdr_combiner``  18     43         24   130  498    77   2,024  808
``otdr_top``       10     13         74   --   201    320  1,767  --
=================  =====  =========  ===  ===  =====  ===  =====  =====

The top's eco stage stopped in its last session, the one that routes::

    Error: eco_routed_otdr_top.tcl, 577 u_reset.u_axi_sync: net4059 between its stages is not one buffer's output

On the new RTL, placement had left each reset synchronizer's first stage
beside its second (6.0 um for ``u_axi_sync``, 6.5 um for ``u_block_sync``),
and hold repair had put a delay cell (``HB4xp67_ASAP7_75t_R``) between the
``axi_aresetn`` stages. The step that joins the stages, written for the
thirteenth round's placement (90 and 106 um apart, a repair buffer between),
took the delay cell for a buffer it could not remove. Stages closer than
``ECO_ROUTED_SYNCHRONIZER_NEAR`` (20 um) now keep their places and the cells
between them (commit f9bdcc6)::

    u_reset.u_axi_sync: first stage 6.0 um from the second, left in place
    u_reset.u_block_sync: first stage 6.5 um from the second, left in place

The make was stopped in its project checks, which had no top to read, and the
top's eco stage ran again at commit f9bdcc6 in the same folder, from the
routed ECO that the stopped stage had kept. The stage took 3,559 s and ended
at 05:44 UTC. Its last session routed 352 nets again, 56 of them twice for
wires below M5 inside a partition, of which 54 kept such wires, with 0 router
violations; the repair rounds read::

    round 5, func mode, after: ss setup 19.3 ps, hold 35.1 ps (tns 0.0); ff setup 367.8 ps, hold 16.9 ps (tns 0.0), slew misses 0
    round 6, func mode at SS, before: ss setup 8.8 ps, hold 35.1 ps (tns 0.0), slew misses 0
      no miss left, outputs kept

Run 64 is the top's full sign-off on that layout, started at 05:44 UTC. It
failed the clocks check::

    fail slew/func/TT: 97.027 ps (at most 60), u_axi.write_data[4]$_DFFE_PN_/CLK; 15 of 1296 pins over

The routed repair had read 112.5 ps at SS on
``clknet_3_3__leaf_axi_clk_north_regs`` and upsized its driver. A session on
the final database shows that the 15 pins are that net's loads: its driver
(``BUFx24_ASAP7_75t_L``) stands at x = 95.3 um and its loads spread to x =
176.0 um along the north strip, so one leaf of the ``axi_clk`` tree is 81 um
long. Why the tree builder left it so was not examined.

Run 64 also failed the record check, against run 61's figures, and passed
the other 27 checks, DRC (1,807 s) and LVS among them::

    fail cell_area_um2: 1250.1, recorded as 1288.3 (within 25.8)
    fail setup_slack_ns: 0.008808, recorded as 0.028901 (within 0.02)
    fail synth_cells: 5337, recorded as 5449 (within 109)
    SIGNOFF FAIL otdr_top (not signed off): 27 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures: setup +8.8 ps at SS, hold +16.9 ps at FF, port skew 21.9 ps,
static drop 1.10%, 122.0 mW, mean ``clk`` arrival 557.8, 416.8 and 334.5 ps
at SS, TT and FF. The new RTL synthesizes to 107 fewer cells than run 61's
(5,337 against 5,449 in sign-off's count); which cells went was not examined.

``make flat-timing-eco`` (the flow's own final databases and extraction, not
the sign-off exports) passed every session on this build: setup +8.8 ps at SS
and hold +26.0 ps at SS and +11.0 ps at FF in the functional mode; setup
+894.2 ps at SS and hold +11.0 ps at FF in the shift mode. Its record stays in
the build folder; ``runs/flat_timing.rst`` still gives run 61's sign-off
exports.

CI
--

``.ci/run`` on a fresh clone of commit 977ffbe, with an empty build folder
and an empty home folder, at low priority beside the partitions' layout:
passed in 22.5 minutes.

Checks on the build
-------------------

On the clean clone's build, beside run 64, these project checks passed
(``make`` of each target by hand, since the ``make signoff`` was stopped):
``scan-shift-otdr_tone``, ``scan-shift-otdr_combiner`` and
``scan-shift-otdr_top`` (8 chains of 3,324 to 3,534 flops, 0 mismatches),
``scan-shift-refuses``, ``xcheck``, ``xcheck-refuses``, ``latency`` and
``latency-netlist`` (skew 0 at every bus), ``latency-refuses``,
``check-targets``, ``check-targets-refuses``, ``bus-layers-refuses`` and
``check-floorplan-otdr_combiner``. ``make flat-timing-eco`` passed as given
above.

Not done
--------

The top of the current RTL is not signed off: run 64 failed its clock slew at
TT on one 81 um leaf of the ``axi_clk`` tree, and its record check. ``make flat-timing`` on
sign-off exports, its refusal, the hand-off and its check, and the port table
have not run on this build, so ``runs/flat_timing.rst``, the bus plan, the
port budgets and the integration notes still give run 61's figures. No ``make
signoff`` of this commit ran to its end. The placement script does not keep a
reset synchronizer's stages together. The routed repair's second route left 54
of 56 nets with wires below M5 inside a partition, as in run 61 (41 of 42). No
locked limit was found to misstate the requirements.
