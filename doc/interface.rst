Walnut-RX interface
===================

This is what is seen at the ports of ``walnut_rx`` and of its partition
``walnut_slice``, and at the AXI4-Lite registers. The arithmetic, the pipeline
and the loops are in the Walnut-RX specification. Every bus is little-endian
(bit 0 is the least significant).

Top-level ports
---------------

===================== ===== ===== ======== =====================================================
port                  dir   width side     meaning
===================== ===== ===== ======== =====================================================
dsp_clk               in    1     west     main clock, 941 ps
cfg_clk               in    1     west     dsp_clk divided by two, rising edges aligned
dsp_rst_n             in    1     west     dsp reset, asynchronous assertion, low active
cfg_rst_n             in    1     west     cfg reset, asynchronous assertion, low active
adc_data              in    192   west     8 symbols, symbol j in bits 24j+23:24j
adc_valid             in    1     west     adc_data holds a valid word
ovl_south_data        in    48    south    symbols 6 and 7 of the block below, one cycle late
scan_clk              in    1     south    scan shift clock, 10 ns
scan_en               in    1     south    scan shift enable
test_mode             in    1     south    selects scan_clk and opens every clock gate
scan_in               in    20    south    scan chain inputs
ovl_north_data        out   48    north    symbols 6 and 7 of in_reg, to the block above
axi_*                 --    --    north    AXI4-Lite slave on cfg_clk (below)
scan_out              out   20    north    scan chain outputs
dec_data              out   32    east     decoded bits, bit 4m+q for position m, tributary q
dec_valid             out   1     east     dec_data holds a decoded word
===================== ===== ===== ======== =====================================================

``ovl_north_data`` and ``ovl_south_data`` have their bits at the same x
positions, so the overlap wires cross the chip-level channel between stacked
copies straight. Within each, bits 23:0 are symbol 6 and bits 47:24 symbol 7,
in the tributary order of ``adc_data``. ``ovl_north_data`` changes in every
cycle, whatever RUN, reset or ``adc_valid`` do. ``dec_data`` is zero whenever
``dec_valid`` is low. ``scan_out`` is low in functional mode.

The AXI4-Lite port has 14-bit addresses and 32-bit data. It has no protection
or cache signals.

=============== ===== ===== ===============================
port            dir   width
=============== ===== ===== ===============================
axi_awaddr      in    14
axi_awvalid     in    1
axi_awready     out   1
axi_wdata       in    32
axi_wstrb       in    4     ignored: every write is whole
axi_wvalid      in    1
axi_wready      out   1
axi_bresp       out   2     0 OKAY, 2 SLVERR
axi_bvalid      out   1
axi_bready      in    1
axi_araddr      in    14
axi_arvalid     in    1
axi_arready     out   1
axi_rdata       out   32
axi_rresp       out   2     0 OKAY, 2 SLVERR
axi_rvalid      out   1
axi_rready      in    1
=============== ===== ===== ===============================

Registers
---------

Registers are on cfg_clk and are cleared by cfg_rst_n alone, except
``CAP_STATUS``, which only both resets together clear. Addresses are byte
addresses of 32-bit words, and bits 1:0 of an address are ignored.

======= ============ ==== ================================================================
address name         type fields (reset value)
======= ============ ==== ================================================================
0x0000  CTRL         RW   0 RUN (0), 1 IQ_SWAP (0), 2 CAP_MODE (0 equalized, 1 raw)
0x0004  STATUS       RO   0 DSP_RESET, 1 RUNNING
0x0008  LOOP         RW   3:0 KP (7), 11:8 KI (0)
0x000C  TAP          RW   9:0 TAP_PERIOD (64), 20:16 MU (1)
0x0010  CAP_CTRL     WO   0 ARM (write 1 to arm); reads as 0
0x0014  CAP_STATUS   RO   0 BUSY, 1 DONE, 2 CUT, 24:16 COUNT
0x0018  LOOP_FREQ    RO   23:0 FREQ, the loop's integral; 31:24 copies of bit 23
0x2000  CAP_MEM      RO   capture memory of slice k at 0x2000 + 0x800k, word w at +8w,
                          bits 31:0 at +0 and bits 63:32 at +4
