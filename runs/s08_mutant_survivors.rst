Mutant survivors
================

Since run s07 the mutants check has passed at both levels with the same two
survivors at each. We looked at each of the four to find a test that catches
it, and found that none can: with two taps and within the interface's rules
for clocks, resets and the AXI port, none of them changes anything at
walnut_rx's ports. The reasons are given below from the RTL, and each was
checked with a proof. No bench change was made, and the specification now
says of each piece of logic whether it serves the function at TAPS = 2.

Runs s08a and s08b were ``signoff run signoff/<level>.toml --only mutants
-j 3 --out build/mutants_a_<level>`` on the sources of commit cc54609 (the
RTL, bench and cases are unchanged since). Both passed their bars, in 538 s
(top) and 152 s (slice), with these survivors::

    note: survivor 15 (all): rtl/walnut_sram.v:26: u_capture.u_sram3.read_pending stuck at 1
    note: survivor 108 (control): rtl/walnut_rx_sequencer.v:45: u_sequencer.io_enable stuck at 1
    note: survivor 7 (all): rtl/walnut_slice.v:68: grad_index_q[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 2)
    note: survivor 102 (control): rtl/walnut_slice_taps.v:34: 'tap_load && tap_index == INDEX' inverted as
        the condition of 'value <= tap_data;', in the logic of u_taps.shadow_tap[1].value

The slice's mutants are judged by the top's bench (``designs/walnut_slice.json``
runs ``walnut_rx_tb`` with the slice as ``dut.u_slice0``), so for them too a
test can only drive walnut_rx's ports. The check's own proofs left all four
undecided within their limits.

Why no test catches them
------------------------

``grad_index`` bit 1 (slice, 7). The tap engine sets ``grad_index`` to
``step - 1`` in sweep steps 1 and 2 and to 0 in every other step and in reset,
so with two taps it asks only for index 0 or 1, and bit 1 is 0 from the first
edge on. The mutant holds ``grad_index_q[1]`` of the slice at 0, which it
already is. At the slice's own ports an index of 2 or 3 would show it, since
the read port answers zero for an index without taps and the mutant answers
with the snapshot of index 0 or 1. walnut_rx never drives such an index. Index 2 exists
only at TAPS = 3, where the engine asks for it in step 3, and index 3 never.

``shadow_tap[1]`` load condition (slice, 102). Inverted, the shadow register
of index 1 takes ``tap_data`` in every cycle but the one in which index 1 is
loaded. In the engine's sweep steps, the slices load index 0 at the end of
step 10 and index 1 at the end of step 11, and commit at the end of step 18
(``Ts + 16``). The engine writes ``tap_data`` only in steps 8 and 9 (row 0,
then row 1), so the slices hold row 1 on their ``tap_data`` register from
step 11 until the next sweep. The mutant's shadow takes row 0 at the end of
step 10, keeps it through the load of index 1, and takes row 1 at the end of
step 12, six edges before the commit. A commit only comes at the end of a
sweep that has run from step 0, so both loads always precede it. After a
reset the mutant's shadow holds ``tap_data`` instead of the identity, but no
commit comes before the next sweep has loaded both rows. The engine and the
slices are gated by enables with the same input, so they stop and start at
the same edges. At TAPS = 3 index 2 is loaded at the end of step 12, after
index 1, and the mutant would commit row 2 as index 1.

``read_pending`` of ``u_sram3`` (top, 15). Stuck at 1, the wrapper takes the
macro's output at every capture edge, not only after a read, so the held word
changes one edge after it is held (to the last word inverted, in the project's
model of the macro). Counting dsp edges from the cfg edge at which the cfg side
toggles its request (edge 0), the dsp side starts the access at edge 1, reads
the macro at edge 2, and holds the word and toggles the acknowledge at edge 3,
between cfg edges. The AXI port sees the acknowledge at the next cfg edge,
edge 4, and takes the word there, before the mutant's change at that same
edge can reach it. An access takes six dsp edges, so a request that waits for
the one before starts with the same parity. Either reset clears both
toggles, and the dsp reset, which can end at any dsp edge, lasts at least two
cycles after its synchronizer and so always covers a cfg edge. Only a cfg_clk
that left its 2:1 relation to dsp_clk could take the word later.

``io_enable`` (top, 108). Stuck at 1, the io region's clock keeps running
while the other gates are closed. ``io_enable`` has the same input as the
slices' enables, so the io region and the slices stop and start together.
The gates close either 32 cycles after RUN is cleared, once the pipeline has
drained, or as a dsp reset ends with RUN clear, once the reset has cleared
the io registers and the slices' qualifiers (the slices take the reset two
edges later, well within its 8 cycles). In both cases ``align_valid``,
``smp_valid``, ``dec_valid`` and ``dec_data`` are zero and would take zero
again. Only ``align_reg`` and ``ovl_reg`` take new samples, and the slices
take them at the edge where the gates open again as a word with ``smp_valid``
low, which no output uses. The gate only saves clock power.

Proofs
------

