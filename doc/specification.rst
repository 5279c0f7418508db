Walnut-RX specification
=======================

Walnut-RX is the dual-polarization duobinary receiver block of an 800G O-band
coherent-lite DSP. It equalizes, phase-corrects and decodes 8 consecutive
symbols of both polarizations in every cycle of dsp_clk (1.0625 GHz, 941 ps)
and delivers 32 decoded bits per cycle, without stalls. Each of the chip's four
59.5 GBd wavelengths is split across seven copies of this block, stacked north
to south. The target process is ASAP7.

The block has two levels. The top, ``walnut_rx``, registers the samples,
feeds four hardened partitions, closes the shared carrier-phase loop, runs the
tap-update engine, owns the capture memories and the AXI4-Lite registers, and
drives the decoded bits out. The partition, ``walnut_slice``, is placed four
times (``u_slice0`` to ``u_slice3``) and handles two symbol positions each.

Ports, registers and their behaviour at the boundary are given in the
interface description (Walnut-RX interface). This document gives the function,
the arithmetic, the timing of every loop, and the physical plan.

Symbols and bits
----------------

Symbol ``j`` of a cycle (0 to 7, 0 oldest) occupies ``adc_data[24j+23:24j]``.
Inside it the four tributaries are 6-bit two's complement values, in this
order from the least significant bit:

========== ===================
tributary  bits of symbol j
========== ===================
XI         ``24j+5 : 24j``
XQ         ``24j+11 : 24j+6``
YI         ``24j+17 : 24j+12``
YQ         ``24j+23 : 24j+18``
========== ===================

The line code is precoded duobinary on each tributary. The transmitter
precodes bit ``b`` as ``p[n] = b[n] xor p[n-1]``, sends ``a = 2p - 1`` and the
channel shapes it to ``a[n] + a[n-1]``, a three-level signal. A centre level
therefore decodes as 1 and either outer level as 0, whatever its sign, and one
bit is decoded from each tributary with no memory.

The decoded bit of tributary ``q`` (0 XI, 1 XQ, 2 YI, 3 YQ) at output position
``m`` (0 to 7) leaves on ``dec_data[4m+q]``. Slice ``k`` drives positions
``2k`` and ``2k+1``, which is ``dec_data[8k+7:8k]``.

The equalizer's reset taps put the main tap on ``x[n-1]`` (see below), so
output position ``m`` carries input symbol ``m-1``. Position 0 carries symbol 7
of the previous cycle.

Data flow and pipeline
----------------------

A sample word presented with ``adc_valid`` in cycle ``t`` is registered at the
edge that ends cycle ``t``. Each stage below holds the word of cycle ``t``
during cycle ``t + stage``. The decoded bits of that word are on ``dec_data``
during cycle ``t + 11``, so the latency from ``adc_data`` to ``dec_data`` is
exactly 11 cycles for positions 1 to 7, and 12 cycles for input symbol 7, which
leaves at position 0 of the following word.

===== ======= ======================================================
stage level   contents
===== ======= ======================================================
1     top     in_reg: samples and valid; ovl_north_data driven from it
2     top     align_reg (own samples) and ovl_reg (overlap from the south)
3     slice   boundary register of ``smp_data`` and ``smp_valid``
4     slice   FFE sums in carry-save form, bits 18:7 of ``S + 64``
5     slice   FFE adder and saturation (``y``)
6     slice   copy of ``y``
7     slice   rotator sums in carry-save form, bits 19:8
8     slice   rotator adder and saturation (``z``)
9     slice   slicer, decoder, error, per-symbol phase error
10    slice   boundary register of ``dec_*``, ``perr_data`` and ``cap_data``
11    top     ``dec_data`` and ``dec_valid`` output register
===== ======= ======================================================

The block below forwards its symbols 6 and 7 from its in_reg, so they arrive
on ``ovl_south_data`` one cycle after this block's own samples. ovl_reg
registers them at the same edge at which align_reg delays the block's own
samples, and slice ``k`` then sees symbols ``2k-2`` to ``2k+1`` of one cycle on
its 96-bit ``smp_data`` bus (symbol ``2k-2`` in the low 24 bits). Slice 0 takes
symbols -2 and -1 from ovl_reg.

The overlap carries no valid. The data bits of in_reg are clocked in every
cycle from the always-on clock and have no reset, so a neighbour that is
stopped, idle or in reset still forwards live samples. Only the valid bit is
reset, and it is masked while RUN is clear. Because position 0 uses symbols of
the previous cycle, the word of cycle ``t`` is qualified only if its own valid
and the valid of cycle ``t - 1`` were both set:

``v(t) = valid(t) and valid(t-1)``

``v(t)`` is ``smp_valid`` at the slices. It is the output's ``dec_valid``, and
the same qualifier enables the gradient accumulators, the phase error, the
tap-update count and capture. The first word after a gap is never used.
``dec_data`` is zero in every cycle in which ``dec_valid`` is low.

In the stack, block 0 of a wavelength takes its overlap from block 6 of the
previous cycle. That wrap needs one register at the chip level (see the
integration notes). The testbench models a one-copy stack in the same way, by
registering ``ovl_north_data`` once and driving it back on ``ovl_south_data``.

Equalizer
---------

Each slice holds a 2x2 butterfly FFE with ``TAPS`` complex taps per filter and
four filters (XX, XY, YX, YY). TAPS is set once, in the build configuration
header, and accepted values are 2 and 3. The block is built with 2 (see
Sizes). Tap ``j`` multiplies
``x[n-j]``. For output position ``m`` and tap ``j`` the input symbol is
``m - j``, which lies in the slice's window for every ``j`` up to 2.

With ``X`` and ``Y`` the complex input samples (I real, Q imaginary, integers
from -32 to 31) and ``h`` the active taps (10-bit signed integers, 256 is
unity), the full-precision sums are::

    SX = sum over j of ( hXX[j] * X[m-j] + hXY[j] * Y[m-j] )
    SY = sum over j of ( hYX[j] * X[m-j] + hYY[j] * Y[m-j] )

