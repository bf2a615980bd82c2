bulwark-otdr interface
======================

This document specifies what is seen at the ports and registers of
``otdr_top``, and the outcome wherever two requests can meet on one address or
resource. The arithmetic behind the trace is given in the specification.

Top ports
---------

=================  ===  ====  ============  ================================================
port               dir  bits  clock         function
=================  ===  ====  ============  ================================================
``clk``            in   1                   core clock, 1.0 GHz
``rst_n``          in   1     async         block reset, active low
``adc_x``          in   20    ``clk``       X samples, sample 0 in bits 9:0, signed
``adc_y``          in   20    ``clk``       Y samples, sample 0 in bits 9:0, signed
``adc_marker``     in   1     ``clk``       first sample of a shot is sample 0 of this cycle
``tx_trigger``     out  1     ``clk``       one-cycle shot trigger to the transmitter
``axi_aclk``       out  1                   ``clk`` / 2, clock of the host's AXI port
``axi_aresetn``    in   1     async         AXI reset, active low
``s_axi_awaddr``   in   16    ``axi_aclk``  write address (byte)
``s_axi_awprot``   in   3     ``axi_aclk``  ignored
``s_axi_awvalid``  in   1     ``axi_aclk``  write address valid
``s_axi_awready``  out  1     ``axi_aclk``  write address ready
``s_axi_wdata``    in   32    ``axi_aclk``  write data
``s_axi_wstrb``    in   4     ``axi_aclk``  byte strobes; only 4'hF is accepted
``s_axi_wvalid``   in   1     ``axi_aclk``  write data valid
``s_axi_wready``   out  1     ``axi_aclk``  write data ready
``s_axi_bresp``    out  2     ``axi_aclk``  write response
``s_axi_bvalid``   out  1     ``axi_aclk``  write response valid
``s_axi_bready``   in   1     ``axi_aclk``  write response ready
``s_axi_araddr``   in   16    ``axi_aclk``  read address (byte)
``s_axi_arprot``   in   3     ``axi_aclk``  ignored
``s_axi_arvalid``  in   1     ``axi_aclk``  read address valid
``s_axi_arready``  out  1     ``axi_aclk``  read address ready
``s_axi_rdata``    out  32    ``axi_aclk``  read data
``s_axi_rresp``    out  2     ``axi_aclk``  read response
``s_axi_rvalid``   out  1     ``axi_aclk``  read data valid
``s_axi_rready``   in   1     ``axi_aclk``  read data ready
``test_mode``      in   1     static        1 in every test mode
``scan_en``        in   1     ``clk``       1 while shifting
``scan_in``        in   8     ``clk``       scan chain inputs
``scan_out``       out  8     ``clk``       scan chain outputs
=================  ===  ====  ============  ================================================

``test_mode`` and ``scan_en`` are 0 in functional operation. A signed sample
is two's complement.

Register map
------------

Addresses are byte addresses. Address bits 1:0 are ignored. Every register is
32 bits wide, and unused bits read 0. Reset values apply after ``rst_n``;
``axi_aresetn`` does not change any register.

==========  ======================  ======  ============  =========================================================
address     name                    access  reset         content
==========  ======================  ======  ============  =========================================================
0x0000      ``ID``                  RO      0x4F544452    identification
0x0004      ``CTRL``                WO      0             bit 0 ``START``: 1 starts an acquisition; reads 0
0x0008      ``STATUS``              RO      0             bit 0 busy, 1 done, 2 missed shot, 3 alignment error,
                                                          4 window cut
