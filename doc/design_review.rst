bulwark-otdr design review
==========================

The plan was reviewed against the requirements before design work started, and
again later by a second reading of the plan. C5 and C6 were found by the
testbenches and changed the specification, and C6 the RTL as well, so they are entered here too. F1 to F3 come from a
reading of the second floorplan (the combiner spanning both tone rows) against
the requirements and the specification, before it was built. Each finding below gives the case
that fails, its severity, the fix taken or the reason for none, and the test or
run that covers it. Bench runs are named by their ``+test`` argument in the
top-level testbench. Model tests are in ``tests/test_model.py``.

=====  ===========================================================  =========  ===========================================================  ====================================
id     failing case                                                 severity   fix, or reason for none                                      test or run
=====  ===========================================================  =========  ===========================================================  ====================================
R1     A 16-bit mean with no fraction bits never moves for small    serious    The low ``s`` bits of an LFSR are added before the shift,    model: dither convergence tests;
       steps. At ``s`` = 8 a steady power of 200 from ``m`` = 0                so the step is unbiased with no dead zone.                   bench ``mean`` (means word by word
       gives a step of 0, and under speckle a mean of 100 settles                                                                           against the model at ``s`` = 8)
       at 8, so the weights are wrong tenfold.
R2     The mean SRAMs are never initialized, so power-up contents   serious    The first write of each window bin in an acquisition         bench ``mean`` (a second acquisition
       or an earlier acquisition at another window weight the                  writes ``m = p`` and ``A = v``. The combiner counts the      at another window after
       first shots.                                                            bins written, so a bin that a cut first shot did not reach   ``workload``), bench ``cut`` (bins
                                                                               also gets its first write.                                   that a cut first shot did not
                                                                                                                                            reach); gate-level runs from
                                                                                                                                            random starts
R3     Busy and the configuration lock follow the sequencer while   serious    One busy flag from the start to the end of the last shot's   bench ``trace`` (writes and starts in
       the last shot is still in the pipeline, so a write or start             window; done is that event; writes and starts while busy     every cycle of the tail are refused;
       in that gap changes the last shot, and a trace read at done             get SLVERR.                                                  a read right after done gives the
       returns old sums.                                                                                                                    final word)
R4     A marker that moves the decimation instant leaves the CIC    serious    The marker restarts the CIC and the correlator from a zero   bench ``latency`` (the phase case
       combs with unequal spacing, and bins 0 to 34 reach full                 state and sets the decimation phase; the shot period is a    with the marker at 8 phases);
       scale.                                                                  multiple of 8 cycles.                                        model: restart test
R5     Nothing ties the window to the shot period, so a window      minor      A start is refused unless the period is a multiple of 8 and  bench ``refuse``; model: start check
       past the last bin before the next marker loses bins, and                the window with ``BIN_OFFSET`` ends before the next marker;
       the bin offset moves with ``CODE_CHIPS`` unseen by the                  ``CODE_CHIPS`` and ``BIN_OFFSET`` are readable.
       host.
R6     A core reset stops ``axi_clk`` while the AXI side is         serious    ``rst_n`` resets both domains through a synchronized         bench ``reset_core``, ``reset_axi``,
       unprotected: a trace read never answers, or a short                     sequence; ``axi_aresetn`` resets the AXI slave and trace     ``reset_both``
       ``axi_aresetn`` lets a new read take the old read's data.               bridge; the trace handshake is four-phase.
R7     Gated registers keep their power-up state when their gate    serious    Every clock gate is open while its domain is in reset;       four-state simulation of the top
       opens only on the 1-in-8 strobe.                                        first-shot rule (R2).                                        (planned with scan insertion);
                                                                                                                                            gate-level runs from random starts
R8     Marker faults break the shot count: a lost marker keeps      serious    Markers are accepted only with a trigger outstanding; a      bench ``markers``
       busy set for ever, and an extra marker is added to old                  trigger without a marker within one period is a missed
       sums.                                                                   shot; see also C1.
R9     A zero summed weight gives 0/0, and a restoring divider      serious    A zero divisor gives 0; noise reciprocals reset to full      bench ``zero``; model: zero tests
       returns 0xFFFF, so the bin gains 65,535 a shot.                         scale.
R10    One-cycle signals between ``clk`` and ``axi_clk`` are lost   serious    Phase signal from the divider; ``clk`` signals read by       bench ``trace``, ``axi``
       or seen twice.                                                          ``axi_clk`` held two cycles or until acknowledged;
                                                                               ``axi_clk`` requests taken once.
R11    The locked cell counts are twice the planned sizes.          serious    Not adopted: the locked figure is a ceiling. Counts are      cell count at every synthesis, in
                                                                               reported against 23,000, 19,000 and 11,000.                  the run records
