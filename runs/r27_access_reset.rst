AXI port: memory reads and arms around a dsp reset, and run r27
===============================================================

The fault
---------

The AXI port accepted a memory read or an arm at an edge at which the logic
behind it was already in reset. The idle port chooses an access at a cfg
edge and registers its ready there, so the handshake comes at the next cfg
edge, two dsp edges later. It held a memory read or an arm only when the
dsp reset was already asserted at the choosing edge. With ``axi_arvalid``
presented after cfg edge 400 and ``dsp_rst_n`` falling 283 ps after dsp
edge 400, the dsp reset was still low at the choosing edge 402, the dsp side
took the reset at 403 and the handshake came at 404, into logic in reset,
and the read was answered SLVERR. An arm behaved the same, and so did both
with the pin falling one dsp cycle later, when the handshake fell on the
very edge at which the dsp side took the reset.

What the port can see
---------------------

A pin that falls in the dsp cycle that ends at the choosing edge is first
sampled at that edge, by the synchronizer's third flop, so no register of
the port can know of it there. The readies must stay registered at cfg
edges: AXI4 allows no combinational path from an input to an output, and a
ready lowered from a dsp register at the dsp edge between two cfg edges
would have 941 ps to the next cfg edge, of which the constraints give 940 ps
to the outside of the block (the specification's AXI budget). A reset that
the logic behind the port takes at the handshake edge must therefore have
reached the synchronizer two dsp edges earlier, and with the dsp side
taking the reset at the third edge after the pin falls, that is not so for
a pin that falls in the choosing edge's own dsp cycle.

The repair
----------

The logic behind a memory read or an arm, both sides of the request
crossing and the capture controller with its memories, now takes the dsp
reset from a fifth flop of the synchronizer (``access_reset``), one dsp edge
after the rest of the dsp side: from the fourth dsp edge after the pin falls
through the fifth after it rises. The port holds a memory read or an arm
while the third flop (``access_reset_ahead``), which is ``access_reset`` two
dsp edges ahead, is asserted at the choosing edge, so no such handshake
falls on an edge at which the logic behind it is in reset (commit 486dd13).
The rest of the dsp side, ``STATUS.DSP_RESET``, ``LOOP_FREQ``'s mask and the
ECO's patch keep the fourth flop. A pin that falls in the choosing edge's own
dsp cycle, or later, still lets the access through, at the third dsp edge
after the fall at the latest and before the logic behind it takes the
reset, and the access is answered SLVERR.

The formal proof of SRAM 3's survivor, whose harness puts no bound on the
reset pulse, then failed: with a dsp reset of one or two cycles, the
crossing's two sides cleared at different edges while the port's dsp reset
was already low, and the port answered OKAY to a read that was never
performed. An open access now ends with SLVERR on either reset (commit
ed02f7d), and the proof passes.

The first top of this run stopped in the clock tree stage: after the strip
trees, the io gate kept one register outside the strips, which the tree
builder hung straight on the gate, and the padding step took that
register's clock pin for the start of a buffer tree. Such a register now
gets a leaf buffer of its own (commit a4b373a).

The test
--------

``eco/resets_held_access_bench.patch`` adds ``test_held_access``, which the
``reset_dsp`` run calls after its own test. With RUN set, known words in
the memories and no capture busy, it presents a memory read and then an arm
to the idle port, with ``dsp_rst_n`` falling in each dsp cycle from the one
that ends two edges before the choosing edge to the one that ends at the
handshake, for the minimum 8 cycles. It fails where a handshake comes from
the fourth dsp edge after the fall to the fifth after the rise, where a held
read is not answered OKAY with its word or a held arm does not start a
capture that finishes, and where an access accepted before those edges is
not answered SLVERR with 0.

On the port of commit 399cb34 the run fails twice, at the offset the fault
describes:

.. code-block:: text

   ERROR cycle 18321 (17240000): memory read of 331c accepted at dsp edge 4 after dsp_rst_n fell, while the logic behind it is in reset (edges 4 to 13)
   ERROR cycle 18745 (17639000): arm accepted at dsp edge 4 after dsp_rst_n fell, while the logic behind it is in reset (edges 4 to 13)
   BENCH FAIL (2 errors)

On the repaired port it passes. The two earliest falls are held and served
after the reset; the three later ones are accepted at the third, second and
first dsp edge after the fall and answered SLVERR:

.. code-block:: text

   memory read of 3314 ... falling in the cycle ending -2 edges after the choosing edge: handshake at dsp edge 15 after the pin fell, response 0
   memory read of 331c ... falling in the cycle ending -1 edges after the choosing edge: handshake at dsp edge 14 after the pin fell, response 0
   memory read of 3324 ... falling in the cycle ending 0 edges after the choosing edge: handshake at dsp edge 3 after the pin fell, response 2
   memory read of 332c ... falling in the cycle ending 1 edges after the choosing edge: handshake at dsp edge 2 after the pin fell, response 2
   memory read of 3334 ... falling in the cycle ending 2 edges after the choosing edge: handshake at dsp edge 1 after the pin fell, response 2
   (the arm: the same edges and responses)
   BENCH PASS

The sign-off fault ``access_held_on_dsp_reset`` puts the old hold back
(the port holding on the fourth flop); the bench fails on it with the same
two errors.

The repaired RTL passed the locked bench on its own (``reset_dsp``,
``reset_cfg``, ``resets``, ``capture``, ``axi``, ``idle``, ``workload``)
and with the ECO's patches, ``tests/formal/run.sh`` (11 of 11 as expected,
run f07) and the four-state reset check. The sign-off checks of walnut_rx's
sources (run s12: lock, design, bench, coverage, mutants) passed with the
survivors of r26 (15, 26, 101, 105 and 109).

