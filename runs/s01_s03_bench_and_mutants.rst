Bench and mutants
=================

Runs s01 to s03 were ``signoff run signoff/walnut_rx.toml`` with ``--only``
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

The first three get better tests: a macro model whose output is not held after
the read cycle, and a case whose input level steps up and whose polarization
rotation has a phase term. The io gate's enable is seen at no port, because
the io region only holds qualified words and dec_data is zero while dec_valid
is low, so that survivor stays listed.