with complex products ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``. The FFE
output is rounded half up and saturated, per component::

    y = sat10( (S + 64) >>> 7 )

``>>>`` is an arithmetic shift (floor), and ``satN`` limits to the N-bit signed
range. A unity tap thus doubles the input scale, and the target constellation
sits at 32 per unit level.

After reset, and for either TAPS value, the taps are ``hXX[1] = hYY[1] = 256``
and every other tap is zero (the identity on ``x[n-1]``).

Phase rotator
-------------

The rotator removes the carrier phase ``phi`` from both polarizations, with
one cosine and sine pair per cycle shared by all eight symbols::

    z.re = sat8( (y.re * C + y.im * S + 128) >>> 8 )
    z.im = sat8( (y.im * C - y.re * S + 128) >>> 8 )

``C`` and ``S`` are 9-bit signed entries of a 256-entry table indexed by the
top 8 bits of the phase accumulator ``A``::

    C[i] = round(255 * cos(2 * pi * i / 256))
    S[i] = round(255 * sin(2 * pi * i / 256))

``round`` is to nearest, half away from zero. The gain of 255/256 is absorbed
by the adaptation.

Slicer, decoder and error
-------------------------

Each component of ``z`` is sliced to three levels::

    d = +32  if z >= 16
    d = -32  if z < -16
    d = 0    otherwise

The decoded bit is 1 when ``d = 0`` and 0 otherwise. The error is ``e = sat6(z
- d)`` per component.

Bit order after a quarter-turn lock
-----------------------------------

The phase loop has four stable points, at multiples of 90 degrees. A lock at
180 degrees only inverts signs, which the decoder ignores. A lock at 90 or 270
degrees exchanges the I and Q tributaries of both polarizations, so the XI bit
would leave in the XQ position and the reverse, and likewise for Y. The block
cannot see which quarter it is in. The FEC decoder finds out from its frame
alignment, and software then sets ``IQ_SWAP``, which exchanges bits ``4m`` and
``4m+1``, and ``4m+2`` and ``4m+3``, in the output register. Each copy of the
stack has its own ``IQ_SWAP``.

Phase detector
--------------

A plain per-axis decision locks falsely at 45 degrees on the nine-point
constellation. Each rotated symbol ``z`` of each polarization is therefore
first put in a ring by a rotation-invariant magnitude, and its error is taken
against the nearest point of its own ring. With ``a = |z.re|``, ``b =
|z.im|``::

    r = max(a, b) + (min(a, b) >> 1)
    r < 16        centre: pe = 0
    16 <= r < 40  edge:   pe = sgn(z.re) * z.im         if a >= b
                          pe = -sgn(z.im) * z.re        otherwise
    r >= 40       corner: pe = sgn(z.re) * z.im - sgn(z.im) * z.re

``sgn(v)`` is +1 for ``v >= 0`` and -1 otherwise. The edge point at ``r = 32``
and the corner at ``r = 48`` stay in their rings at any rotation, so only
multiples of 90 degrees are stable. At a residual phase of 40 degrees an edge
point gives ``pe = +20.6`` and a corner ``pe = +41``, both pulling back to 0.

Each slice sums the ``pe`` of its four symbols (two positions, two
polarizations) into ``perr_data`` (12-bit signed). The sum is zero when
``v(t)`` is clear.

Carrier-phase loop
------------------

The loop is 9 register stages from rotator to rotator. ``E[t]`` is the sum of
the four slices' ``perr_data`` for the word of cycle ``t``. The proportional
and integral filter and the phase accumulator are 24-bit registers and wrap
modulo 2^24 (one turn is 2^24)::

    I[t] = I[t-1] + (E[t] << KI)
    P[t] = (E[t] << KP) + I[t]
    A[t] = A[t-1] + P[t]

``E`` is sign-extended before the shift. ``KP`` and ``KI`` are register fields
(reset values 7 and 0). The rotator of the word of cycle ``m`` uses
``A[m-9]``, that is index ``A[m-9][23:16]``. ``I``, ``P`` and ``A`` are zero
after reset, and the loop runs in every cycle, with ``E = 0`` for an
unqualified word.

====== ===== ============================================
stage  level register
====== ===== ============================================
7      slice rotator sums of word ``m`` in carry-save form
8      slice rotator adder and saturation (``z``)
9      slice per-symbol phase error
10     slice ``perr_data`` boundary register (slice sum)
11     top   four-way sum ``E``
12     top   ``I`` and ``P``
13     top   ``A``
14     top   cosine and sine table
15     slice ``rot_cos``, ``rot_sin`` boundary register
====== ===== ============================================

The stage-15 register of word ``t`` feeds the rotator products of word
``t + 9``. The four-way sum sits in the east strip between slices 1 and 2, so
the spine wiring and any mismatch between the slices' clock pins fall on the
stage 10 to 11 path.

The integral ``I`` is the loop's estimate of the carrier frequency offset,
in units of 2^-24 turn per dsp cycle. From release 1.2 software reads it in
``LOOP_FREQ`` (interface, Frequency estimate). The read path selects 0 while
the synchronized dsp reset is asserted. The loop clears ``I`` with a
synchronous reset on its gated clock, and that clock only runs again once
the sequencer's registered enable has opened the loop's gate, up to two dsp
edges after the reset asserts. Without the selection a read in those cycles
would return the old estimate while ``STATUS.DSP_RESET`` reads 1.

Tap adaptation
--------------

All four slices equalize the same channel and share one tap set. The error is
rotated back to the FFE's frame with the same table entry that rotated the
word::

    e'.re = sat6( (e.re * C - e.im * S + 128) >>> 8 )
    e'.im = sat6( (e.im * C + e.re * S + 128) >>> 8 )

and multiplied by the conjugate of each tap's input::

    gXX[j] = e'X * conj(X[m-j])     gXY[j] = e'X * conj(Y[m-j])
    gYX[j] = e'Y * conj(X[m-j])     gYY[j] = e'Y * conj(Y[m-j])