======= ============ ==== ================================================================

Fields that are not listed read as 0, and writes to them are ignored. Any
other address below 0x2000 reads as 0 with OKAY and ignores writes.

* ``STATUS.DSP_RESET`` is 1 while the dsp side is held in reset. The logic
  behind memory reads and arms takes the dsp reset one dsp edge later and
  leaves it one edge later (Resets at the ports).
  ``STATUS.RUNNING`` is 1 from the cycle in which RUN opens the gates until
  the sequencer has closed them again. It is undefined while ``DSP_RESET``
  reads 1, because the dsp reset forces the gates open and resets the
  sequencer.
* ``CAP_STATUS.BUSY`` is 1 from an accepted arm until the capture ends.
  ``DONE`` is 1 when the last capture wrote all 256 words, ``CUT`` when it
  ended early (RUN cleared, a dsp reset, or an arm with RUN clear). ``COUNT``
  is the number of words written so far by the current or last capture. An
  arm clears ``DONE``, ``CUT`` and ``COUNT``. Like ``STATUS``, ``CAP_STATUS``
  is sampled in the dsp cycle that ends at the read's handshake.
* ``LOOP_FREQ`` shows the carrier-phase loop's integral register ``I``, which
  is its estimate of the carrier frequency offset (see Frequency estimate
  below). It is a signed value, and bits 31:24 repeat its sign.
* Writes to ``STATUS``, ``CAP_STATUS`` and ``LOOP_FREQ`` are ignored with
  OKAY.
* A change of ``IQ_SWAP`` reaches the output register within two dsp cycles.
  ``KP``, ``KI``, ``TAP_PERIOD`` and ``MU`` are used from the first dsp edge
  after the write's handshake, and are meant to be set while RUN is clear.
  ``CAP_MODE`` must not change while a capture is busy.

AXI4-Lite behaviour
-------------------

The port serves one transaction at a time. A write needs both its address and
its data, and ``axi_awready`` and ``axi_wready`` rise together for one cycle.
A write is answered with ``axi_bvalid`` one cycle after ``axi_awready``, and a
register read with ``axi_rvalid`` one cycle after ``axi_arready``. A memory
read or an arm, which goes to the dsp side, is answered three cfg cycles after
its handshake. The port acts on an access only at the edge of its handshake,
so a request whose valids fall while its readies are high is not served.
``axi_rdata`` and ``axi_rresp`` are zero while ``axi_rvalid`` is low, and
``axi_bresp`` is zero while ``axi_bvalid`` is low. A register write takes
effect in the cycle of its handshake, and a read accepted in any later cycle
returns the new value.

Where requests meet on one address or resource the outcome is fixed:

============================================= ==========================================================
case                                          outcome
============================================= ==========================================================
write and read pending in the same cycle      the write is served first. The port chooses at the cfg
                                              edge before it raises a ready, and there a write counts
                                              only with both its address and its data valid. A read
                                              chosen alone keeps its turn if a write completes in the
                                              read's handshake cycle.
memory write                                  SLVERR, nothing written
memory read while a capture is busy           SLVERR one cycle after ``axi_arready``, as for a
                                              register, with ``axi_rdata`` 0
memory read while RUN is clear                served: the capture gate opens for the read
arm while a memory read is in progress        waits for the read (one transaction at a time)
arm while a capture is busy                   OKAY, ignored; the running capture goes on
arm while RUN is clear                        OKAY; the capture ends at once with ``CUT``, ``COUNT`` 0
RUN cleared during a capture                  the capture ends with ``CUT`` and its ``COUNT``
dsp reset alone during a capture              the capture ends with ``CUT`` and its ``COUNT``
dsp reset alone with no capture busy          ``CAP_STATUS`` keeps the last capture's status
both resets together                          both pins low together for at least 8 dsp cycles clear
                                              ``CAP_STATUS``. After a shorter overlap, or when one pin
                                              falls before the other domain's own reset has ended, it
                                              may clear or not.