Run r27
-------

Three starts of ``make signoff``'s later steps in ``/work/main`` at 8
threads. The slice's build came from r26, whose inputs had not changed,
and was marked current with ``make -t``; only its sign-off ran again, since
its bench is the top's bench on the top's RTL. The first start (486dd13)
was stopped at global routing once proof_sram had failed; the second
(ed02f7d) stopped in the top's clock tree stage; the third, at a4b373a,
ran from the clock tree on.

=============================== ========== ===================================
step                            ended at   result
=============================== ========== ===================================
walnut_rx synthesis, placement  16:54      (second start) 13,782 cells
sign-off, walnut_slice          beside top SIGNOFF PASS (27 passed)
walnut_rx clock tree            17:13      SS setup -8.7 ps, FF hold +5.0 ps
global route                    17:21      no overflow; SS setup -7.8 ps
detailed route                  17:50      0 violations
electrical ECO, two passes      18:37      39 cells to SLVT, 50 slowed, 135
                                           hold buffers; second pass found
                                           -7.1 ps and added 4
functional ECO, to GDS          19:01      65 cells, 139 nets routed
sign-off, walnut_rx_eco         19:25      SIGNOFF PASS (31 passed, faults
                                           6 of 6)
own checks                      19:50      OWN CHECKS PASS
hand-off views and reports      20:35      every target passed
=============================== ========== ===================================

Figures of r27's ECO'd top against r26 and release 2.0 (r24), from sign-off
and the hand-off reports:

=================================== ================= ================= =================
figure                              release 2.0 (r24) r26               r27
=================================== ================= ================= =================
top cells after synthesis (patched) 13,777            13,683            13,782
top cell area                       2,917.1 um2       2,898.5 um2       2,933.9 um2
top die                             58,071 um2        58,071 um2        58,071 um2
top power (TT, workload)            161.00 mW         160.88 mW         161.02 mW
top wire length                     271,946 um        260,121 um        272,329 um
top setup at SS, hold at FF         +17.6, +4.9 ps    +29.2, +3.1 ps    +31.0, +2.5 ps
static drop, VDD and VSS            2.08%, 2.04%      2.08%, 2.04%      2.08%, 2.04%
ECO cells, nets rerouted            64, --            65, 225           65, 228
mutants caught (all, control)       28/30, 18/20      28/30, 17/20      28/30, 17/20
line and branch coverage            535/538, 277/279  539/542, 279/281  540/543, 279/281
flat timing, setup SS, hold FF      +17.4, +4.9 ps    --                +17.4, +4.4 ps
flat hold at FF, shift mode         +4.9 ps           --                +2.5 ps
dsp_clk insertion, block-wide skew  376.2, 62.2 ps    --                379.8, 60.6 ps
cfg_clk skew to dsp_clk, crossings  49.0 ps           --                33.2 ps
idle power share                    2.79%             --                2.71%
drop summed over the levels         2.37%, 2.33%      --                2.37%, 2.33%
views against flat, top             +2.4, -4.4 ps     +0.6, -2.0 ps     +2.4, -2.4 ps
views against flat, slice           +0.7, -0.5 ps     +0.7, -0.5 ps     +0.7, -0.5 ps
view-hold at FF                     none hidden       none hidden or    none hidden or
                                    or added          added             added
LOOP_FREQ setup at SS, hold at FF   +621.7, +32.3 ps  +643.3, +17.4 ps  +617.9, +31.1 ps
=================================== ================= ================= =================

The rows marked -- for r26 were not copied into its record. The top's
worst setup path is in the tap engine, ``master_update[73]_reg`` into
``g_row[0].row[89]_reg`` (+31.0 ps), and its worst hold path at FF is a scan
input, ``memory_data[40]_reg/SI`` (+4.4 ps, ``runs/r27_worst_paths.txt``).
The port's new hold register, ``access_reset_ahead_reg``, has +26.3 ps of
hold at FF both flat and through the views (``runs/r27_view_hold.txt``). The
excerpts are ``runs/r27_model_ports.txt``, ``runs/r27_view_hold.txt`` and
``runs/r27_loop_freq_paths.txt``, and the picture
``runs/r27_walnut_rx_eco_final.png``.

Not done or not checked
-----------------------

- r27 was not one ``make signoff`` command: three starts, the slice's build
  taken over from r26 and marked current rather than rebuilt.
- No release run was made on r27, and no release is declared on it.
- The held-access test runs at the minimum reset length, with RUN set, on
  one memory word per case. Shorter dsp resets are outside the
  specification; only the proof of SRAM 3's survivor covers them.
- That a capture cut by a dsp reset can now write one more word was found
  by reading the RTL, not by a test of its own.
- When the pin falls in the dsp cycle that ends at the choosing edge, or
  later, the access is still accepted at the third dsp edge after the fall
  at the latest, while ``STATUS.DSP_RESET`` may read 1, and answered
  SLVERR. The port cannot see that pin in time (see above).