0x000C      ``SHOT_COUNT``          RO      0             [16:0] shots accumulated in the current or last acquisition
0x0010      ``MISSED_COUNT``        RO      0             [16:0] triggers that timed out
0x0014      ``CODE_CHIPS``          RO      parameter     correlator length
0x0018      ``BIN_OFFSET``          RO      parameter     bins added to ``WINDOW``, equal to ``CODE_CHIPS``
0x001C      ``MARKER_LATENCY``      RO      0             [15:0] ``clk`` cycles from accepted marker to combiner
0x0020      ``SHOTS``               RW      0             [15:0] number of shots minus 1
0x0024      ``PERIOD``              RW      9216          [23:0] shot period in ``clk`` cycles
0x0028      ``WINDOW``              RW      0             [19:0] first range bin of the window
0x002C      ``MEAN_SHIFT``          RW      4             [3:0] running mean shift ``s``
0x0030      ``TRACE_PAIR``          RW      0             [1:0] channel pair for mean reads
0x0100+16t  ``NCO_STEP`` t          RW      0             [31:0] phase step per sample of tone ``t``
0x0104+16t  ``CODE_LO`` t           RW      0             code chips 31:0 of tone ``t``
0x0108+16t  ``CODE_HI`` t           RW      0             code chips ``CODE_CHIPS``-1:32 of tone ``t``
0x010C+16t  ``GAIN`` t              RW      0             [3:0] ``cfg_shift`` of tone ``t``
0x0200+4c   ``NOISE_RECIP`` c       RW      0xFFFF        [15:0] noise floor reciprocal of channel ``c``
0x1000+4b   ``TRACE`` b             RO      undefined     average word ``A`` of window bin ``b`` (0 to 1023)
0x2000+4b   ``MEANS`` b             RO      undefined     ``{m[2k+1], m[2k]}`` of window bin ``b``, k = ``TRACE_PAIR``
==========  ======================  ======  ============  =========================================================

``t`` is 0 to 3 and ``c`` is 0 to 7, channel ``c`` being tone ``c / 2`` and
polarization X for even ``c``, Y for odd ``c``. ``CODE_LO`` holds
chips ``min(CODE_CHIPS, 32)``-1:0 and its bits above them read 0. When
``CODE_CHIPS`` is 32 or less, ``CODE_HI`` reads 0 and writes to it while idle
are accepted with no effect.

``SHOT_COUNT`` counts every shot that the combiner has ended, a cut shot
included. After a window cut, the count is exact only for the bins that every
shot reached.

Responses
---------

=============================================================================  ========  ==================
access                                                                         response  effect
=============================================================================  ========  ==================
read of a register or trace address                                            OKAY      data as above
write of a RW register while idle, ``WSTRB`` = 4'hF                            OKAY      register written
write of a RW register other than ``TRACE_PAIR`` while busy                    SLVERR    none
write of a register or trace address with ``WSTRB`` other than 4'hF            SLVERR    none
write to ``CTRL`` with bit 0 = 0                                               OKAY      none
write to ``CTRL`` with bit 0 = 1, start accepted                               OKAY      acquisition starts
write to ``CTRL`` with bit 0 = 1, start refused                                SLVERR    none
write to a RO register or a trace address                                      SLVERR    none
read or write of any other address                                             DECERR    none, read data 0
=============================================================================  ========  ==================

A start is refused while busy, when ``PERIOD`` is not a multiple of 8, and
when ``8 * (WINDOW + BIN_OFFSET + 1024) > PERIOD``. An accepted start clears
done, the error bits, ``SHOT_COUNT`` and ``MISSED_COUNT``, and sets busy in
the same ``axi_clk`` cycle as its write response. The first ``tx_trigger``
follows within four ``clk`` cycles.

AXI4-Lite protocol
------------------

The slave takes a write when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are
high and no write response is pending, that is from the rising edge after the
previous write response's handshake. It raises ``s_axi_awready`` and
``s_axi_wready`` together for one cycle, and ``s_axi_bvalid`` in the next
cycle, holding it until ``s_axi_bready``. It takes a read when
``s_axi_arvalid`` is high and no read response is pending, that is from the
rising edge after the previous read response's handshake, and raises
``s_axi_arready`` for one cycle. The slave acts on a transfer only at its
handshake, the rising edge at which its valids and readies are all high: a
request whose valids fall before that edge has no effect and gets no
response. A read of a register or of an unmapped address answers in the next
cycle. A trace read raises ``s_axi_rvalid`` at the third or fourth rising edge
of ``axi_aclk`` after its address handshake. ``s_axi_rvalid`` is held until
``s_axi_rready``. Each channel has at most one transfer outstanding.