new memory read or arm during a dsp reset     accepted at no edge at which the logic behind it is in
                                              reset, that is from the fourth dsp edge after
                                              ``dsp_rst_n`` falls through the fifth after it rises.
                                              The port chooses an access at the cfg edge before its
                                              handshake, and holds it when the pin fell before the
                                              dsp cycle that ends at that edge. A held access is
                                              served after the reset as in normal operation. When
                                              the pin falls in the dsp cycle that ends at the
                                              choosing edge, or later, the access is accepted (at
                                              the third dsp edge after the fall at the latest) and
                                              completed with SLVERR, as in the next row. A read
                                              presented behind a held arm waits with it.
memory read or arm accepted before a dsp      completed with SLVERR (and ``axi_rdata`` 0). After such
reset that asserts before it is answered      an arm, ``CAP_STATUS`` shows either its status from
                                              before the arm or a capture cut short.
register access during a dsp reset            served as usual
any access during a cfg reset                 not accepted. Every ``axi_*`` output is low from the
                                              third cfg edge after ``cfg_rst_n`` falls until the
                                              block's reset ends.
RUN set while the gates are closing           the closing is cancelled, and ``adc_valid`` is
                                              unmasked two cycles after RUN is seen
``TAP_PERIOD`` below the 19-cycle sweep       the period is the sweep; a value of 0 acts as 1
============================================= ==========================================================

Frequency estimate
------------------

``LOOP_FREQ`` is read while the receiver runs, so that chip firmware can
follow the laser's drift. ``I`` counts phase in units of 2^-24 turn per dsp
cycle, and the received phase advances by ``I`` in every cycle once the loop
has locked, so the carrier offset is

    f = I * 1062.5 MHz / 2^24 (about 63.33 Hz per unit)

For example, a read of 0xFFFE8000 is -98,304 as a signed 32-bit value, which
gives -98,304 * 1062.5 MHz / 16,777,216 = -6.226 MHz. The received phase
then falls by 2.1 degrees in every dsp cycle. The estimate spans the full
turn, from -531.25 MHz to just under +531.25 MHz, and wraps beyond it.

The 24 bits of one read come from one dsp cycle. Call the cfg edge of the
read's address handshake (``axi_arvalid`` and ``axi_arready`` both high) h.
The read returns ``I`` as it stands in the dsp cycle that ends at h, that is
the value that the loop wrote at the dsp edge one dsp period before h. In the
terms of the specification's pipeline, if h ends dsp cycle c, the read
returns ``I[c - 12]``. ``STATUS`` is sampled at the same edge, so a ``STATUS``
read with its handshake at h would show ``DSP_RESET`` as it stands in cycle
c. ``LOOP_FREQ`` reads 0 whenever that ``DSP_RESET`` would be 1.

A dsp reset clears ``I``. A cfg reset does not, but it clears RUN, KP and
KI, so the loop takes the words still in the pipeline with the reset gains
(KI 0) and then stops with ``I`` held. After RUN clears, ``I`` settles 12
dsp cycles after the last qualified word, and the gates close 32 cycles
after RUN clears. While the gates are closed ``I`` keeps its last value, and
reads return it.

============================================== ==========================================
case                                           ``LOOP_FREQ`` reads
============================================== ==========================================
RUN set, loop running                          ``I`` of the dsp cycle that ends at h
RUN clear, gates closed                        the last ``I``, unchanged
RUN just cleared, pipeline draining            ``I`` of the dsp cycle that ends at h
``DSP_RESET`` 1 in the sampled cycle           0, even in the first cycles of the reset,
                                               before the loop's gated clock has cleared
                                               ``I``
first read after a dsp reset ends              0 until the first qualified word's error
                                               reaches the loop filter
first read after a cfg reset ends              ``I`` of the dsp cycle that ends at h, which
                                               after a short reset can still be draining
============================================== ==========================================

A memory read and a capture can never meet on the SRAM, because a read is
refused while a capture is busy and an arm waits for a read. Software reads
the memories after ``CAP_STATUS.BUSY`` has fallen.

