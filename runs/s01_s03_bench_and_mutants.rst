Bench and mutants
=================

Runs s01 to s06 were ``signoff run signoff/walnut_rx.toml`` with ``--only``
on the sources alone.

Run s01 (``--only lock,design,bench``, commit 683a692) passed all eleven bench
runs in 56 s, build included, with ``bench_bits_per_cycle = 32`` from the
workload run. Earlier, in the testbench's own runs, the reset runs had found
three faults in the top: the AXI ready outputs could complete a handshake in
the cycle the cfg reset took effect, a dsp reset let one more capture word be
written than it counted, and the capture status was cleared by a dsp reset
alone. The first two were fixed in the RTL, and the third was settled in the
interface description (a dsp reset alone keeps the status).

Run s02 (``--only mutants``) stopped before drawing a mutant::

    error run: with no mutant on, run test=workload of walnut_rx_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL (2908 errors), after:
    ERROR cycle 210 (198000): value: workload word 93 dec_data ffffffff, ...

Word 93 is the first to use taps from the engine. Reading one module at a
time through the same front end (read_slang) showed that only the tap engine
differed from Verilator, and a two-copy simulation of that module alone showed
the loaded taps of index 1 wrong. The master taps were one wide vector written
and read through computed part-selects, which that front end mapped wrongly.
The rows are now separate registers picked by plain muxes (commit 0820ed2).
The flow's synthesis reads the RTL with the same front end, so the placed
netlists of r03 and r04 carried the same fault.

Run s03 (``--only mutants``, commit 0820ed2) passed both bars in 394 s with
four survivors:

============================================== ============================================
survivor                                       answer
============================================== ============================================
u_sram3.read_pending stuck at 1                the SRAM model held its output, so the
                                               wrapper's hold register could not be seen
slicer error saturation (``difference[8]``)    no case drove the error past 31
u_slice3 snapshot of XY imaginary inverted     the XY imaginary taps stay near zero
u_sequencer.io_enable stuck at 1               the io gate only saves power
============================================== ============================================

Run s04 (``--only mutants``, commit 5a1427a) came after two better tests.
The project's SRAM model now shows the read word only in the cycle after the
read, and the last read word inverted in every other cycle, as the real macro
gives no held output. A new run, ``+test=adapt``, plays two more cases: swing,
whose polarization rotation has a 90 degree phase (so the cross taps are
clearly complex) and whose input steps up twice part-way through (so the error
saturates until the taps adapt), and gains, with KP 8, KI 3, MU 3 and a period
of 40. Both are checked word by word against the reference model. The run
caught survivors 22 and 91, and showed a new one in the tap engine, which had
been rewritten since s03: bit 3 of a slice's gradient stuck at 1 in the
four-way sum. That bias stays below one tap step for hundreds of updates and
changes no decoded bit in any case.

Run s05 (commit a86c5ab) answers it. The period run now arms an equalized
capture near the end of period_0 (period 0, MU 0) and compares the 256 words
with the model, and the bias shows there in the equalized symbols before it
reaches a bit.

Run s06 was the same check for walnut_slice, whose mutants are drawn from the
slice RTL alone and tested through the top's bench.

===== ========== ================ ======================= ====================
run   level      commit           all (bar 85%)           control (bar 70%)
===== ========== ================ ======================= ====================
s03   top        0820ed2          pass, 2 survivors       pass, 2 survivors
s04   top        5a1427a          28 of 30                19 of 20
s05   top        a86c5ab          pass, 1 survivor        pass, 1 survivor
s06   slice      a86c5ab          pass, 2 survivors       pass, 1 survivor
===== ========== ================ ======================= ====================

The survivors left, and why no test catches them:

* ``u_sram3.read_pending`` stuck at 1 (top). Every memory access starts on
  the dsp edge after a cfg edge and takes an even number of edges, so the cfg
  side always takes the held word at the edge after it is held. A stuck
  ``read_pending`` only changes the held word after that edge, and nothing
  reads it before the next read. With the hold register removed altogether
  the capture, workload and reset runs fail, so the register itself is tested.
* ``u_sequencer.io_enable`` stuck at 1 (top). The io region only ever carries
  qualified words to the ports, every gate opens two cycles before
  ``adc_valid`` is unmasked, and ``dec_data`` is zero while ``dec_valid`` is
  low. The gate only saves clock power, which no port shows.
* ``grad_index`` bit 1 stuck at 0 (slice). With two taps the top only ever
  asks for index 0 or 1, so the slice's answer to index 2 or 3 is never read.
* ``shadow_tap[1]`` load condition inverted (slice). ``tap_data`` holds its
  last value after the load of index 1 and until the commit, so a shadow that
  loads in every other cycle still holds the right taps at the commit.
* The rotator's low saturation of ``z.re`` (slice). It needs an equalizer
  output above about 128, which the 6-bit input reaches only with the taps
  near twice unity and a full-scale input. The swing case steps the input up
  twice, which saturates the error but not ``z``.

The first four cannot be reached from the block's ports and are listed as
weaknesses of the slice-level draw. The last could be reached by a stronger
step, which is open.
