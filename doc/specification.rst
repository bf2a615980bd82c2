bulwark-otdr specification
==========================

bulwark-otdr is the detection path of a coherent OTDR monitoring ASIC for
submarine line monitoring. The receiver delivers two polarizations of IF
samples, two samples per polarization per clock cycle. Four copies of the tone
partition ``otdr_tone`` each mix one probe tone to baseband, decimate it by 16
and correlate it with a programmable binary code. The combiner partition
``otdr_combiner`` turns the eight tone-polarization results of each 0.8 m range
bin into one weighted, normalized power and averages it over up to 65,536
shots in SRAM. The top level ``otdr_top`` holds the input registers, the
stations between the partitions, the shot sequencer, the register block and
the AXI4-Lite port through which the host programs the block and reads the
trace.

The ports and registers seen by a user are specified in the interface
document. This document gives the arithmetic, the timing and the physical plan.
The reference model in ``model/`` follows it bit for bit.

Levels
------

========================  ===================  ==========================
level                     instances            planned cells
========================  ===================  ==========================
``otdr_top``              1                    11,000 of its own
``otdr_tone``             ``u_tone0`` .. 3     23,000 each
``otdr_combiner``         ``u_combiner``       19,000 plus 8 SRAMs
========================  ===================  ==========================

``CODE_CHIPS``, the correlator length, is a parameter of ``otdr_tone`` with an
accepted range of 24 to 40. It is set once from the first synthesis and is not
overridden at instantiation. It is 24, the value that brings the tone nearest
its planned size:

==============  ================================
``CODE_CHIPS``  tone cells at synthesis
==============  ================================
24              37,600
32              42,992
40              48,248
==============  ================================

The tone stays about 1.6 times its planned 23,000 cells even at 24 chips. The
cause is the width of the four CIC paths (35-bit integrators and combs with
split carries for 1.0 GHz), the three-stage multipliers and the
speed-oriented adder mapping that 1.0 GHz at SS needs. Nothing was added or
removed to meet the plan.

Clocks
------

=============  ==========================  =========  =======================================
clock          source                      period     use
=============  ==========================  =========  =======================================
``clk``        port ``clk``                1.0 ns     tones, combiner, stations, sequencer
``axi_clk``    ``clock_divider`` in top    2.0 ns     AXI4-Lite slave, register block, trace bridge
``axi_aclk``   output port ``axi_aclk``    2.0 ns     ``axi_clk`` forwarded to the host fabric
=============  ==========================  =========  =======================================

``axi_clk`` is ``clk`` divided by two. Its rising edge coincides with every
second rising edge of ``clk``, and its high phase always lasts exactly one
``clk`` period. Paths between ``clk`` and ``axi_clk`` are ordinary timed paths
with no synchronizer and no exception. The divider gives the ``clk`` domain a
phase signal that is high in the ``clk`` cycle that ends with a rising edge of
``axi_clk``.

Two rules keep the crossing exact:

* A ``clk`` signal that an ``axi_clk`` register reads is held for at least two
  ``clk`` cycles, or until the ``axi_clk`` side acknowledges it.
* A request from the ``axi_clk`` side lasts one ``axi_clk`` cycle, which is two
  ``clk`` cycles, and the ``clk`` side takes it on exactly one edge, selected by
  the phase signal.

In shift mode (``test_mode`` = 1) ``axi_clk`` follows ``clk`` through a
multiplexer in the divider wrapper, so every register shifts at the 10 ns test
clock.

Resets
------

Every functional register resets synchronously, because the kit's scan flops
have no asynchronous reset. Both reset pins are active low and enter through
``reset_sync`` wrappers. Each wrapper is a two-stage synchronizer on ``clk``
that synchronizes assertion as well as release, so that no reset, divider stop
or crossing ever starts between clock edges. The synchronizer flops are plain
flops and stay out of the scan chains. The two stages of each synchronizer
stand side by side on one clock net, with no cell between them, and the wire
from the reset pin runs to the first stage. ``clk`` must run while either
reset is asserted.

``rst_n`` is the block reset. The core registers are reset at the second
``clk`` edge after the first edge that samples ``rst_n`` low, which is the
synchronizer's delay. The AXI registers are reset at the second rising edge
of ``axi_clk`` after the first edge that samples ``rst_n`` low, one or two
``clk`` cycles after the core, and the ready and valid outputs are low from
then until the sequence ends. That edge is the first of four rising edges of
``axi_clk`` that the divider gives, so that every AXI register clears while it
still has a clock, before it stops with ``axi_clk`` and ``axi_aclk`` low after
a complete high phase. In all, ``axi_aclk`` rises four to six times after
``rst_n`` is first sampled low. Once the synchronized
``rst_n`` has been low for 12 ``clk`` cycles, the sequence is held in its
stopped state with the divider off, which it has reached by then in any case,
so that a sequencer that powers up in an unknown state is known before the
release. The AXI outputs come from ``axi_clk`` registers, so after power-up
they are unknown until the first rising edge of ``axi_clk`` that follows the
release. After release, the divider starts first and the AXI
domain stays in reset for four rising edges of ``axi_clk``. The core domain is
released together with the AXI domain, so no request that was held in an AXI
register before the reset can reach the core.

``rst_n`` resets every configuration register, the acquisition state (busy,
done, errors and counters), the tones, the combiner and the AXI domain. The
contents of the SRAMs are not reset.

