Mutants
=======

``signoff run signoff/LEVEL.toml --only mutants`` was run for each level on
2026-12-22. The bars are 85% of 30 mutants over all modules and 70% of 20 in
control logic.

==========  ================================  ============================
level       first run                         last run
==========  ================================  ============================
combiner    pass (all and control)            pass
tone        control 65%, 13 of 20 (fail)      pass, with the tone bench
top         stopped with no mutant on, then   pass, after the register
            all 83.3%, 25 of 30 (fail)        and case changes below
==========  ================================  ============================

RTL as Yosys reads it
---------------------

The first top-level run stopped before drawing a mutant::

    error run: with no mutant on, run test=workload of otdr_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL, after: ERROR 34341.600 ns: workload:
    TRACE 0 is 0x00000171, model 0x000006b2

Running the same build with ``+test=axi`` showed the cause: the noise
reciprocals of channels 1 to 7 read back as 0 after a write of all ones. The
register block stored them in a 128-bit vector written and read through a
part-select whose base was ``16 * write_address[4:2]``. The same code alone,
through the same Yosys passes, simulated correctly, so the fault was not
isolated further. The registers are now packed arrays indexed by the address
bits, which read the same in both tools, and the run then went on.

Survivors answered with tests
-----------------------------

* Tone, control: ``u_result.running`` stuck at 1 (and its reset value
  inverted) lets a tone give results before its first marker. Every tone does
  the same, and the combiner ignores results before a first-bin flag, so no
  port of the top shows it. The tone bench (``tb/otdr_tone_tb.sv``, an extra
  bench of the tone level) checks that no result appears before the first
  marker after reset, and catches these three. Note that at a release only the
  design's own bench binds, and the tone's control figure is then 65%.
* Top, all: bit 20 of tone 2's NCO step held at 0 in the tone's input register
  survived, because no case set that bit. The cases' NCO steps now set about
  half of their low bits.

Survivors that remain
---------------------

Each of these changes nothing at the top's ports in functional simulation:

* a clock gate's enable during reset (``strobe | !rst_n``), where the gated
  registers carry no reset;
* ``test_mode`` held at 0 in a clock gate's test enable, which functional
  mode holds at 0 anyway;
* a clock gate's clock inverted, which zero-delay simulation cannot tell from
  the true clock because the data is stable for the whole cycle;
* a delay of one cycle in the reset of the register block inside the reset
  sequence;
* the trace bridge's in-flight flag, whose job the four-phase handshake also
  does.
* bit 0 of the odd sample's low phase word in a tone's NCO held at 0 after a
  restart (drawn in the top's sign-off of the thirteenth round). The step is
  added to that word shifted left by one, so the bit never carries, and the
  sine tables read only the high word, so the bit reaches no output.

Tone bench at the tone's ports
------------------------------

At a release only the design's own bench counts, and the tone's was the
top's bench with the tone as ``dut.u_tone0``. It caught 13 of the 20 control
mutants (release run 48), because the survivors show only at the tone's
result pins. The tone's design bench is now ``tb/otdr_tone_tb.sv``, which
drives the tone at its own ports from the tone case and compares every result
with the model. It is the tone's only bench, so these figures are also the
release figures. ``signoff run signoff/otdr_tone.toml --only
lock,design,bench,coverage,mutants -j 4`` gave:

=================  ===========================  ===========================
figure             top's bench, release run 48  tone bench
=================  ===========================  ===========================
mutants, all       29 of 30 (96.7%)             30 of 30 (100%)
mutants, control   13 of 20 (65%)               19 of 20 (95%)
lines              not a release bar            100% (137 of 137)
branches           not a release bar            100% (39 of 39)
run time, 6 runs   not applicable               0.5 s of simulation
=================  ===========================  ===========================

The survivors of run 48 and the runs that now catch them:

* ``shot_age`` without its reset (``otdr_tone.sv``): run ``quiet`` cuts a
  shot with a reset of 16 cycles at 1 to 14 cycles after its marker, and the
  marker's bit, no longer cleared, gives a first flag after the release.
* ``running`` stuck at 1, and ``first`` stuck at 1 in ``running | first``
  (``tone_result.sv``): results before the first marker in run ``quiet``.
* ``running``'s reset value inverted: Yosys folds the synchronous reset into
  an AND, so this mutant inverts the flag's next value in every cycle and the
  flag toggles. It then has the same value at every result strobe, which is
  0 after a reset, so no result appears early. A marker at an odd distance
  from the last one moves the strobe onto the other value, and the results
  of the previous shot still in the tone are lost. Run ``timing`` has shots
  of 323 and 269 cycles and counts those results. This is why the same
  change made by hand in the source failed the bench while the mutant lived.
* ``!rst_n`` held at 0 in the correlator's upper clock gate: the upper halves
  of the partial sums keep their contents through a reset, and run
  ``flush`` finds ``res_data`` nonzero after 64 cycles of reset with zero
  samples.
* ``test_mode`` held at 0 in the gates' test enable: run ``capture`` sets
  ``test_mode`` with ``scan_en`` at 0 and zero samples, and expects
  ``res_data`` to be zero after 64 cycles. With the gates on their strobes
  the correlator needs eight times as long to run down.

One control mutant survives: ``rst_n`` held at 1 in the reset term of comb
gate 2 of stream 3 (``tone_cic.sv``, line 111). The registers behind that gate
(the upper half of comb 1 and the lower half of comb 2) keep their contents
through a reset, but the comb that follows takes the difference of two held
values, so the filter's output still runs down to zero in the reset and
``res_data`` is zero as required. After the release the combs' contents are
undefined until the first marker restarts them, so no check at the ports can
tell the mutant apart. The same change made by hand passes every run.

Results after an odd shot length
--------------------------------

The first version of run ``timing`` compared every result of a shot of
323 cycles whose samples precede the next marker, as the specification then
stated, and found results 37 to 39 different from the model (and 30 to 32 of
a 269-cycle shot)::

    ERROR 1150000: result 37: YQ 03f8d YI 0fab0 XQ f03b3 XI 05294, model YQ 07f8b YI 11aa0 XQ ed323 XI 03864

These are the results that leave the tone after the next marker is taken.
The marker restarts the comb strobes at the input register, not when it
reaches the combs, so a marker at a distance that is not a multiple of 8
moves the decimation phase under them. The design review's fix for R4 takes
shot periods that are multiples of 8, and the model already drops such
results. The specification then said that their values are undefined, and the
bench counted them without comparing them. In the twelfth round each stage
was given its own shot's phase, and runs ``timing`` and ``distance`` now
compare every such result (record Twelfth round).