R12    A die of 340 x 170 um is too large, and a full-height        serious    Die derived from synthesized areas; one row of 256x128       combiner placement and global route
       combiner leaves 5 um of pin channel for 534 SRAM pins.                  macros; pin channels sized for escape.                       (overflow at the pin channels);
                                                                                                                                            floorplan check script
R13    M7 is vertical, so far-tone buses crossing the near tones    minor      M6 for horizontal crossings on the reserved third, M7 for    bus plan; floorplan check script
       can use only the reserved third of M6.                                  vertical runs; partition M6 straps stay out of that band.
R14    AXI budgets counted from the internal ``axi_clk`` do not     minor      AXI port delays are set against ``axi_aclk`` at its pin.     sign-off SDC and timing checks
       bound the host's view.
C1     With one marker lost in a 10-shot acquisition the combiner   serious    The sequencer ends the acquisition when every trigger has    bench ``markers``, bench ``cut``
       never sees its tenth shot, so done never comes and every                a marker or has timed out and the combiner has ended as      (markers 3 and 13 cycles apart)
       write is refused until ``rst_n``; the host also divides by              many shots as markers were accepted. A shot that the next
       the wrong shot count.                                                   marker follows by fewer than 8 cycles has no result, so it
                                                                               is not counted and sets the window-cut error.
                                                                               ``SHOT_COUNT`` gives the shots in the sum.
C2     ``axi_aresetn`` during an acquisition clears the             serious    Only ``rst_n`` resets configuration, busy, done and errors.  bench ``reset_axi`` (acquisition
       configuration in use, so later shots are mixed with reset               ``axi_aresetn`` resets the slave and trace bridge only.      through an ``axi_aresetn`` pulse
       values, and a short done pulse is lost.                                 Done is a level held until the next start.                   matches the model, configuration
                                                                                                                                            kept)
C3     ``axi_clk`` is stopped during ``rst_n``, so AXI registers    serious    After ``rst_n`` asserts, ``axi_clk`` gives four more edges   bench ``reset_core``, ``reset_both``
       cannot clear, and a stale start request or ``AWREADY``                  with the AXI domain in reset; after release the AXI domain   (random start state, access in the
       survives into operation.                                                stays in reset for four edges before the core is released;   first cycle after the sequence)
                                                                               AXI READY and VALID outputs are low throughout.
C4     An asynchronously asserted reset cuts the divider's high     serious    Reset assertion is synchronized as well as release, and the  bench ``reset_core`` (no
       phase, so ``axi_aclk`` can carry a runt pulse to the                    divider stops only after a complete high phase.              ``axi_aclk`` phase shorter than
       running host fabric.                                                                                                                 1 ns)
C5     At the shortest period that the start check allows, the      serious    The marker travels with its sample and each stage restarts   bench ``latency`` (two shots of the
       next marker reaches the tones while the last window bins                only when that sample arrives, so every result whose         phase case at the shortest period, 8
       are still in their pipeline, and a tone that stops its                  samples precede the marker is delivered.                     marker delays)
       results at the marker loses them.
C6     A marker at a distance from the last one that is not a       serious    Each stage keeps the decimation phase of the shot whose      tone bench ``distance`` and
       multiple of 8 moves the comb strobes under the previous                 samples it holds, and results that hold samples of the       ``timing`` (distances 1 to 871),
       shot, so the results still in the tone when it is taken (37             next shot are dropped, so every result whose samples         bench ``cut`` (case ``odd``)
       to 39 of a 323-cycle shot) are wrong, move or part from                 precede the marker leaves in its own slot with its value.
       ``res_first``, or gain one too many.
F1     With the result pins on the combiner's east edge in tone     serious    The east pins run res1, res3, res2, res0 from south to       flat timing, segments
       order (res0 south to res3 north), the far south tone's bus              north, in the order of the tones' result pins across         result.combiner0 to
       ran from y 3.5 to y 171.0 um, 326 um for res3_first, past               channel a. The worst bit of the far south bus falls to 242   result.combiner3; bus layers
       the 250 um that the port budget allows a segment.                       um.
F2     The bus plan still gave the first layout's routes, bands     minor      Routes, bands and stations rewritten from the new floorplan  bus plan tables from flat timing of
       and merged sample station.                                              and its routed top.                                          the final run
F3     The specification gave 9.99 um of rows in the combiner's     minor      Both figures corrected; the bands' rows reach M6 no farther  combiner supply drop in its full
       channels, where the macro halos leave 7.78 and 8.91 um, and             than in the one-band combiner, whose drop passed.            sign-off run
       said no row lay farther than 14.4 um from an M6 strap,
       where a band's middle row is 18.9 um from the nearest one.
=====  ===========================================================  =========  ===========================================================  ====================================