``axi_aresetn`` is the AXI domain's own reset. It resets the AXI4-Lite slave
and the trace bridge only. It passes the same two-stage synchronizer and takes
effect at the next ``clk`` edge on which ``axi_clk`` does not rise, so the
AXI outputs are low from the third rising edge of ``axi_aclk`` after the one
that first sees ``axi_aresetn`` low. A response still pending at that edge is
dropped, and a write whose handshake came before it is done. After
``axi_aresetn`` rises, the slave takes transfers from the first rising edge of
``axi_aclk`` after the one that first sees it high. Configuration, status and
any acquisition in the core domain are not affected, so an acquisition
continues through an ``axi_aresetn`` pulse and ends normally.

==================  ===============================  ==========================================
reset               minimum assertion                what must clear
==================  ===============================  ==========================================
``rst_n``           16 ``clk`` cycles                synchronizer (2), AXI clearing edges (8),
                                                     margin; every pipeline is overwritten by
                                                     its synchronous reset in one edge
``axi_aresetn``     4 ``axi_aclk`` cycles            synchronizer (2 ``clk``) and two AXI edges
==================  ===============================  ==========================================

A reset shorter than its minimum is not supported. A transfer cut by either
reset ends with the slave idle. The trace bridge and the combiner use a
four-phase handshake, and the bridge raises a new request only while
``trace_valid`` is low, so a read that a reset cuts can never deliver its data
to a later read, whatever the reset length.

Every clock gate is held open while its domain is in reset, so that the reset
reaches the registers behind it.

Each tone registers ``rst_n`` once at its port before any logic reads it, so
the tones enter and leave reset one ``clk`` cycle after the rest of the core
domain. The register keeps the reset port off the clock gates' enables, whose
clock pins sit early on the tone's clock tree.

Tone partition
--------------

Samples
~~~~~~~

``smp_x`` and ``smp_y`` each carry two signed 10-bit samples per cycle. Bits
9:0 hold the earlier sample (index 2k) and bits 19:10 the later one (index
2k + 1). ``smp_marker`` marks the cycle whose sample 0 is the first sample of
a shot. Within a shot, sample ``i`` counts from 0 at the marked sample.

NCO and mixer
~~~~~~~~~~~~~

The NCO is a 32-bit phase accumulator. The phase of sample ``i`` is
``phi(i) = i * cfg_nco_step mod 2**32``, so the NCO restarts at phase 0 at each
marker. The upper ten bits of the phase, ``j = phi >> 22``, address a
quarter-wave table of 256 entries::

    T[k] = round(511 * sin(2 * pi * (k + 0.5) / 1024)),  k = 0 .. 255

    S(j) =  T[j mod 256]            for j in   0 .. 255
            T[255 - (j mod 256)]    for j in 256 .. 511
           -T[j mod 256]            for j in 512 .. 767
           -T[255 - (j mod 256)]    for j in 768 .. 1023

    sin = S(j),  cos = S((j + 256) mod 1024)

Each of the four samples of a cycle (two per polarization) is mixed to
baseband with ``I = x * cos`` and ``Q = -(x * sin)``, both exact signed 19-bit
products. This gives four real streams, XI, XQ, YI and YQ, at two samples per
cycle.

CIC decimator
~~~~~~~~~~~~~

Each stream ``u`` passes a four-stage CIC filter with decimation 16. With
``u[i] = 0`` for ``i < 0``::

    H(z) = ((1 - z**-16) / (1 - z**-1))**4
    v = h * u                   (full precision, 35-bit signed)
    x[n] = v[16 n + 15],  n = 0, 1, 2, ...

The filter is built as a 2-to-1 polyphase front end
``(1 + z**-1)**4`` evaluated once per cycle on the odd samples, followed by a
four-stage CIC with decimation 8 at one sample per cycle. Its gain is
``2**16``. The marker restarts both sections from a zero state and sets the
decimation phase, so ``x[0]`` is formed from samples 0 to 15 of the shot.

The correlator input is ``c[n] = sat15(x[n] >>> (20 - cfg_shift))``, where
``>>>`` is an arithmetic shift (rounding toward minus infinity), ``cfg_shift``
is 0 to 15, and ``sat15`` clamps to -16,384 .. 16,383.

Correlator
~~~~~~~~~~

Each stream is correlated with the programmed code of ``CODE_CHIPS`` chips,
where chip ``k`` weighs +1 when ``cfg_code[k]`` is 1 and -1 when it is 0. With
``c[m] = 0`` for ``m < 0``::

    y[n] = sat20( sum over k = 0 .. CODE_CHIPS-1 of ( cfg_code[k] ? c[n-k] : -c[n-k] ) )

``sat20`` clamps to -524,288 .. 524,287. The sum is formed at full precision
(21 bits for 40 chips) and saturated once. The correlator is built in
transposed form: ``CODE_CHIPS`` partial sums are updated once per decimated
sample, behind a clock gate that opens once every 8 cycles.

Results
~~~~~~~