Each slice adds the gradients of its two positions into one 24-bit accumulator
per real tap component, for every qualified word. The gradient of the word of
cycle ``t`` is added at the edge that ends cycle ``t + 13``.

The tap-update engine in the top holds the master taps ``M`` (24-bit signed,
unity is 2^20) and works in update periods:

* It counts the qualified words added to the slices' accumulators since the
  last snapshot. At an edge at which the engine is idle and the count (this
  edge's word included) has reached ``max(TAP_PERIOD, 1)``, it requests a
  snapshot and becomes busy. Call that edge ``E0``.
* Every slice copies its accumulators (the word added at that edge included)
  into snapshot registers and clears them at the edge ``Ts = E0 + 2``. The
  count restarts at that edge, so words added from ``Ts + 1`` on belong to the
  next period.
* The engine reads the snapshots one tap index at a time, sums the four slices
  (``G``, 26 bits), and updates each real component as
  ``M = sat24(M - (G >>> MU))``. It broadcasts ``sat10((M + 2^11) >>> 12)``
  to the slices' shadow registers, with the sum taken in 25 bits so that it
  cannot wrap.
* Every slice loads its active taps from the shadow registers at the edge
  ``Ts + 16`` (the commit), and the engine is idle again from the cycle after
  it. The FFE's first register (stage 4) takes the word of cycle ``t`` at
  the edge that ends cycle ``t + 3``, so that word uses the new taps if
  ``t + 3 >= Ts + 17``.

So the FFE never mixes old and new taps within a word, the effective period is
never shorter than the 19-cycle sweep, and a period of 0 behaves as 1. After
reset ``M`` holds the identity (2^20 on XX and YY tap 1), the accumulators,
snapshots and count are zero and the engine is idle. ``TAP_PERIOD`` resets to
64 and ``MU`` to 1.

With two taps the engine reads and loads only indices 0 and 1, so bit 1 of
``grad_index`` is always 0 at the slices, and their answer to index 2 or 3
(zero, since those indices have no taps) is never asked for. Index 2 exists
only at TAPS = 3, and index 3 never. Index 1 is also the last index loaded,
and ``tap_data`` keeps its row from that load until the commit, so at TAPS = 2
a slice's shadow register of index 1 always holds the same taps as
``tap_data`` when the commit comes. That register and its load condition serve
the function only at TAPS = 3, where index 2 is loaded after index 1.

The adaptation time constant is about 2^(8 + MU) words whatever the period,
because a longer period sums more gradients into each step. At the reset
value of ``MU`` that is about 512 words, against about 100 to 150 words for
the carrier loop to pull in.

In the reference model::

    for each edge u (ending cycle u):
        add gradient of word u-13 to acc if v(u-13); count += v(u-13)
        if u == Ts: snap = acc; acc = 0; count = 0
        if idle and count >= max(P, 1): Ts = u + 2; busy
        if u == Ts + 16: active taps = broadcast taps; idle from u + 1
    the FFE of word t uses the taps active after edge t + 2

Capture
-------

Each slice's 256x64 SRAM can record 256 consecutive qualified words of that
slice, either the equalized symbols or the raw samples (``CAP_MODE``). The
word of position ``2k + s`` occupies bits ``32s + 31 : 32s`` as four bytes in
tributary order (XI lowest). An equalized byte is the component of ``z``. A
raw byte is the 6-bit input sample of input symbol ``2k + s``, sign-extended.
The slice selects the word and drives it on ``cap_data``, and the top only
writes it.

Software arms a capture while RUN is set. An arm with its handshake at the
edge that ends cycle ``h`` captures the qualified words from the word of cycle
``h - 7`` on, which leaves stage 10 at the edge that ends cycle ``h + 3``, so
words presented just before the arm are captured. 256 qualified words go to
addresses 0 to 255 of every memory, skipping unqualified words. Clearing RUN,
or a dsp reset, ends a capture early, and the status then says it is cut short
and how many words were written. A capture cut by RUN writes last the word
that leaves stage 10 at the edge of the RUN write's handshake. The qualified
words still in the pipeline are decoded but not captured. An arm while RUN is clear ends at once as cut
short with no words. A memory read while a capture is armed or running is
answered at once with SLVERR, so a missing input can never hang the bus.
Software polls the capture status instead, and can clear RUN to end the
capture. An arm that arrives while a memory read is in progress waits for that
read.

The memories are single-port. The SRAM wrapper registers the read word and
holds it until the next read, because the macro's output is not held after
the read cycle.

A memory access starts at the dsp edge after a cfg edge, and the wrapper
holds the word at the end of the access's second cycle, so the AXI port always
takes it at the next dsp edge, which is a cfg edge. The register is needed,
because the macro shows the word only in the cycle before. Keeping the word
after that edge (the wrapper's ``read_pending`` condition) serves no read at
the specified clocking. It would matter only if the port took the word at a
later edge, which the 2:1 relation of the clocks rules out.

The kit's behavioural model of ``fakeram_256x64`` ORs each write into the old
word and leaves the output unknown in idle cycles. Every simulation of this
project uses its own model of the macro (``tb/fakeram_256x64.v``), with the
same ports, in which a write replaces the word and the output carries the read
word only in the cycle after the read, and the last read word inverted in every
other cycle.

Slice arithmetic and registers
------------------------------

Every sum of products in the slice is built as a single adder tree. The
radix-4 Booth rows of all its products, their negation bits, and one constant
that joins the rows' sign-extension constants with the rounding constant are
reduced three to two by full adders until a sum word and a carry word remain.
One carry-propagate adder then closes the sum, and only the gradient's sum
is closed twice (below). No sum can overflow its width,
so each one is exact and equals the sum of its products taken one by one.

Where a sum is rounded, the register after the tree holds the carry-save
words only from the lowest kept bit up, with the carry out of the dropped
bits, and the carry-propagate adder and the saturation follow in the next
stage. So the FFE's stage 4 holds, for each output component, bits 18:7 of
both words and the carry into bit 7 (25 bits), and stage 5 adds them. The
gradient's sums are not rounded. Position 0's two products of each real tap
component are summed in stage 12, and stage 13 adds position 1's two products
to that sum, each closed in the stage of its tree.

============= ========= ======== ==== ===== ==== ========== ===========
sum           per slice products rows width kept tree stage adder stage
============= ========= ======== ==== ===== ==== ========== ===========
FFE, S + 64   8         8        24   19    18:7 4          5
rotator       8         2        10   20    19:8 7          8
rotate-back   8         2        6    16    15:8 10         11
gradient, p0  16        2        6    14    12:0 12         12
gradient      16        2, sum   7    14    13:0 13         13
============= ========= ======== ==== ===== ==== ========== ===========

At TAPS = 3 the FFE sum has 12 products and 36 rows, the gradient has 24
sums, stage 12 holds 408 bits and the slice has five clock gates. The
block is built with two taps, and the timing of the longer stage-4 tree at
TAPS = 3 has not been closed.

The slice thus has 56 carry-propagate adders in its datapath, against 152
in release 1.2, where every product had its own adder and partial sums were
registered. The 16 accumulators and the phase-error sum are as before.
Release 1.2's registered products kept each stage to one product and one
adder. A tree of 24 rows and its 19-bit adder in one cycle (the first
trial, a01) missed setup by 151 ps after placement, hence the carry-save
cuts, and a stage-13 tree of both positions' 12 rows (trial a02) was 150 ps
short before repair, hence the split of the gradient over stages 12 and 13.

A register of the pipeline may move along its path, but every path from a
port or from a loop register keeps its count of registers, and a register
only moves to a narrower point. Release 2.0 moves these:

============ ===== ================================ ====================================
path         stage release 1.2 (bits per slice)     release 2.0 (bits per slice)
============ ===== ================================ ====================================
FFE          4     products (544)                   carry-save sums, bits 18:7 (200)
FFE          5     tap sums of each filter (288)    ``y``, added and saturated (80)
FFE          6     ``y`` (80)                       copy of ``y`` (80)
rotator      7     products (304)                   carry-save sums, bits 19:8 (200)
rotator      8     ``z`` (64)                       ``z`` (64)
gradient     10    rotate-back products (240)       carry-save ``e'``, bits 15:8 (136)
gradient     11    ``e'`` (48)                      ``e'`` (48)
gradient     12    products of each position (416)  sums of position 0's products (208),
                                                    position 1's ``e'`` and tap inputs (72)
gradient     13    gradients (224)                  gradients (224)
============ ===== ================================ ====================================

So the path from ``smp_data`` to ``dec_data`` still has eight slice
registers (stages 3 to 10), the loop path from ``rot_cos`` and ``rot_sin``
to ``perr_data`` four, the path from the slicer error to the accumulators
four (stages 10 to 13), and the path from the tap inputs to the gradients
eleven (stages 3 to 13). The taps still meet the samples in
the stage-4 tree, so a commit takes effect at the same word. Synthesis
removes a few carry-word bits that are constant, so the registers of each
unit after synthesis are:

=================== =========== ===========
unit                release 1.2 release 2.0
=================== =========== ===========
FFE, two positions  912         360
rotator, two        368         256
gradient            928         680
decision, two       92          92
accumulators        960         960
taps                320         320
boundary and delays 968         968
total               4,548       3,636
=================== =========== ===========

The shadow and active taps and the accumulators' snapshots, 704 flops of
the slice, hold their values for whole update periods. Each set is clocked
through its own kit clock gate, which opens only for a load, a commit, a
snapshot or the reset and is held open by ``test_mode``, like the top's
regional gates. Their values in every cycle are those of release 1.2, and
their clock power falls to the cycles in which they load. Every enable
comes from the slice's boundary registers, so it is timed like any path
between two of the slice's registers, and the gated flops are held to the
slice's insertion and skew budgets with the others.

=================== ===== =============================================
gate                flops opens when
=================== ===== =============================================
shadow taps, index  80    ``tap_load_q`` and ``tap_index_q`` is the
k (one per tap)           index, or the reset
active taps         160   ``tap_commit_q``, or the reset
snapshots           384   ``grad_snap_q``, or the reset
=================== ===== =============================================

The shadow taps of index 1 hold the same row as ``tap_data`` at every
commit that the top's tap engine makes at TAPS = 2, but a slice can see
``tap_data`` change between the last load and the commit at its own ports,
so the register stays.

The moved registers have no reset, like the pipeline registers they
replace. Every output that they reach is masked by ``v`` or, for
``cap_data``, written only for qualified words.

Each rewritten unit is proved equal to its release 1.2 version, both in one
miter with the same inputs (``make equivalence``). Release 1.2's sources for
the proofs are copies generated from its commit, with their modules
renamed. Adder trees compared whole defeat the solvers, so the proofs are
split. Lemma runs show that every Booth parameter set in use adds up to the
signed product, and that each level of a carry-save tree keeps the total of
its words. The unit proofs then replace both by models that return any
split of the right total. A unit without held state starts from any state,
and its outputs must agree at the edge at which its pipeline has filled
(the third for the FFE, the second for the rotator and the fourth for the
gradient), which covers every later edge because the start is free. The
slice as a whole starts both versions from the same reset with
``test_mode`` low, since its unmatched pipeline registers would otherwise
feed different values into matched accumulators. The three units are cut
out of it and tied by what their own proofs show, and the taps,
accumulators, snapshots, delay lines and outputs must agree from the edge
by which each has filled. That the tree lemmas' level steps chain down to
two words is argued, not run, and ``test_mode`` high, in which the clock
gates load every cycle, is not proved.

Clocks
------

===========  ====================================  ========  ==========================================
clock        source                                period    domain
===========  ====================================  ========  ==========================================
dsp_clk      PLL, port at the middle of the west   941 ps    datapath, SRAMs, loop, taps, capture
cfg_clk      PLL divided by two, port beside it    1882 ps   AXI4-Lite and configuration registers
scan_clk     test port (south)                     10 ns     every scan flop, shift mode only
===========  ====================================  ========  ==========================================

cfg_clk is divided outside the block and its rising edges are aligned with
dsp_clk. No pair is asynchronous, and dsp_clk and cfg_clk are timed both ways
as a 2:1 pair. A cfg value is seen by two dsp edges, so every transfer from
cfg to dsp is a level or a toggle. A dsp event can fall between cfg edges, so
every event from dsp to cfg is held for at least two dsp cycles. The
crossings sit together in the north-east corner, where the cfg tree is built
to the same latency as the dsp tree. The one exception is the ``LOOP_FREQ``
read path below, which starts at the loop's integral registers at
mid-height.

``LOOP_FREQ`` is the one transfer from dsp to cfg that changes in every dsp
cycle. The cfg side samples the loop's integral directly at the read's
address handshake, which is allowed because the clocks are synchronous. The
path runs from the 24 integral registers (loop region, east strip at
mid-height) through the read-data selection to the 32 ``axi_rdata``
registers in the north-east corner. It is timed as a single-cycle path
between the pair, so its setup window is one dsp period (941 ps) from the
dsp edge between two cfg edges to the next cfg edge, and its hold check is
at the common edge. It needs no exception. The skew between the loop's and
cfg's clocks at its endpoints is held to the 100 ps block-wide limit, as at
every other crossing.

dsp_clk passes a clock mux (scan_clk in shift mode), a root buffer, and then
the regional clock gates. The regions are:

========= ===============================================================
region    contents
========= ===============================================================
slice0-3  one gate per slice, on its ``clk`` pin
io        align_reg, ovl_reg, the ``dec_data`` output register
loop      four-way sum, loop filter, phase accumulator, table, tap engine
capture   SRAM wrappers and the capture write controller
always-on in_reg, gate-enable registers, RUN sequencer, dsp side of every
          cfg handshake, reset synchronizers
========= ===============================================================

The gates, their enable registers and the sequencer sit beside the root. The
always-on branch is balanced to the leaves, because a register on the early
root clock would break the 100 ps block-wide skew. An enable then launches
about 500 ps after the port edge and is captured by its gate at the next edge,
about 90 ps after the port, which leaves about 450 ps for a few um of wire.
The trunk from the gates to the four slice clock pins (the middle of each
slice's west edge) is a balanced tree on M6 and M7, since those pins must lie
within 20 ps of each other. Insertion is budgeted at 300 ps from the port to a
slice pin and 250 ps inside a slice, against the 595 ps limit.

The top's tree is built by script. Each slice's trunk runs from its gate
through a buffer beside the gate, repeaters at most 60 um apart, and a buffer
beside the slice's clock pin, so that every long clock net feeds only buffers
and stays on M6 and M7.

Every clock with registers in the east strip (always-on, cfg, io, loop and
capture) reaches them over the same structure, placed from the floorplan. A
trunk runs from beside the root along the channel between slices 1 and 2 to a
spine midway between the SRAMs and the core's east edge, with a repeater at
most every 60 um. From the spine's middle a binary tree of three levels runs
up and down the spine to a tap at the middle of each eighth of the core's
height, so every tap is the same number of stages and the same wire length
from its gate, at every corner. The registers of each eighth, with those in
the channels within 30 um of the strip, hang on their clock's tap, and the
tree builder builds the tree below each tap. Each SRAM
gets a buffer beside its clock pin, fed from the capture spine one stage
above the tap of its eighth, so that it sees the edge ahead of the registers
that write it, which pays part of its 50 ps hold time. The west strip
registers get the same structure along a spine in the middle of that strip,
and only the registers in the channels are left to the tree builder's trees
from their gates.

Every slice pin, branch and east strip tap is then padded with buffers ahead
of it until its mean arrival comes within half a buffer of the target at SS
or at FF, whichever is reached first. The target at each corner is the
latest of the branches and of the slices' registers, which see their pin's
arrival plus the slice's own latency at that corner. Each SRAM is padded to
40 ps ahead of the target in the same way. On the extracted routed database,
a part that comes early at SS is slowed by moving the buffers that only it
uses to a slower Vt, which keeps placement and routing as they are. Its
target there is the later of the slices' registers and the median arrival of
the top's registers.

Port timing counts from the mean clock arrival at the block's registers, so
the budgets of the ports assume that the neighbouring blocks' registers are
clocked at the same insertion delay. The integration notes state that latency
for each corner.

The top is timed against the slice's timing views, a late and an early one
at each corner. The late view gives each clock-to-output its latest delay
and the early view that output's own earliest delay, both without on-chip
variation, which the top adds at 5% as for any cell. The input checks of
both views already hold the slice's own 5%, since a timer does not derate a
check. The top reads the late view for setup and the early one for hold.
Flat timing of both netlists reads the slices' own cells.

RUN sequence and regional gates
-------------------------------

The RUN bit starts and stops the datapath. The sequencer sees a RUN write at
the first dsp edge after its handshake, S. Setting RUN opens every regional
gate there, so the gated clocks run from S + 1, and in_reg takes
``adc_valid`` unmasked from S + 2. Clearing RUN masks ``adc_valid`` from the
first dsp edge after its handshake, X, and the sequencer closes every
regional gate 32 cycles later, once the pipeline and the gradient pipeline
have drained. The gated clocks take their last edge at X + 32.
``dec_valid`` is then low, so no stale word leaves while the gates are
closed. A tap sweep still under way then stops with the gates and finishes
after the next RUN set, each index with ``MU`` as it stands when it is
updated. A RUN that is set again during those 32 cycles cancels the close.

While RUN is clear, a memory read opens the capture gate for the read and
closes it 4 cycles after the read word is held. While the dsp reset is
asserted every gate is forced open, so that every region sees the reset. In
shift mode every gate is held open by its test enable.

The io gate only saves clock power. It has the same enable as the slices'
gates, and they close either 32 cycles after RUN is cleared, once the pipeline
has drained, or as a dsp reset ends with RUN clear, once the reset has cleared
the io region and the slices' qualifiers. The io region's valid bits and
output register are then zero and would take zero again. Only align_reg and
ovl_reg would take new samples, and the slices see them as one unqualified
word at the edge where the gates open again, which no output uses. No port
therefore shows whether the io clock runs while the gates are closed.

Resets
------

``dsp_rst_n`` and ``cfg_rst_n`` assert asynchronously at the pins. Each passes
a two-flop synchronizer in its own domain and then two more plain flops, so
both assertion and release are synchronous for every other register. The
asynchronous assertion therefore never reaches logic that keeps running. ASAP7
scan flops have no reset pin, so every other register uses the synchronized
reset synchronously. The slices receive a registered copy of the dsp reset.

The logic behind the AXI port's memory reads and arms, that is both sides of
the request crossing and the capture controller with its memories, takes the
dsp reset from one more plain flop, one dsp edge after the rest of the dsp
side (``access_reset``). The port chooses an access one cfg cycle, two dsp
cycles, before its handshake, and its readies are registered at cfg edges:
AXI4 allows no path from an input to an output, and a ready lowered at the
dsp edge between two cfg edges would leave 1 ps of the 941 ps to the next
cfg edge beside the 940 ps that the outside of the block is given. A reset
that the logic behind the port
already takes at the handshake edge must therefore be seen at the choosing
edge. The port reads the synchronizer's third flop (``access_reset_ahead``),
which is ``access_reset`` two dsp edges ahead, and holds a memory read or an
arm while it is asserted at the choosing edge. So no such access has its
handshake at an edge at which the logic behind it is in reset. The third
flop is read one dsp period after it samples the asynchronous assertion, as
the fourth flop reads it. A pin that falls in the dsp cycle that ends at
the choosing edge is not yet seen there: that access is accepted one edge
before the logic behind it takes the reset, and completed with SLVERR.

============ ===================================================== =================
reset        effect                                                minimum length
============ ===================================================== =================
dsp_rst_n    clears the datapath, loop, taps (to the identity),    8 dsp_clk cycles
             tap engine, capture controller and every cfg
             handshake; keeps the configuration registers
cfg_rst_n    clears the configuration registers, the AXI port and  4 cfg_clk cycles
             every cfg handshake; RUN clears with the
             configuration, so the datapath drains and stops as
             after a RUN clear, but it is not reset
============ ===================================================== =================

The request and acknowledge toggles of each handshake between the domains
are cleared by either reset, and the dsp side of each handshake is always-on, so a reset of one side alone
never loses or invents a transfer, even with the capture gate closed. No port
accepts a transfer while the logic behind it is in reset. During a dsp reset
the AXI port still serves the configuration registers, holds a new access to
a dsp-side resource (a memory read or an arm) until the reset ends, completes
one already accepted with SLVERR, and shows the reset in ``STATUS.DSP_RESET``.
An open memory read or arm ends with SLVERR when the port sees either the dsp
reset or ``access_reset``, because while the crossing clears, its acknowledge
can differ from the one the port has seen for one dsp cycle. During a cfg
reset the AXI port accepts nothing. The minimum lengths cover the five
synchronizing stages, the slices' registered copy, the forced opening of the
gates and one cycle of the other domain's clock.

Modes
-----

========= ===================== ==================================================
mode      test_mode, scan_en    clocks
========= ===================== ==================================================
func      0, 0                  dsp_clk and cfg_clk at their ports
shift     1, 1                  scan_clk on every flop through both clock muxes,
                                every gate held open
========= ===================== ==================================================

Each slice has four scan chains and the top four, so ``scan_in`` and
``scan_out`` are 20 bits at the top (chains 0 to 3 in the top, chains
``4k+4`` to ``4k+7`` in slice ``k``). No chain crosses a level, and no chain
ends on a synchronizer's first stage. In the slice's constraints the clock on
port ``clk`` is named dsp_clk in func and scan_clk in shift.

Floorplan
---------

The outline is a rectangle about 1.5 times as tall as it is wide, because a
wavelength's seven blocks stack north to south. The four slices form one
column in symbol order, slice 0 at the south, with channels of at most 12 um
between them. A slice takes ``smp_data`` on its west edge and has every other
signal on its east edge.

The west strip holds in_reg and align_reg, with the ``adc_data`` pins in
symbol order from south to north, so each slice's bus is taken at its own
height. ovl_reg sits at the south-west corner and the ``ovl_north_data``
driver at the north-west corner, and both buses use the same x positions. The
east strip holds the four SRAMs, each beside its own slice in orientation R0
with its pins (all on the macro's west edge) facing the slice, and room there
for hold buffers. The loop filter, the tap-update engine and the four-way sum
sit in the east strip at mid-height, the ``dec_data`` registers at the east
edge, and the AXI logic and crossings in the north-east corner.

Slices route on M1 to M5, with M1 and M2 rails and M5 straps as their supply
pins. A VDD and a VSS strap, 0.12 um wide and 0.072 um apart, repeat every
5.4 um, centred on the slice's core, so that neither edge is more than half
a pitch from a pair. The top routes signals up
to M7, over the slices on M6 and M7. Its grid runs M6 and M7 straps over
everything and M8 and M9 meshes, fed at VDD and VSS bumps at a 50 um pitch
per rail, each modelled as source points across its pad. No signal uses M8 or M9, so their straps are 2 um wide, the widest
that the rules allow, 6.25 um apart per rail. The bumps of each rail stand on
a 50 um square grid, with the rows of VDD and VSS alternating every 25 um,
centred on the die with every 16 um pad inside it; each pad covers two M9
straps of its rail, and each strap under it carries three source points 6 um
apart. An M5 macro grid joins the SRAMs' M4 rails to the M6 straps. The
top's grid keeps 1 um off each slice's east and west edges and 0.6 um off
its south and north edges, so that its M5 straps in the channels reach the
rails that lie about 1.05 um off those edges, and no point of an M2 rail
lies more than 8 um from a via (design review, D4). Each
SRAM counts 4 mW. The 3% drop limit is split into 2.5% for the top and 0.5%
for a slice.

Sizes
-----

The plan assumed 29,000 cells per slice and 13,000 in the top, at about
0.12 um2 per cell and 62% utilization. The first syntheses gave these counts
(ASAP7, slow corner, before placement):

============================ ===== =========== ========= ===================================
multipliers                  TAPS  slice cells top cells count
============================ ===== =========== ========= ===================================
plain                        3     69,815                flow synthesis (run r01)
Booth-coded                  3     59,931                quick count, RVT only, no delay target
Booth-coded                  2     44,302                quick count, RVT only, no delay target
Booth-coded                  2     45,374      14,297    flow synthesis (runs r02 and r03)
Booth-coded                  2     47,518      13,695    flow synthesis, prefix adders (r05)
============================ ===== =========== ========= ===================================

The datapath of a slice is mostly the 24 complex products of the FFE and the
24 of the gradients at TAPS = 3, and a third of each goes with the third tap.
TAPS = 2 comes nearest the planned 29,000 cells, so the block is built with
two taps. The reference model shows the same lock times and error-free
decoding with two taps on the stimulus channel, because its dispersion is
small and the polarization rotation needs only the main taps.

The outline follows from the slice. Its core is its cell area over 0.62, and
it is about 2.4 times as wide as it is tall, so that four slices stacked with
three channels, the west strip and the east strip (an SRAM is 16.7 um wide and
42 um tall) give a die about 1.5 times as tall as it is wide. With the counts
of run r05 the slice is 163.2 by 69.7 um and the die 212.6 by 318.9 um, with
channels of 10 um. The records
of the runs give the figures of each run.

Release 2.0 rebuilds the slice's arithmetic (Slice arithmetic and
registers) to recover area and power, with the function unchanged. Its
targets are a slice outline of at most 9,660 um2 and a full-load power of at
most 30.85 mW (TT, workload activity), 85% and 90% of release 1.2's 11,371
um2 and 34.28 mW. Each unit was synthesized alone with the slice's flow
settings (slow corner, before placement), release 1.2's RTL and the new
one (``make unit-report``):

==================== ====== ===== ======= ====== ===== =======
..                   release 1.2          release 2.0
-------------------- -------------------- --------------------
unit                 cells  flops um2     cells  flops um2
==================== ====== ===== ======= ====== ===== =======
FFE, one position    9,067  456   1,143.0 7,231  180   938.3
rotator, one         3,438  184   441.6   2,766  128   364.4
gradient             14,508 928   1,908.5 13,854 680   1,786.6
decision, one        546    46    62.0    546    46    62.0
accumulators         5,792  960   758.2   5,273  960   719.0
taps                 1,288  320   175.6   731    320   122.8
slice                47,489 4,548 6,409.7 42,436 3,636 5,687.4
==================== ====== ===== ======= ====== ===== =======

Units synthesized alone do not add up to the slice, which is synthesized
whole and shares logic across units. The slice row also lacks the 29
buffers and tie cells that the flow adds for OpenROAD (47,518 cells in run
r05), so the saving rests on the slice rows alone. The slice loses 11% of
its cell area and 20% of its flops, and the clock gates of the taps and
snapshots remove the hold multiplexers of 704 flops. With the scan flops'
larger cells the area to place falls from 6,740 to 5,965 um2 (trial a06),
and at 62% utilization that would give an outline of about 10,100 um2
(89%). The outline target needs 66% utilization, at which the slice is
149.0 by 63.7 um (9,493 um2, 83%). Utilization may rise above 62% only where
the slice's global routing at the higher figure has no overflow and no hot
spot along the sample bus at the west edge, with setup met, and where the
slice then routes without violations. At 66% the slice of trial a05 did all
three, with 13% of M2's and 3% of M3's gcells full at global routing
against 11% and 1% in release 1.2, so the slice is built at 66%. With the
clock gates the routed slice of trial a06 met both targets, at 9,493 um2
and 30.10 mW (83% and 88% of release 1.2's), with a drop of 0.29% on each
rail. The trials are in the record "Slice area recovery, trials a01 to
a07".

The prefix adders stay Kogge-Stone, because the default tree saves under 1%
of the slice's area at this delay target (1% at a01), which ABC sets more
than the adders do. Full adder cells (FAx1) for the adder trees were tried
on the rotator and made it 5% larger, because ABC maps the trees better
than fixed full adders with their inverted outputs.

The top is floorplanned again around the smaller slice by the same rules
(Floorplan), so its die shrinks as well, and its bumps, power grid and clock
trunks are laid out again by the same scripts. Around a06's slice the die is
196.8 by 295.1 um (58,071 um2, 86% of release 1.2's 67,791 um2) with
channels of 10.008 um (trial a07). The bump grid then has 12 rows instead
of 13, so 24 VDD and 24 VSS bumps against release 1.2's 28 and 24, and the
lists in the sign-off configurations are generated again from the new grid
(trial a08 built both levels with them).

Release 2.0 as built by its clean run r24 (record "Clean run r23 and trial
t10: the top's drop along the slices"), against release 1.2's clean run
r22:

============================== =============== ===============
figure                         release 1.2     release 2.0
============================== =============== ===============
slice cells after synthesis    47,518          42,518
slice scan flops               4,548           3,636
slice cell area after routing  7,343 um2       6,672 um2
slice outline                  163.2 x 69.7 um 149.0 x 63.7 um
                               (11,371 um2)    (9,493 um2)
slice full-load power (TT)     34.28 mW        30.10 mW
top cells after synthesis      13,777          13,777
top scan flops                 2,820           2,820
top die                        212.6 x 318.9   196.8 x 295.1
                               um (67,791 um2) um (58,071 um2)
top full-load power (TT)       177.6 mW        161.0 mW
VDD and VSS bumps              28 and 24       24 and 24
============================== =============== ===============

The top's cells after synthesis are those of the patched RTL, the same
netlist in both releases (13,695 before the patch), and its
power holds the four slices and the four SRAMs. The slice's 42,518 cells
after synthesis are 6,671.8 um2 of cells after routing, 74.2% of its core
(66% at the floorplan).

The outline and power targets are the release's own and are not among
the sign-off limits. They are read from sign-off's ``die_area_um2`` and
``power_mw`` of walnut_slice. Power is the sign-off figure at TT with the
workload's activity from zero-delay gate-level simulation, as for release
1.2. It counts no glitches, and the deeper adder trees of stages 4, 7, 10,
12 and 13 glitch more than release 1.2's registered products, so the
saving in silicon may be smaller than the figures show.

RTL freeze
----------

The RTL is frozen at commit 28284b6, the last change to ``rtl/``, with
TAPS = 2. The outline at freeze follows from the synthesis of that RTL
(47,518 slice cells, 6,740 um2 of cell area once the flops are swapped
for scan flops). At 62% utilization the slice core is 10,873 um2, 161.1 by
67.5 um, and with a margin of 1.08 um on each side the slice is 163.2 by
69.7 um. Four slices with three channels of 10 um and margins of 4 um at the
south and north give a core 316.7 um tall and a die 318.9 um tall. The die
is then 212.6 um wide, 1.5 times less, which leaves the west strip of 8 um,
the slice, a gap of 6 um, the SRAM (16.7 um) and an east margin of 16.5 um.

After freeze an RTL change needs a reason from a report, a review or a
failing test, and the record of the run that calls for it goes into
``runs/``.

Release 2.0 changes the slice's RTL alone (Slice arithmetic and registers).
The top's RTL and its ``LOOP_FREQ`` patch stay those of release 1.2, and the
ECO is applied to the top built around the new slice. Release 1.2's layouts
are rebuilt by ``make signoff`` at its commit, and the section Release 1.2
as an ECO describes that build. Release 2.0's RTL is frozen at commit
c23a153, that of its clean run r24.

Release 1.2 as an ECO
---------------------

``LOOP_FREQ`` came after hand-off, so it is made as an ECO on the signed-off
top of release 1.1 and not by a new build. The frozen RTL, testbench, model
and scripts stay as they are, so that ``make`` still builds release 1.1's
layouts, which are the ECO's start. The RTL, model and testbench changes are
patches in ``eco/``, and make applies them to a copy of the sources in
``build/eco``. The slice is not touched, and its GDS and views stay those of
release 1.1.

The RTL change adds one entry to the read-data selection of ``walnut_rx_axi``
and a 24-bit output of ``walnut_rx_loop``. No register is added. In release
1.1 address 0x0018 falls in the default entry and reads 0, so the new read
data of each ``axi_rdata`` register is its old next state ORed with one new
term::

    load    = READ_ACCEPT state and araddr[13:2] = 6 and not cfg reset
              and not dsp_reset
    D'[k]   = D[k] or (load and I[min(k, 23)])

The cfg reset must be in the term, because it clears ``axi_rdata`` in
whatever state it finds the port.

Equivalence with the resynthesized netlist compares each register's next
state in every state of the other registers, one-hot codes of the port's
state machine or not. Synthesis builds the READ_ACCEPT branch of
``axi_rdata`` so that it gives way to ACCESS and READ_RESPONSE, the two other
states that load the register, so the patch's READ_ACCEPT is the state bit of
READ_ACCEPT with those two bits clear. The two sets of states differ only in
codes that the state machine never reaches, but a patch on the state bit
alone failed equivalence on all 32 registers (trial e02).

The patch is thus a decode of the address, state and resets (seven gates
and a buffer), one gate for each of the 24 integral bits, and one OR gate in
front of each of the 32 data registers, 64 cells in all. The resynthesized
netlist of the patched RTL is the reference, and equivalence between it and
the ECO'd layout, register by register, proves the patch. Copying the
resynthesized fan-in cones of the 32 data registers would bring in 296 cells
that release 1.1 does not already have (356 in all), for the same function.

The ECO runs on the routed top in these stages, each of which saves its
database:

================= =============================================================
stage             work
================= =============================================================
func_eco          fill taken out; patch cells placed in free sites beside the
                  start cells they serve, with every start cell fixed; global
                  routing of the nets of the patch cells
func_eco_route    detailed routing of those nets
func_eco_repair   slew, capacitance, setup and hold repaired on the extracted
                  wires, with start cells and their nets held as dont_touch;
                  what changed is routed again
final             fill, extraction, reports, GDS and views, as for release 1.1
================= =============================================================

Each start signal that the patch reads is taken from the net of its buffer
tree whose driver lies nearest the patch cell, so that no start net gains a
long branch. For the same reason the dsp reset joins the decode beside the
integral registers, where its tree already runs, and one gate for each
integral bit sits beside its register.

The targets of the ECO are at most 200 added cells (patch, repeaters and hold
buffers together, fill and tap cells not counted), at most 2% of the top's
20,355 signal nets rerouted (407, counting new nets and every start net whose
wires change), no start cell moved or removed (fill aside, which is removed
and placed again), the clock tree, ports, pins, outline and the M8 and M9
power layers unchanged, and every target of release 1.1 met on the ECO'd
database. Its sign-off configuration, ``signoff/walnut_rx_eco.toml``, holds
the same limits and a ``[frozen]`` table whose start is the top's final
database of the same build.

Release 2.0 applies the same patch to the top built around the new slice.
``flow/func_eco.tcl`` finds every start cell and net by its name in the new
database, reads the one-hot state codes again from both syntheses' logs, and
places each patch cell beside the start cell that it serves, so nothing in
it depends on coordinates; the detail picture of the patch is framed on the
patch's own cells. The top's netlist and the patched one are release 1.2's
byte for byte. The start is release 2.0's top before the ECO, and the net
budget is 2% of its 20,672 signal nets, 413 (trial a08).
