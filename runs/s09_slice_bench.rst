Bench of the slice alone
========================

walnut_slice is judged by the top's bench, which reaches it only through
walnut_rx's ports. Two of its mutants survived every run up to s08b for that
reason (see the record Mutant survivors): bit 1 of ``grad_index_q`` stuck at
0 (survivor 7), and the load condition of the shadow register of index 1
inverted (survivor 102). The top asks only for indices 0 and 1, and keeps
index 1's row on ``tap_data`` from its load until the commit, so neither
mutant changes anything that walnut_rx shows. At the slice's own ports both
are easy to see, so we gave the slice a testbench of its own,
``tb/walnut_slice_tb.sv``, as an ``[[extra_bench]]`` in
``signoff/walnut_slice.toml``.

The bench
---------

The testbench drives every port of the slice directly, with the clock at
the period that signoff appends (0.941 ns), ``rst_n`` low for 8 cycles, and
``scan_en`` and ``test_mode`` held at 0. It holds one window of four symbols
on ``smp_data`` for the whole run, so every qualified word gives the same
result, and a snapshot is simply the number of words since the last one times
the gradient of one word. The expected values come from a short reference of
the arithmetic in the specification (Equalizer, Phase rotator, Slicer, decoder
and error, Phase detector, Tap adaptation) and from the boundary timing in the
interface description (Partition ports).

================= ================================================================
port              checked
================= ================================================================
``dec_valid``     equals ``smp_valid`` of 8 cycles before, in every cycle
``dec_data``      the reference's decoded bits while ``dec_valid`` is high, else 0
``perr_data``     the reference's sum of the four phase errors, else 0
``cap_data``      ``z`` of the settled word, then the raw samples of symbols 2k
                  and 2k+1 with ``cap_raw`` high
``grad_data``     after each snapshot, the expected sums at indices 0 and 1, and
                  zero at 2 and 3
================= ================================================================

A run takes 156 ns (about 166 cycles) and goes through these steps:

#. Reset, then read all four indices, which must be zero.
#. 20 words on the reset taps, a snapshot and a read of all four indices.
#. Index 0 and index 1 are loaded with two different rows in consecutive
   cycles, and ``tap_data`` then returns to zero. Six words follow, which must
   still use the reset taps.
#. A commit, 20 words on the loaded taps, a snapshot and a read.

The two runs differ in the rotator's phase, given as a table entry:
``+phase=0`` (cosine 255, sine 0) and ``+phase=24`` (cosine 212, sine 142).

Survivor 7 shows in step 2 and again in step 4. The slice must answer zero
for indices 2 and 3, and the mutant answers with the snapshot of index 0 or 1.
Survivor 102 shows from step 4 on. With its condition inverted, the shadow
register of index 1 takes ``tap_data`` in every cycle except the one in which
index 1 is loaded. It therefore holds index 0's row after step 3's first load,
keeps it through the load of index 1, and takes the zero row one cycle later.
The commit then leaves tap 1 at zero, the FFE output is too small to leave
the centre level, and every decoded bit is 1.

To see the bench fail, we built it by hand with Verilator (``--binary
--timing``) against copies of the RTL in a scratch folder, one with
``grad_index_q <= {1'b0, grad_index[0]};`` in ``walnut_slice.v`` (survivor 7)
and one with the load condition inverted for ``tap == 1`` in
``walnut_slice_taps.v`` (survivor 102). Both failed in both runs, and the
unchanged RTL passed. The first lines of ``+phase=0``::

    ERROR cycle 74: reset taps: grad_data of index 2 is fffe48ffed40fff218001770fffb78fff4c00001900004b0, expected 000000000000000000000000000000000000000000000000
    BENCH FAIL (4 errors)

    ERROR cycle 120: dec_data ff perr_data 000, expected de and 000
    BENCH FAIL (23 errors)

Run s09
-------

Run s09 was made on commit 14ca28a with the new testbench and configuration
entry added. Each of these commands had its own
``--out`` folder under ``build/``::

    signoff run signoff/walnut_slice.toml --only design,bench -j 3
    signoff run signoff/walnut_slice.toml --only mutants -j 3
    signoff run signoff/walnut_slice.toml --only coverage -j 3

The bench check passed its 15 items in 52 s. It runs only the design's own
bench (the twelve runs of ``walnut_rx_tb``), because an extra bench counts
for the mutants and coverage checks alone. The mutants check passed in 127 s
(152 s in s08b), and both survivors are now caught by the run ``phase=0`` of
the new bench::

    7,all,caught,walnut_slice_tb.phase=0,"rtl/walnut_slice.v:68: grad_index_q[1] stuck at 0 ..."
    102,control,caught,walnut_slice_tb.phase=0,"rtl/walnut_slice_taps.v:34: 'tap_load && tap_index == INDEX' inverted ..."
    note: all: 96.7% by the design's own bench alone, which is what binds at a release
    note: control: 95.0% by the design's own bench alone, which is what binds at a release

The other 48 mutants were caught by the top's bench, as before. The two runs
of the new bench each took 0.001 s of simulation, against 0.83 s for the top's
twelve runs together in the bench check. Coverage passed in 68 s with every
line and branch covered, as in s07.

================================ ====================== ======================
figure                           before                 s09
================================ ====================== ======================
slice mutants, all (bar 26)      29 of 30 (s08b)        30 of 30
slice mutants, control (bar 14)  19 of 20 (s08b)        20 of 20
slice lines                      123 of 123 (s07)       123 of 123
slice branches                   59 of 59 (s07)         59 of 59
================================ ====================== ======================

Not done
--------

At a release only the design's own bench counts, so there the slice stays at
29 of 30 and 19 of 20, which still passes both bars. The gate-level
simulation check runs the design's own bench only (its run with the new entry,
on the slice netlists of run r07, passed 24 of 24 items in 238 s), so the new
bench has not been run on a netlist. The top's mutants (survivors 15 and 108)
were not run again, since nothing that they read has changed.