Result ``n`` of a shot is the range bin ``n``. The output register holds
``res_data = {YQ, YI, XQ, XI}``, each ``y[n]`` of its stream at 20 bits, with
``res_valid`` high for one cycle and ``res_first`` high with result 0. Results
follow every 8 cycles until the next marker. The marker travels down the
pipeline with its sample, and every stage restarts when the marker reaches it
and keeps the decimation phase of the shot whose samples it holds until then.
Result ``n`` depends on the samples of cycles 0 to ``8n + 7`` of its shot, so
with the next marker ``D`` cycles after the marker, results 0 to
``floor(D / 8) - 1`` of the shot are delivered, each in its own slot and with
its value, whatever ``D`` is. The later results of that shot hold samples of
the next one and are dropped, so a shot shorter than 8 cycles gives no result
and no ``res_first``, and results are never less than 8 cycles apart. With a
shot period that is a multiple of 8, results up to ``PERIOD / 8 - 1`` of every
shot are delivered, and the first result of the next shot follows the last of
them by 8 cycles. A tone gives no result before
its first marker after reset. Because the tone registers ``rst_n`` at its
port, a marker in the first cycle after ``rst_n`` rises is ignored, and one in
the second cycle is taken.

Every clock gate of the tone is open in reset and while ``test_mode`` is 1, so
with zero samples at the ports the CIC's combs and the correlator's partial
sums run down to zero. ``res_data`` is then zero from rising edge
``CODE_CHIPS`` + 27 (the 51st at 24 chips) at which ``rst_n`` is low (or
``test_mode`` is 1) until that state ends. After the reset it is undefined
until the first result of the first marker, since the combs return to one
update every 8 cycles on the integrators' old contents.

A signal that enters the window of range bins at distance ``d`` appears about
``CODE_CHIPS`` results later, one result for the CIC's delay and
``CODE_CHIPS - 1`` for the code. This bin offset, ``BIN_OFFSET`` =
``CODE_CHIPS``, is added by the top to the host's window position.

Combiner partition
------------------

Alignment and window
~~~~~~~~~~~~~~~~~~~~

The combiner's input registers capture the four result buses. All four valid
flags, and all four first-bin flags, must be equal in every cycle. Any
difference sets the sticky alignment error, which is cleared by the next
acquisition start.

A bin counter restarts at 0 with the first-bin flag and counts every result.
Bin ``n`` is inside the window when
``cfg_window <= n < cfg_window + 1024``, and its window bin is
``b = n - cfg_window``. Only window bins are processed.

Channels and power
~~~~~~~~~~~~~~~~~~

Channel ``c`` = 0 .. 7 is tone ``c / 2`` (integer division) and polarization
``c mod 2``, with polarization 0 taking ``(I, Q) = (XI, XQ)`` and polarization
1 taking ``(YI, YQ)``. The channels of a bin are processed one per cycle in
that order. The power of a channel is::

    p = min((I*I + Q*Q) >> 23, 65535)

Running mean
~~~~~~~~~~~~

Each channel of each window bin has a 16-bit mean ``m`` in the mean SRAMs.
With ``s = cfg_mean_shift`` (0 to 15) and a dither ``d`` of ``s`` bits::

    first write of the bin in an acquisition:  m' = p
    later writes:                              m' = m + ((p - m + d) >>> s)

Because ``d`` lies in 0 .. 2**s - 1, the step is unbiased and ``m'`` always
lies between ``m`` and ``p``, so no clamp is needed. The dither is the low
``s`` bits of a 16-bit LFSR, taken before the LFSR advances. The LFSR is set
to 0xACE1 at every acquisition start and advances once for every channel of
every processed window bin, in the first shot too::

    lfsr' = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}

