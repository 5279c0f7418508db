AXI port: requests withdrawn by a cfg reset, and clean run r26
==============================================================

The AXI port performed a write, an arm or a memory read that its master had
withdrawn. ``cfg_rst_n`` is the master's ARESETn, so a master in reset
drops ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` as the pin falls
(AXI4, A3.1.2), while the port sees the reset only through its synchronizer,
two cfg edges later. In WRITE_ACCEPT and READ_ACCEPT the port acted at the
edge that ended the state without looking at the valids. A write presented
one cycle before the pin fell was performed with no handshake, an arm
started a capture that the reset's RUN clear then cut, and a write response
rose with no write outstanding.

We made both accept states act only at a handshake: with the valids low
they return to IDLE, and the register writes and the access request need
the valids as well (commit aa845a9). The ECO's ``LOOP_FREQ`` patch reads
``axi_arvalid`` too, because the repaired port loads ``axi_rdata`` only at
the read's handshake (commit 437b8aa). The top's RTL changed, so it was
laid out again, and the ECO was applied to the new top (run r26).

The test
--------

The bench patch ``eco/reset_withdraw_bench.patch`` adds ``test_withdrawn``,
which the ``reset_cfg`` run calls after its own test (the design check
allows twelve runs, and the ECO's configuration has twelve already). It
presents a write of ``LOOP`` (KP 7, KI 15) while the case ``phase_000``
plays with RUN set, an arm after a finished capture, and a read of
``STATUS``, each to the idle port, and withdraws each with ``cfg_rst_n``
200 ps into the cycle in which the port's readies are high. It checks that
no response rises, that the registers read their reset values, that
``LOOP_FREQ`` is the model's, that the case decodes the sent bits again
once RUN is set, that ``CAP_STATUS`` still reads DONE with COUNT 256, and
that words 0 to 7 and 255 of every memory still hold the old capture.

On the port of commit b7ad4c2 (with the ``LOOP_FREQ`` patch) the run
fails 14 times:

.. code-block:: text

   ERROR cycle 2661 (2504000): axi_bvalid 1, axi_rvalid 0 after the withdrawn write of LOOP, at cfg edge 1 after cfg_rst_n fell
   ERROR cycle 2704 (2544000): LOOP_FREQ read 002486d3 (2393811) in dsp cycle 2702, the model has none such after words 318 to 330
   ERROR cycle 2754 (2592000): lock: phase_000 word 403 dec_data be7add37, sent 7db4ee3b, quarter straight
   ERROR cycle 4841 (4555000): CAP_STATUS 00020004, expected BUSY 0, DONE 1, CUT 0
   ERROR cycle 4841 (4555000): CAP_STATUS 00020004: a finished capture has COUNT 2
   ERROR cycle 4889 (4600000): memory slice 0 word 0 reads ef100f14ebe50d0a (response 0), expected 14eff50d18f3f6fa
   ...  (words 0 and 1 of every memory)
   ERROR cycle 5735 (5397000): axi_bvalid 0, axi_rvalid 1 after the withdrawn read of STATUS, at cfg edge 1 after cfg_rst_n fell
   BENCH FAIL (14 errors)

With the repaired port it passes, and ``LOOP_FREQ`` reads 0x54F after the
reset, the model's value after word 324 of the 13 words in doubt around
the reset's RUN clear:

.. code-block:: text

   write of 00000f07 to 0008 withdrawn at 2501.614 ns, 200 ps into the cycle of its readies, as cfg_rst_n falls
   LOOP_FREQ 00000540 (1344) before the withdrawn write, 0000054f (1359) after the cfg reset, the model's after word 324 (words 318 to 330 in doubt)
   case phase_000: 786 words after RUN was set again checked against the sent bits, quarter straight
   write of 00000001 to 0010 withdrawn at 4485.242 ns, 200 ps into the cycle of its readies, as cfg_rst_n falls
   CAP_STATUS 01000002 after the withdrawn arm
   read of 0004 withdrawn at 5394.248 ns, 200 ps into the cycle of its readies, as cfg_rst_n falls
   BENCH PASS

Two sign-off faults of the ECO's configuration undo the repair, one on the
write side and one on the read side, and the bench must fail on each.

The repaired RTL's mutant draw leaves a new survivor at the top (109, the
dsp reset inverted in the io gate's enable), which only a power-up state
that the bench cannot set shows. ``tests/formal/proof_io.sv`` now proves
that ``dec_data`` and ``dec_valid`` are zero from the third dsp edge of a
dsp reset from any state, and its variant ``proof_io_109`` with the
mutant's enable fails at step 5, as it must. ``tests/formal/run.sh``
passed with the new rule and variant (11 of 11 as expected).

Run r26
-------

The steps of ``make signoff`` at commit b06010e (the scripts and sources of
71ef6de), in ``/work/main`` with an empty build folder at 8 threads: ``make
final-slice abstract-slice`` from 07:38, then a script running the rest of
the target's steps in order. The slice's release run v17 ran beside the top.

=============================== ========== ===================================
step                            ended at   result
=============================== ========== ===================================
walnut_slice to GDS and views   08:45      release 2.0's figures
sign-off, walnut_slice          beside top SIGNOFF PASS (27 passed)
walnut_rx to detailed route     09:39      global route: no overflow, SS setup
                                           +9.1 ps; 0 violations
electrical ECO, two passes      10:38      56 swaps; 5 hold buffers in the
                                           second pass (-2.8 ps found)
functional ECO, to GDS          11:06      65 cells, 139 nets routed
sign-off, walnut_rx_eco         11:30      SIGNOFF FAIL: 30 passed, ``faults``
                                           failed
own checks                      11:51      OWN CHECKS PASS
hand-off views and reports      12:43      every target passed
=============================== ========== ===================================

``faults`` failed on ``bench_parts_from_frozen_tb``: that fault points the
bench at the frozen tests file, which has no ``test_withdrawn``, so the
bench did not build, and a crash is no catch. The fault now also drops the
calls of the new test (commit of this record). The two new faults,
``withdrawn_write_performed`` and ``withdrawn_read_performed``, were caught.
Sign-off of walnut_rx_eco, started again on r26's build at 14:34 with the
mended fault, gave SIGNOFF PASS with 31 checks passed (``faults`` 5 of 5)
and wrote the same figures to ``runs/signoff.csv``.

Figures of r26's ECO'd top against release 2.0 (r24), from sign-off and
the hand-off reports:

=================================== ================= =================
figure                              release 2.0 (r24) r26
=================================== ================= =================
top cells after synthesis (patched) 13,777            13,683
top cell area                       2,917.1 um2       2,898.5 um2
top die                             58,071 um2        58,071 um2
top power (TT, workload)            161.00 mW         160.88 mW
top wire length                     271,946 um        260,121 um
top setup at SS, hold at FF         +17.6, +4.9 ps    +29.2, +3.1 ps
ECO cells                           64                65
views against flat, top             +2.4, -4.4 ps     +0.6, -2.0 ps
views against flat, slice           +0.7, -0.5 ps     +0.7, -0.5 ps
view-hold at FF                     none hidden       none hidden or
                                    or added          added
LOOP_FREQ setup at SS, hold at FF   +621.7, +32.3 ps  +643.3, +17.4 ps
=================================== ================= =================

The top's worst setup path is in the tap engine,
``master_update[49]_reg`` into ``g_row[1].row[63]_reg`` (+29.2 ps,
``runs/r26_worst_paths.txt``). The excerpts are ``runs/r26_model_ports.txt``,
``runs/r26_view_hold.txt`` and ``runs/r26_loop_freq_paths.txt``, and the
picture ``runs/r26_walnut_rx_eco_final.png``.

Not done or not checked
-----------------------

- r26 was not one ``make signoff`` command: the slice ran first and a
  script ran the target's later steps in the same order.
- No release run of walnut_rx_eco was made on r26, and no release is
  declared on it.
- The own checks' figures of r26 (flat timing, clock targets, hold buffers,
  drop) were not copied into this record; they passed.
- The withdrawn-request test covers one withdrawal point, one reset length
  and one word position, and checks memory words 0 to 7 and 255.
