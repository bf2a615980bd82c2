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