Weight, normalization and average
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``r`` the channel's noise reciprocal ``cfg_noise_recip`` (16 bits)::

    w = (m' * r) >> 16
    S = sum over the 8 channels of w * p      (35 bits)
    W = sum over the 8 channels of w          (19 bits)
    v = 0 if W = 0, else floor(S / W)         (16 bits)

``v`` never exceeds the largest ``p`` of the bin. The bin's 32-bit average
word ``A`` is then updated::

    first write of the bin in an acquisition:  A' = v
    later writes:                              A' = A + v

After 65,536 shots ``A`` is at most 65,536 * 65,535, so it cannot wrap.

Memories
~~~~~~~~

==================  =====  ===========================================  =========
macro               count  holds                                        word
==================  =====  ===========================================  =========
fakeram_256x128     4      means, channel ``c`` in bits 16c+15 .. 16c   128 bits
fakeram7_256x32     4      average ``A`` of the bin                     32 bits
==================  =====  ===========================================  =========

Window bin ``b`` lives in bank ``b[9:8]`` at address ``b[7:0]`` of both kinds.
Both macros are single-port with a one-cycle read. Every access of the bin
schedule has a fixed cycle in the 8-cycle slot of its bin, and each macro kind
sees one read and one write per slot. A bin is visited once per shot, so a read
can never meet the write of the same address within a shot. The remaining
cycles serve trace reads (see the trace port below). The SRAM timing views are
typical only, so every timing figure through them carries a 10% derate and is
an estimate.

Shots and acquisition
~~~~~~~~~~~~~~~~~~~~~

``acq_start`` is a one-cycle pulse from the top. It clears the combiner's shot
count, its sticky errors and its LFSR, and the count of window bins written.
Every shot writes window bins from 0 upward, so the bins written in an
acquisition are always bins 0 to that count minus 1. A bin at or above the
count is given its first write of the acquisition, also when an earlier shot
was cut before it, so no word of an earlier acquisition or of power-up enters
a bin. A shot starts with a first-bin flag and ends when window bin 1023 has been
written to the average SRAM. A first-bin flag that arrives before window bin
1023 of the current shot has arrived cuts the shot: the shot counts as ended,
the sticky window-cut error is set, and the new shot starts. A first-bin flag
that arrives after window bin 1023 but while that bin is still in the pipeline
is normal at the shortest period, and the shot ends when the bin is written. ``acq_done`` pulses for one cycle at every shot
end, and ``acq_shots`` counts the shots ended since ``acq_start``.
``acq_busy`` is high from a first-bin flag to its shot's end.

Trace port
~~~~~~~~~~

``trace_req``, ``trace_addr``, ``trace_valid`` and ``trace_data`` form a
four-phase handshake between the top's trace bridge (``axi_clk``) and the
combiner (``clk``). The bridge sets ``trace_addr`` and raises ``trace_req``
while ``trace_valid`` is low, and holds both until ``trace_valid`` is high.
The combiner takes the request once, reads the SRAM in a free cycle of the bin
schedule, and raises ``trace_valid`` with ``trace_data``. It holds both until
``trace_req`` falls, then lowers ``trace_valid``.

``trace_addr[9:0]`` is the window bin. With ``trace_addr[10]`` = 0 the read
returns the bin's average word ``A``. With ``trace_addr[10]`` = 1 it returns
two means of the bin, ``{m[2k+1], m[2k]}`` for ``k = cfg_trace_pair``. A read
returns the SRAM word as it stands: during an acquisition, a bin already
processed in the current shot includes that shot, and any other bin does not.
Before the first acquisition after power-up the words are undefined.

Top level
---------

Pipeline and fixed latencies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===========================================  =====================
cycle  register                                     instance
=====  ===========================================  =====================
1      input registers at the west edge             ``u_input``
2      sample station of the tone's column          ``u_sample_near``, ``u_sample_far``
3      tone input register                          ``u_toneN``
=====  ===========================================  =====================

All four tone input registers load the same sample in the same cycle, three
cycles after the ADC pins. Each tone result bus passes one station
(``u_result_stationN``) and is captured by the combiner's input register two
cycles after the tone's output register, equally for all four tones.

The tone's latency ``LT`` from the capture of the marked sample in its input
register to ``res_first`` in its output register is fixed by the RTL, and the
total latency from the capture of an accepted marker in the top's input
register to the combiner's capture of ``res_first`` is ``LT + 4``. The top
measures this latency from every accepted marker to its own shot's first
result, also when the next marker follows within the latency, and gives it to
the host as ``MARKER_LATENCY``. A dropped shot's measurement passes to the
marker that dropped it. The value of ``LT`` is stated in the interface document.

Shot sequencer
~~~~~~~~~~~~~~

An accepted start issues ``SHOTS + 1`` triggers. ``tx_trigger`` is high for
one cycle, first in the cycle after the start is taken and then every
``PERIOD`` cycles. A trigger that is high at the pin in cycle ``t`` is
outstanding for a marker at the pin in cycles ``t + 1`` to ``t + PERIOD``,
until a marker is accepted. At ``t + PERIOD`` the next trigger is issued, and
its own window starts one cycle later. ``adc_marker`` is accepted
only while a trigger is outstanding, and only the accepted marker is passed to
the tones. A trigger that times out counts as a missed shot and sets the
sticky missed-shot error. A marker with no trigger outstanding is ignored.

A shot that the next accepted marker follows by fewer than 8 cycles gives no
result (Tone partition, Results). The top drops it, counts it as no accepted
shot and sets the sticky window-cut error.

The acquisition is busy from the accepted start until every trigger has been
resolved (marker or time-out) and the combiner has ended as many shots as
were accepted and not dropped. The done bit is set at that moment and cleared
by the next accepted start. The delays to the busy and done bits are given in
the interface document (Latencies). ``SHOT_COUNT`` gives the shots ended, so the host can
divide the averages by the true number of shots when markers were missed.
After a window cut, the count is exact only for the bins that every shot
reached.

A start is refused unless the acquisition is idle, ``PERIOD`` is a multiple of
8, and the window ends before the next marker::

    8 * (WINDOW + BIN_OFFSET + 1024) <= PERIOD

The combiner's window start is ``cfg_window = WINDOW + BIN_OFFSET``.

Partition ports
---------------

Every partition has ``clk``, ``rst_n`` (synchronized by the top, active low),
``test_mode``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``. The scan
ports are declared in the RTL, with ``scan_out`` tied low until the chains are
stitched in the layout.

=================  ============================  ===  =================================================
partition          port                          dir  function
=================  ============================  ===  =================================================
``otdr_tone``      ``smp_x[19:0]``               in   X samples from the sample station
                   ``smp_y[19:0]``               in   Y samples
                   ``smp_marker``                in   accepted marker
                   ``res_data[79:0]``            out  ``{YQ, YI, XQ, XI}``, 20 bits each
                   ``res_valid``                 out  result valid, one cycle in 8
                   ``res_first``                 out  result 0 of a shot
                   ``cfg_nco_step[31:0]``        in   NCO phase step per sample
                   ``cfg_code[CODE_CHIPS-1:0]``  in   correlator code, chip ``k`` in bit ``k``
                   ``cfg_shift[3:0]``            in   correlator input gain
``otdr_combiner``  ``resN_data[79:0]``           in   result bus of tone ``N`` (N = 0 .. 3)
                   ``resN_valid``                in   result valid of tone ``N``
                   ``resN_first``                in   first-bin flag of tone ``N``
                   ``acq_start``                 in   one-cycle acquisition start
                   ``acq_busy``                  out  a shot is being accumulated
                   ``acq_done``                  out  one-cycle pulse at each shot end
                   ``acq_shots[16:0]``           out  shots ended since ``acq_start``
                   ``acq_align_error``           out  sticky alignment error
                   ``acq_cut_error``             out  sticky window-cut error
                   ``cfg_window[20:0]``          in   first bin of the window (``WINDOW + BIN_OFFSET``)
                   ``cfg_mean_shift[3:0]``       in   running mean shift ``s``
                   ``cfg_noise_recip[127:0]``    in   channel ``c`` in bits 16c+15 .. 16c
                   ``cfg_trace_pair[1:0]``       in   channel pair for mean reads
                   ``trace_req``                 in   trace read request
                   ``trace_addr[10:0]``          in   ``{select, window bin}``
                   ``trace_data[31:0]``          out  trace word
                   ``trace_valid``               out  trace word valid
=================  ============================  ===  =================================================

``cfg_*`` ports are static while an acquisition is busy. They are driven from
``axi_clk`` registers and timed as ``clk`` paths of one cycle. A tone's
``cfg_*`` inputs must hold their value from the cycle in which ``smp_marker``
is high until the shot's last result has left ``res_data``.

Top instances
-------------

===================================  ==================  ===========================================
instance                             module              function
===================================  ==================  ===========================================
``u_reset``                          ``reset_control``   reset synchronizers and reset sequence
``u_clock_divider``                  ``clock_divider``   ``axi_clk`` and its phase signal
``u_input``                          ``input_register``  ADC input and trigger output registers
``u_sample_near``, ``u_sample_far``  ``sample_station``  sample bus stations of the two tone columns
``u_result_station0`` .. 3           ``result_station``  result bus stations
``u_sequencer``                      ``shot_sequencer``  triggers, markers, busy and done
``u_registers``                      ``register_block``  configuration and status
``u_axi``                            ``axi_slave``       AXI4-Lite slave
``u_trace_bridge``                   ``trace_bridge``    AXI trace reads to the combiner
``u_tone0`` .. ``u_tone3``           ``otdr_tone``       tone partitions
``u_combiner``                       ``otdr_combiner``   combiner partition
===================================  ==================  ===========================================

Port budgets
------------

Every partition port runs between two registers: a station, register block,
trace bridge or reset synchronizer of the top on one side, and the
partition's own input or output register on the other. A port path therefore
has one ``clk`` cycle, 1000 ps less 30 ps of setup uncertainty, or 970 ps.

=============================================================  ========
share of the top, far tone at SS                               ps
=============================================================  ========
station clock to output                                        60
up to 250 um of M6 and M7 with repeaters in channels a and c   200
station clock against the partition's mean clock arrival       50
5% derate on the above                                         15
total                                                          325
=============================================================  ========

The partition's own share is about 150 ps: an input buffer, up to 100 um of
wire, and the register's setup or clock to output. The budget gives the top
600 ps and the partition 370 ps, so both sides keep about 250 ps of margin.
Every functional port of both partitions therefore has a delay of 600 ps
maximum and 0 ps minimum, counted from the mean ``clk`` arrival at the
partition's registers. The minimum of 0 ps makes each partition repair hold
for data that changes at the clock edge. The set is derived for the far tone
copies and holds in all four placements, because the near copies have shorter
routes. In shift mode every port has 3000 ps in and out of the 10 ns clock.
Every port has a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

The budgets hold in every placement in flat timing of the whole hierarchy
(``make flat-timing``) on the sign-off exports of runs 62, 63 and 65, in the
functional mode. Each figure
is the worst slack in ps of the segments that end at or start from the
partition's ports in that placement (bus plan, Segment slack): setup at SS,
and the smaller of hold at SS and at FF. ``scripts/doc_tables.py`` writes the
table from the record Flat timing.

==============  ==========================  ===========  ======
placement       segment                     setup at SS  hold
==============  ==========================  ===========  ======
``u_tone0``     ``sample.tone0`` (in)       +460.7       +68.2
``u_tone0``     ``configuration.tone0``     +522.4       +13.7
``u_tone0``     ``result.tone0`` (out)      +539.5       +26.4
``u_tone1``     ``sample.tone1`` (in)       +459.5       +70.0
``u_tone1``     ``configuration.tone1``     +458.8       +15.0
``u_tone1``     ``result.tone1`` (out)      +522.0       +31.6
``u_tone2``     ``sample.tone2`` (in)       +251.9       +130.1
``u_tone2``     ``configuration.tone2``     +343.0       +53.6
``u_tone2``     ``result.tone2`` (out)      +361.1       +16.2
``u_tone3``     ``sample.tone3`` (in)       +248.6       +136.1
``u_tone3``     ``configuration.tone3``     +327.2       +47.3
``u_tone3``     ``result.tone3`` (out)      +353.1       +15.2
``u_combiner``  ``result.combiner0`` to 3   +207.5       +32.2
``u_combiner``  ``configuration.combiner``  +369.3       +16.3
``u_combiner``  ``trace.request`` (in)      +432.2       +53.3
``u_combiner``  ``trace.answer`` (out)      +346.1       +68.9
``u_combiner``  ``status.shots`` (out)      +447.8       +93.6
==============  ==========================  ===========  ======

Floorplan
---------

The outline is about twice as wide as tall and holds no empty region: every
part of the top's core outside a partition is a plain strip or channel of at
most 12 um. The combiner stands east of the west strip and spans the height
of both tone rows and the channel between them. The four tones stand east of
it in two rows and two columns: ``u_tone0`` (north) and ``u_tone1`` (south,
mirrored in y) form the near column, ``u_tone2`` and ``u_tone3`` the far
column. A strip along the north edge, over the combiner and the tones, holds
the AXI slave, register block, sequencer and trace bridge. Channel ``a`` lies
between the combiner and the near column, channel ``c`` between the columns,
and channel ``b`` between the rows, from channel ``a`` to the east edge.
Stations and repeaters stand only in the strips and channels. Every strip and
channel is 10.8 um wide.

Partition pins: ``smp_*`` and ``res_*`` on the tone's west edge, ``cfg_*``,
``clk``, ``rst_n`` and test pins on its south edge, which faces channel ``b``
in every copy. The combiner has ``res*`` on its east edge with
``cfg_noise_recip`` in the middle of that edge, and ``trace_*``, ``acq_*``, the
other ``cfg_*``, ``clk``, ``rst_n`` and test pins on its north edge, which
faces the north strip. With all 236 control pins on the north edge, their
input, hold and configuration cells crowded the north ends of the two
channels beside the macros, and some could not be placed. Partition sizes follow from their synthesized
cell area at 54% (tone) and 52% (combiner) utilization, where utilization is
standard-cell area over core area less macro area. The core is enlarged by
the cell growth that placement repair adds (1% for the tone, 5% for the
combiner), so that the placed design lands on the target. The die heights are
set so that the rows fit: a tone is 81.0 um tall, and the combiner 172.8 um,
two tones and channel ``b``. The widths follow from the areas.

==================  ===================  ===================  ===========
level               die (um)             core (um)            utilization
==================  ===================  ===================  ===========
``otdr_tone``       136.944 x 81.000     134.784 x 78.840     54%
``otdr_combiner``   65.070 x 172.800     62.910 x 170.640     52%
``otdr_top``        373.5 x 185.8        371.4 x 183.6
==================  ===================  ===================  ===========

The top's outline, about 69,400 um2 at 2.0:1, meets the goal of at most
72,000 um2. The figures are those of the floorplan; the placed utilization of
each run is in the run records.

In the combiner the four fakeram_256x128 stand in two columns of two, flush
with the south and north core edges. The west column is mirrored (MY) and the
east column is not, so all four pin edges face the channel between the
columns, 11.50 um wide with 10.42 um of rows inside the macros' 0.54 um
keep-outs. The four fakeram7_256x32 stand in one column east of the mean
macros, one keep-out from their backs, mirrored so that their pins face the
strip along the east edge, 9.07 um wide with 8.53 um of rows, where the
result and noise inputs enter. The channel is the wider because the pins of
four SRAMs escape into it: with the channel at 9.02 um the first global route
left 790 overflows there (record Seventh round). The macros
take 65% of the core. The result pins run south to north in the order of the
tones' own result pins across channel ``a``: ``res1``, ``res3``, ``res2``,
``res0``, with ``cfg_noise_recip`` between ``res3`` and ``res2``.

Routing uses M1 to M6 in the partitions, with M6 straps kept outside the third
of M6 tracks that the top reserves over each partition, and M1 to M7 at the
top. The tone keeps the middle third of its height. The combiner keeps two
bands of a sixth each, centred at a quarter and at three quarters of its
height, so that its rows reach M6 over M5 no farther than in a band a third
of one SRAM high; the bands lie at the height of the tones' bands across
channel ``a``. M6 is horizontal and
M7 vertical. The sample bus crosses the combiner in its bands, and far-tone
buses cross the near tones in theirs; all are re-driven only in strips and
channels. M8 and M9 carry power only.

Power
-----

Each partition has M1 and M2 rails, M5 straps and M6 straps that are its power
pins. The M5 straps are 0.312 um wide, every 5.4 um in the tone and every
4.32 um in the combiner, where they alone carry the supply of the reserved
bands' rows and of the SRAMs under them to the M6 straps above and below
each band. The top drops M7 straps onto the partitions' M6 pins and the strips'
grids, and carries an M8 and M9 mesh of 1.44 um straps every 5 um for each
rail, fed from a bump array on M9, with VDD and VSS bumps alternating and each
rail on a 50 um grid. The top's own M5 and M6 straps stop at the partitions'
edges, so that the rows of the strips and channels reach M7 through their own
M6. The top's M5 and M6 pieces stop 0.2 um short of a partition, clear of
the M6 pad of a via onto a partition's strap, which reaches 78 nm past the
partition's edge. The M7 straps run in VSS and VDD pairs every 10.8 um, and
one pair straddles the combiner's centre. Every upright column of the top
outside the partitions (the west strip and the channels between partition
columns) has an M7 strap of each supply over its own M6 pieces: a column that
the pairs leave without one gets a strap of that supply at its centre. With
the pairs alone, the 10.8 um west strip had a VSS strap and no VDD strap, and
its rows took VDD through M5 from the north strip, 130 um away.

The drop analysis at the top feeds a hardened partition through the centre of
each of its pin shapes. A partition's abstract therefore lists each M6 supply
strap as abutting pieces 10.8 um long, one top M7 pitch, so that its current
enters the top's grid along the strap as its rows draw it. The metal is the
same. With one shape a strap, the combiner's 80 mA entered the top's grid at
its centre line alone.

The 3% static drop is shared as 2.0% at the top and 1.0% in each partition.
SRAM power is taken as 5 mW per fakeram_256x128 and 2 mW per fakeram7_256x32.
The sign-off limits add these figures to the 2.8 mW that the kit's model of
each SRAM gives at the workload's activity, so the drop is checked with
50.6 mW of SRAM power in the combiner, where the specification assumes 28 mW.

Clock tree
----------

Each partition builds its own tree for ``clk`` after placement, from BUFx12 at
the root and BUFx4 to BUFx12 below it, with sinks clustered 20 at a time within
60 um in the tone and 30 um in the combiner, whose leaves would otherwise span
a pair of SRAMs. The top clusters its regions' sinks within 30 um too, since
its strips and channels are long and narrow. Buffers are spaced for M5's resistance, since clock wires run on M4 to
M6 in the partitions and up to M7 at the top. The SRAMs' clock pins are held
off the tree while it is built, so that the SRAMs are clocked with the
registers around them rather than on an early tree of their own, and each then
gets a BUFx8 of its own beside the pin, fed from the input of the nearest
leaf's buffer: joined to the leaf itself, a pin's 25 fF made its leaf 35 to
50 ps later than the rest. The combiner's registers lie in two columns, the
mean channel and the east strip, with SRAMs between them, and one tree over
both put its branch points on the SRAMs, whose legalized buffers drove up to
238 um of wire. Each column therefore gets a tree of its own from a root at
its middle; both roots hang on one hub at the middle of the mean channel,
which the clock pin reaches through a buffer beside it, and the column whose
registers' mean latency at SS is earlier takes BUFx4 delay buffers at its
root until the two are within 10 ps. Each partition's timing view comes with
the mean clock latency of its registers at each corner, which the top's tree
allows for.

The top's registers lie in the strips and channels around the partitions, and
its tree is built from the data flow rather than as one tree over the die. The
port ``clk`` drives one buffer at the pin, and a trunk leads to a hub in
channel a where channel b leaves it. From the hub start these branches, each
driven by a BUFx16f:

==================  ==========================================================
branch              sinks
==================  ==========================================================
registers           one tree per region (west strip, north strip, channels a,
                    b and c) for the top's ``clk`` registers
divider             the divider flop and the shift input of the select gate;
                    behind the select gate, one tree per region for the
                    ``axi_clk`` registers
one per partition   the partition's clock pin, through a buffer beside it
==================  ==========================================================

Each branch, and each branch from the select gate to an ``axi_clk`` region,
follows the centre lines of the channels and strips (channel a, channel b,
channel c, the west and north strips) from its driver to its end, with a
BUFx12 every 50 um along that path, and a region's root buffer stands beside
the root of the region's tree. A straight branch would be estimated as a
straight wire, while the router has to take it round the partitions: the west
region's branch runs 259 um through channel a and the north strip where a
straight line is 85 um. The far tones' branches are 271 um long. A leaf whose
clock pins and driver span more than 40 um along its longer side is cut, in
the order of its pins, into groups of at most 40 um, each with a copy of the
leaf's driver at its centre on the same input net, since the builder's
clusters do not always keep to their diameter (one leaf of channel a spread
21 pins over 110 um). The builder also splits a region that holds the
forwarded clock's output buffer into a tree for that buffer and a tree of
registers without clusters, whose leaves can stand far from their drivers
(axi_clk's north region had one driver 45 to 82 um west of its 15 pins), so
every leaf net of the builder is taken.

The trees are balanced at SS in a session of that corner alone. The regions of
each clock are first brought to the latest of them, then the branches at the
hub, where a partition counts with its pin arrival plus its view's register
latency. An early branch takes BUFx4 delay buffers at its head. In shift mode
the select gate passes ``clk`` from its shift input and skips the divider flop,
so that input takes delay buffers of its own until the ``axi_clk`` registers
see the same latency in both modes. The divider flop is clocked about 400 ps
ahead of the registers, so it is kept out of the scan chains and the ``clk``
domain takes the phase signal from a copy of the flop on the register tree,
which toggles in step with it.

After the tree, the constraints are read again so that the port budgets count
from the mean clock arrival at the registers, and setup and hold are repaired
at SS and FF with a hold margin of 15 ps, which covers the difference between a
partition timed alone and timed flat. Hold repair may use the kit's delay cells
HB1xp67 to HB4xp67, which no other step uses, since the SRAMs' 50 ps of hold
took chains of four or five buffers on each input. Before the routed ECO a hold
repair never breaks setup: one delay cell on a shared net, such as ``rst_n``
ahead of its whole reset tree, would cost every path through that net. The
ECO repairs hold with its margin in the same way, then what is left down to
no margin even at a cost in setup. With both corners loaded, the timer
takes the early delay of the path through the divider from FF and its late
delay from SS at every corner, so at the top the hold checks between ``clk``
and ``axi_clk`` and at the AXI ports are repaired in a session of each corner
alone.

The routed ECO reads the extracted wires. A clock net whose worst load slew
at SS is over 60 ps gets copies of its driver on the same input net. Each
SRAM clock pin on it (25 fF) moves to a copy of its own, and in the tone and
the top a net without one takes the next buffer size up. At the top, each new
cell that the repair drops over a partition is moved just outside one of the
partition's edges, at the point that splits the run from its driver to its
loads most evenly, before it is legalized.

The ECO judges what its last repair made or moved on placement estimates, and
at the top a net that crosses a partition is routed round it or over it on M6
and M7 only, so its wire comes out far longer than its estimate. The top
therefore repairs once more on the final wires, one mode and corner set a
session. Hold is repaired in shift mode (the functional sessions never time a
scan input into a scan flop's SI pin), and in functional mode at FF alone (5 ps
margin) and at SS alone after setup there, since hold between ``clk`` and
``axi_clk`` is timed right only with one corner loaded; these sessions place
their cells and route nothing. A functional session at both corners then
repairs slew and capacitance with a 25% margin, setup, and hold with a 15 ps
margin, after a leaf whose worst clock pin reads over 62 ps at SS has taken
the next driver size, and one incremental route takes every net whose pins
changed in any session. A last session repairs again if a miss is left on
the new wires (below).

In these sessions each partition's clock pin carries the constraints' hold
uncertainty plus a tenth of the partition's mean register latency at FF (at SS
in the session of SS alone). A partition's view takes its input hold checks
at an ideal edge as scalars, without the 5% derate on the partition's own
clock path, and flat timing read a configuration input of the combiner 11.9 ps
worse than the view did. While the session routes, the 0.5 um margin that each
partition's abstract leaves open inside its edge is closed on M1 to M5, except
1 um around each pin, and every net with wires there is routed again: the
router had run nets from channel c to channel a along the south edge of
``u_tone1`` on 138 um of M2.

The last session runs at SS alone, where the setup of ``axi_clk`` reads
right, and only if a setup, hold or slew miss is left. Before its slew repair,
each load pin over the slew limit gets a chain of BUFx8 repeaters from its
driver, one every 80 um along the path through the channels' centre lines
that the clock tree's branches follow, because the ECO's repair buffers a
long bus net on its straight line across a partition and the router then
joins its buffers round the partition's outside: a result-bus net into the
combiner ran between buffers at the two edges of ``u_tone1`` and along the
die's south edge on 139 um of M2 (517 ps of slew at SS).

Each input of a partition's timing view carries the 320 ps slew limit, since
the view's setup and hold checks are scalars taken at an ideal edge and the
top must not hand a partition a slower edge than the partition's own
checks assume.

Test
----

Every functional flop is a scan flop, except the reset synchronizers and the
top's divider flop. Each partition has four chains, each
ending in a lockup latch, and the top stitches them with its own flops into
eight chains between ``scan_in[7:0]`` and ``scan_out[7:0]``. Clock gates are
ICG cells whose test enable is ``scan_en`` or ``test_mode``. No chain ends on a
synchronizer's first stage. SLVT cells are at most 25% of each level's cells.

Chains are stitched by location after global placement. A partition's flops
are split west to east into four stripes of equal count, and each chain runs
through its stripe in bands of 5.4 um, alternately eastward and westward.
Every flop's SI takes the previous flop's QN, so each flop inverts the chain,
and a chain of n flops returns its input n cycles later, inverted when n is
odd. Each chain ends in a DLLx1 latch that is transparent while ``clk`` is low,
so the next chain, clocked in another partition or behind another branch of
the tree, has half a period of hold. A partition's closing latch stands by
its ``scan_out`` pin, so the wire from the chain's last flop lies in the half
period ahead of the latch and not in the port's budget, and it is clocked from
the nearest leaf of ``clk``'s own tree, since it needs the clock only in shift
mode, where every clock gate is open. In the first floorplan the combiner's
latches stood by the chains' last flops, because latches by its crowded north
edge cost functional paths at global route (record Third round); by the flops
they missed the port's budget (record Sixth round). The top also closes each
run of its own flops on one clock root with such a latch.

The top's eight chains each carry two tone chains, the first four also a
combiner chain, and the top's own flops fill the last four chains, so the
chains differ in length by about 15%. The chain list of each level is written
beside its placed database for the shift simulation.

==================  ==========  ==============================================
chain               scan port   elements, in order
==================  ==========  ==============================================
0 to 3              ``[k]``     combiner chain k, ``u_tone0`` chain k,
                                ``u_tone1`` chain k
4 to 7              ``[k]``     top flops, lockup latch, ``u_tone2`` chain
                                k - 4, ``u_tone3`` chain k - 4
==================  ==========  ==============================================

In functional mode ``scan_en`` holds every scan flop on its functional input,
so ``scan_out`` has no reader. The lockup latch launches on the falling edge,
so a partition's ``scan_out`` keeps 250 ps outside in functional mode. At the
top every chain ends in a south tone's latch, behind that tone's own clock tree,
and setup through ``scan_in`` and ``scan_out`` is a false path in functional
mode, where nothing captures the one or reads the other, and so is setup
through the partitions' scan pins and from the top's lockup latches, whose
outputs reach only scan inputs. Hold stays timed. In shift mode every scan
port has the specification's 3 ns budget.