Each proof is a SymbiYosys harness (``abc pdr``, multiclock) around the RTL
modules of the logic involved, unchanged, with a power-up reset of 10 to 12
dsp cycles and every other input free in every cycle. The harnesses are in
``tests/formal/``, and ``tests/formal/run.sh`` runs the three proofs and the
four variants below that must fail. In run f01 the proofs passed and the
variants failed (about 20 minutes on a loaded machine). The variants were
then folded into the proofs' harnesses as defines (``SANITY``, ``STRETCH``,
``TAPS3``, ``UNMUTATED``), and run f02 ran the four variants (each failed on
its assertion), proof B and C, proof A and the unmutated TAPS = 3 check (which
passed) again. A few lines are copied from the RTL where the module
that holds them is too large to include or holds the mutant (the slice's
boundary registers, the SRAM wrapper's register, the capture controller's
memory enables), and each copy names its source.

=========== =================================================== ================================== ===========
proof       logic, and what must agree                          bounds on the inputs               result
=========== =================================================== ================================== ===========
A           reset synchronizers, sequencer, capture gate,       cfg_clk is dsp_clk divided by two  pass, 262 s
            crossing, capture controller, two AXI ports that    with aligned edges; any reset
            read slice 3's wrapper as written and as the        pulses; the macro returns any word
            mutant; every AXI output                            on a read
B and C     reset synchronizer, sequencer, slice and loop       any reset pulses; the engine's     pass, 56 s
            gates, tap engine, the slice's control boundary     ``rounded`` is any value, cut from
            registers, the slice's tap registers as written     its arithmetic
            and as the mutant; the active taps, and
            ``grad_index[1]`` must be 0
D           reset synchronizer, sequencer, gates, input and     dsp_rst_n low for at least 8       pass, 91 s
            output registers gated and ungated, the slices'     cycles; the slices' decided bits
            qualifier and ``dec_data`` register; the ports and  are any value
            qualifiers, and the samples of a qualified word
=========== =================================================== ================================== ===========

A is ``read_pending``, B the ``shadow_tap[1]`` condition and C ``grad_index``
bit 1 (one harness), D ``io_enable``.

In B and D the data buses carry one free bit on every line. Each bit of a tap
value and of a sample takes its own path under controls that no data bit
reaches, so this covers every value. D stops at the slices' qualifiers, and
rests on the specification's rule that an unqualified word reaches no output.

Each harness fails where it should. With ``read_pending`` stuck at 0 in
place of the mutant, A fails on the first read. With one cfg_clk cycle
stretched to three dsp cycles, which the interface does not allow, A's
mutant answers a read with the inverted word (bounded check, step 71 of the
global clock). B fails when its second copy loads index 1's register at the
load of index 0, and at TAPS = 3 (with ``walnut_config.vh`` set to 3 in the
harness) B's mutant differs while the unchanged copy passes 120 steps. D
without the minimum reset length finds a difference after an internal reset
of two cycles.

Differential runs
-----------------

A random harness, built on the mutants check's own builds and therefore not
kept in the repository, drove those builds
of the mutated RTL within the interface's rules: traffic with gaps and idle
spells, overlap from the stack or random, RUN set and cleared at random,
TAP_PERIOD from 0 to 1023 (mostly short), MU from 0 to 10, arms, memory reads
of every slice with random ready delays, and dsp and cfg resets of at least
their minimum length at random times. Every port was folded into a hash in
every cycle. Twelve seeds gave 4.4 million cycles, 1.78 million decoded words,
15,715 memory reads answered OKAY (9,819 of slice 3), 6,151 refused, 8,641
arms, 1,667 dsp and 561 cfg resets. The hashes of all four survivors equalled
the unmutated RTL's in every run, while seven caught mutants run on the first
two seeds (top 8, 20, 93 and 105, slice 99, 101 and 107) differed within the
first 10,000 cycles.

Results
-------

========== ======= ======== ======================= =======================
run        level   commit   all (bar 85%)           control (bar 70%)
========== ======= ======== ======================= =======================
s07        top     fe25dcf  29 of 30                19 of 20
s07        slice   fe25dcf  29 of 30                19 of 20
s08a       top     cc54609  29 of 30 (96.7%)        19 of 20 (95%)
s08b       slice   cc54609  29 of 30 (96.7%)        19 of 20 (95%)
========== ======= ======== ======================= =======================

No test was added, so there is no later run and these figures stand. CI's
time is unchanged, and the bench keeps its twelve runs, the most that the
sign-off allows.

The specification now says in its tap adaptation section that bit 1 of
``grad_index`` and the shadow register of index 1 serve the function only at
TAPS = 3, in its capture section that holding the read word past the edge at
which the port takes it serves no read, and in its RUN sequence section that
the io gate only saves clock power. The interface gives the slice's answer to
an index without taps (zero).

A bench of the slice alone, which catches 7 and 102, came later (record
Bench of the slice alone, run s09). The gate-level simulations and coverage
were not run again here, since nothing they read had changed.

Release 2.0's survivors (run f05)
---------------------------------