Requests that meet
------------------

=======================================================  =========================================================
case                                                     outcome
=======================================================  =========================================================
read and write taken in the same cycle, same register    the read returns the value before the write
read and write taken in the same cycle, other addresses  both proceed independently; their order is free
host trace read during a bin of the schedule             the bin schedule keeps its slots; the trace read takes
                                                         the next free SRAM cycle, within the latency given under
                                                         Latencies
host trace read of a bin being accumulated               returns the word as it stands in the SRAM (specification,
                                                         trace port)
configuration write while busy                           SLVERR, no effect
start while busy                                         SLVERR, no effect; the running acquisition goes on
write to ``TRACE_PAIR`` while a means read is pending    the pending read uses the value at the time the combiner
                                                         reads the SRAM; the order is free
``axi_aresetn`` during a write or read                   no response is given, and the slave is idle after the
                                                         reset. A write whose handshake came before the reset took
                                                         effect is done; only its response is dropped. Other
                                                         transfers have no effect, and the reset changes no
                                                         register
``axi_aresetn`` during a trace read                      the bridge drops the request; the combiner finishes its
                                                         read and lowers ``trace_valid``; the next trace read waits
                                                         for that and returns its own word
``rst_n`` during any transfer                            the transfer is dropped. A response already pending is
                                                         driven until the AXI registers are reset, and the ready
                                                         and valid outputs are low from then until the reset
                                                         sequence ends (specification, Resets)
``rst_n`` during an acquisition                          the acquisition ends, status and configuration return to
                                                         their reset values, the SRAM contents are kept
``axi_aresetn`` during an acquisition                    the acquisition continues and ends normally
marker with no trigger outstanding                       ignored
trigger with no marker within ``PERIOD`` cycles          missed shot: ``MISSED_COUNT`` + 1, missed-shot error set
first-bin flag before the previous shot's window ends    window cut: the shot ends, window-cut error set
accepted marker fewer than 8 cycles after the previous   the previous shot gives no result and is dropped: not in
accepted marker                                          ``SHOT_COUNT``, window-cut error set, and the acquisition
                                                         ends normally
=======================================================  =========================================================

Latencies
---------

==================================================================================================  ==========
path                                                                                                clk cycles
==================================================================================================  ==========
ADC pins to each tone input register                                                                3
tone input register to tone ``res_first`` (``LT``)                                                  32
tone output register to combiner input register                                                     2
accepted marker in input register to combiner ``res_first``                                         36
trace read request to ``trace_valid`` at the combiner                                               4 to 6
end of a trigger's window (cycle t + ``PERIOD``) to ``MISSED_COUNT`` and the missed-shot bit        3 or 4
combiner capture of a cutting ``res_first`` to the window-cut bit                                   2 or 3
combiner capture of window bin 1023, or of a cutting ``res_first``, to ``SHOT_COUNT``               29 or 30
accepted marker in input register fewer than 8 cycles after the previous one to the window-cut bit  2 or 3
combiner capture of the last shot's window bin 1023 to busy low and done                            31 or 32
end of the last trigger's window (cycle t + ``PERIOD``) at a time-out to busy low and done          5 or 6
==================================================================================================  ==========

Busy falls and done is set by whichever of the last two rows comes later, the
end of the last shot or the time-out of the last trigger's window.

``MARKER_LATENCY`` reads 36 after the first accepted marker. Each accepted
marker is measured to its own shot's first result, also when the next marker
follows it within 36 cycles.