Resets at the ports
-------------------

A reset pin must be held low for at least 8 dsp_clk cycles (``dsp_rst_n``) or
4 cfg_clk cycles (``cfg_rst_n``). The registers of a domain take its reset
from the third edge of its clock after the pin falls through the fourth after
it rises, so a cfg reset clears RUN at the third cfg edge. The logic behind
the AXI port's memory reads and arms (the request crossing, the capture
controller and the capture memories) takes the dsp reset one dsp edge later,
from the fourth edge after ``dsp_rst_n`` falls through the fifth after it
rises, so that the port, which chooses such an access one cfg cycle before
its handshake, can hold every access that would meet that reset. ``dec_data``,
``dec_valid`` and the ``axi_*`` outputs are undefined until both resets have
been applied after power-up, and what this document states of them holds from
then. An AXI access presented in the first cycle after ``cfg_rst_n`` rises, or
a memory read or arm presented in the first cycle after ``dsp_rst_n`` rises,
is held until the block's reset has ended, and is then served as in normal
operation. A register access during a dsp reset, and in the cycles after its
pin rises, is served at once. The first word on ``adc_data`` that counts after
a dsp reset is the one presented with ``adc_valid`` once RUN is set and
unmasked.

Partition ports
---------------

``walnut_slice`` is clocked from its ``clk`` pin (the slice's gated dsp_clk).
Every input is registered at the slice boundary, and every output leaves a
boundary register.

================ ===== ===== ====== ==========================================================
port             dir   width side   meaning
================ ===== ===== ====== ==========================================================
clk              in    1     west   gated dsp_clk (scan_clk in shift)
rst_n            in    1     east   registered dsp reset, synchronous, low active
smp_data         in    96    west   symbols 2k-2 to 2k+1, symbol 2k-2 in bits 23:0
smp_valid        in    1     west   the word is qualified, v(t)
dec_data         out   8     east   positions 2k and 2k+1, bit 4s+q
dec_valid        out   1     east   v(t) at stage 10
cap_data         out   64    east   capture word of stage 10
cap_raw          in    1     east   capture word is the raw samples
perr_data        out   12    east   sum of the four phase errors, signed
rot_cos          in    9     east   cosine for the rotator, signed
rot_sin          in    9     east   sine for the rotator, signed
tap_data         in    80    east   one tap index: 8 values of 10 bits
tap_index        in    2     east   tap index of tap_data
tap_load         in    1     east   load tap_data into the shadow taps of tap_index
tap_commit       in    1     east   copy the shadow taps to the active taps
grad_snap        in    1     east   snapshot the gradient accumulators
grad_index       in    2     east   tap index to read
grad_data        out   192   east   8 snapshot values of 24 bits
scan_in          in    4     east   scan chain inputs
scan_out         out   4     east   scan chain outputs
scan_en          in    1     east   scan shift enable
test_mode        in    1     east   test mode
================ ===== ===== ====== ==========================================================

The eight values of one tap index, in ``tap_data`` (10 bits each) and
``grad_data`` (24 bits each), are in this order from bit 0: XX real, XX
imaginary, XY real, XY imaginary, YX real, YX imaginary, YY real, YY
imaginary.

Boundary timing, with "the cycle" meaning the cycle in which the slice's
boundary register holds the value:

* ``tap_load``: the shadow taps of ``tap_index`` take ``tap_data`` at the edge
  that ends the cycle.
* ``tap_commit``: the active taps take the shadow taps at the edge that ends
  the cycle.
* ``grad_snap``: the snapshot registers take the accumulators (this edge's
  addition included) and the accumulators clear at the edge that ends the
  cycle.
* ``grad_index``: ``grad_data`` shows the snapshot of that index in the next
  cycle, or zero for an index without taps (2 and 3 at TAPS = 2). The top
  asks only for indices that have taps.
* ``rot_cos`` and ``rot_sin``: used by the rotator products in the cycle.
* ``cap_raw``: selects the word that enters the capture register at the edge
  that ends the cycle.