Release 2.0 rebuilt the slice's taps with a clock gate on each register set
(the specification, Slice arithmetic and registers), so the mutants check
draws different faults there. The release runs v13 (walnut_slice) and v14
(walnut_rx_eco) on the clean run r24's build left these survivors, and
r24's own sign-off runs the same ones::

    note: survivor 15 (all): ../build_r24/eco/rtl/walnut_sram.v:26: u_capture.u_sram3.read_pending stuck at 1
    note: survivor 26 (all): ../build_r24/eco/rtl/walnut_slice_booth.v:51: u_slice0.lane[0].u_rotator.symbol[0].component[1].multiply[0].u_booth.recode[4].magnitude[6] stuck at 0 (Yosys's $or, pin Y, bit 6 of 10)
    note: survivor 101 (control): ../build_r24/eco/rtl/walnut_slice_taps.v:37: '!rst_n' inverted, in the logic of u_slice3.u_taps.shadow_tap[1].u_gate.enable
    note: survivor 107 (control): ../build_r24/eco/rtl/walnut_rx_sequencer.v:45: u_sequencer.io_enable stuck at 1
    note: survivor 8 (all): rtl/walnut_slice.v:68: grad_index_q[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 2)
    note: survivor 95 (control): rtl/walnut_slice_taps.v:37: 'tap_index == INDEX' stuck at 1, in the logic of u_taps.shadow_tap[1].u_gate.enable
    note: survivor 107 (control): rtl/walnut_slice_taps.v:37: 'tap_index == INDEX' stuck at 1 in 'tap_load && tap_index == INDEX', in the logic of u_taps.shadow_tap[1].u_gate.enable

The first four are the top's (v14), the last three the slice's (v13).
Four of the seven are faults of release 1.2 in new places, and the top's
RTL is release 1.2's:

- Top 15 is release 1.2's top survivor 15, and top 107 its survivor 108
  (``io_enable``): proofs A and D.
- Slice 8 is release 1.2's slice survivor 7 (``grad_index`` bit 1): proof
  C.
- Slice 95 and 107 are one fault drawn twice: shadow tap 1's gate opens at
  the load of either index. Shadow tap 1 then takes row 0 at the end of
  step 10 and row 1 at the end of step 11, so it holds row 1 from before
  the commit, as written. Proof B, whose mutant copy is now release 2.0's
  register set with this enable.
- Top 101 opens slice 3's shadow tap 1 gate in every cycle out of reset,
  and in reset only at a load of index 1, which the reset excludes. Shadow
  tap 1 then follows ``tap_data_q``, which holds row 1 from step 11 until
  the next sweep and so at the commit (see shadow_tap[1] load condition
  above), and after a reset it holds an old value where the design holds
  the identity, but no commit comes before a sweep has loaded both rows.
  Proof B with ``MUT101``.
- Top 26 holds bit 6 of the top Booth digit's magnitude at 0 in one
  product of slice 0's first rotator. That digit is nonzero only when the
  rotator's 10-bit input ``y`` has a magnitude of 128 or more, and the bit
  then carries bit 6 or bit 5 of the cosine. The mutants check saw no
  difference in any bench run, so the bench does not bring such an input
  to that product with the bit set. Nothing keeps the ports from doing so,
  so this is a miss of the bench; no proof was tried. The testbench is
  locked for release 2.0, so no test was added: a case that drives the
  equalized samples of slice 0 to the top of their range would be the
  better test.

Proof B's harness was written for release 1.2's tap registers, and
``tests/formal/run.sh`` failed on release 2.0's RTL (run f04 at commit
1d4ec70): ``walnut_slice_taps`` gained a ``test_mode`` input, which the
harness left undriven, so copy A's gates could open in any cycle. Copy A
now ties ``test_mode`` low, as the functional mode holds it, and copy B is
release 2.0's register set with the mutant's gate enable chosen by a
define: the index compare stuck at 1 (default), ``MUT101``, the load of
index 0 (``SANITY``) or as written (``UNMUTATED``). The proofs cover the
functional mode only.

Run f05 ran ``tests/formal/run.sh`` at commit 6483f83's sources, with
``proof_taps_101`` (proof B with ``MUT101``) and ``taps3_run_101`` (the
same at TAPS = 3, which must fail) added to its list; ``taps3_base`` (as
written at TAPS = 3, bounded to 120 steps, which must pass) was then run
alone with ``sby`` and added to the list too:

================== ========= ================= ==========
harness            expected  result            time
================== ========= ================= ==========
proof_sram (A)     PASS      PASS              223 s
proof_taps (B, C)  PASS      PASS              136 s
proof_taps_101     PASS      PASS              22 s
proof_io (D)       PASS      PASS              49 s
taps3_base         PASS      PASS (120 steps)  under 1 s
sanity_sram        FAIL      FAIL, step 69     9 s
stretch_sram       FAIL      FAIL, step 71     9 s
sanity_taps        FAIL      FAIL, step 75     2 s
taps3_run          FAIL      FAIL, step 75     2 s
taps3_run_101      FAIL      FAIL, step 75     2 s
================== ========= ================= ==========

``taps3_base`` passes in under a second because its two copies are the
same logic and Yosys merges them; it shows that the TAPS = 3 harness does
not fail by itself. Neither the mutants check nor the bench was run again
here, since the RTL, bench and cases are unchanged.
