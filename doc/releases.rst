Releases
========

Each release is declared on ``signoff run --release`` passing at both levels,
on the build of a clean ``make signoff`` from an empty build folder. The
records in ``runs/`` give each run's figures, and the table of runs lists
them all. A release is rebuilt by ``make signoff`` at its commit.

================ ========== ============ ================== ===================================
release          commit     clean run    release runs       record
================ ========== ============ ================== ===================================
1.0              69d530f    r18          v1                 Electrical ECO and clean sign-off
                                                            run r18; Hand-off views and
                                                            release 1.0
1.1              96dddb2    r21          v6, v7             Electrical ECO in two passes,
                                                            clean run r20 and release 1.1
1.2              368a8f3    r22          v9, v10            Clean run r22 and release 1.2
2.0              c23a153    r24          v13, v14           Clean run r23 and trial t10: the
                                                            top's drop along the slices
================ ========== ============ ================== ===================================

Release 1.0
-----------

The first signed-off build of both levels (run r18), with the hand-off views
of run h01. It repaired the top's hold with margins of 15 ps, and 45 ps on
paths from the slices, against the slices' views with an early derate of
0.80, which left 5,979 hold buffers in the top.

Release 1.1
-----------

Release 1.1 keeps release 1.0's function and rebuilds the timing views and
the top's hold repair:

- The slices' timing views give each output its own earliest
  clock-to-output in an early view beside the late one, and their input
  checks carry the slice's own on-chip variation. The top reads them with
  ``-min`` and ``-max``, sign-off takes the early view at FF, and the 0.80
  early derate is gone.
- The top repairs hold with margins from the measured spread between the
  global-route estimate and extraction (5 ps, and 10 ps on paths from the
  slices), and again on the routed, extracted database in the electrical
  ECO, in two passes: the second repairs on the extraction of the first
  pass's routed database, since the first times the nets that it changes on
  their old parasitics.
- In the shift mode, the data inputs' paths into scan flops' D pins are
  false, since scan_en holds every scan flop on SI.
- The top's hold buffers fell from 5,979 to 1,945 (435.9 to 141.8 um2 of
  cells, 856 to 265 nW of leakage at TT), 629 of them launched by the
  slices, its placed cells from 23,399 to 19,292, and its full-load power
  from 178.6 to 177.6 mW. Setup at SS rose from +11.6 to +20.5 ps, hold at
  FF from +1.6 to +4.7 ps.
- The timing ECO keeps 15 ps of setup margin at SS, as the repairs before
  it do.
- The hand-off views of both levels lie within 2.4 ps above and 3.3 ps
  below flat timing in all 40 port groups of both modes (run h03), and the
  shift SDC reads in plain OpenSTA with every register clocked.

Release 1.1 was first declared on run r19 (commit 9179adf), which missed two
of its targets, and then on the clean run r20 (commit 0ea6bb6, release runs
v4 and v5), whose timing ECO kept only 5 ps of setup margin and left the top
at +6.1 ps. The release stands on r21, whose slice is r20's byte for byte.
``make handoff`` built the views of both levels from r20's build (run h03).

Release 1.2
-----------

Release 1.2 adds one read-only register, ``LOOP_FREQ`` at 0x0018, which
gives software the carrier loop's frequency estimate (the Walnut-RX
interface, Frequency estimate). It is made as a functional ECO on the
signed-off top of release 1.1, not by a new build: the RTL, model and
testbench changes are patches in ``eco/`` that make applies to a copy of
the sources in ``build/eco``, and ``flow/func_eco.tcl`` writes a 64-cell
patch into the routed top, with no start cell moved and the clock tree,
pins and M8 and M9 unchanged (the specification, Release 1.2 as an ECO).

In r22 the ECO took 24.5 minutes at 8 threads from release 1.1's final
database to GDS, added 64 cells and rerouted 218 of 20,355 signal nets. The
top's setup is +20.4 ps at SS and its hold +3.3 ps at FF. The new read path
has +627.4 ps of setup at SS and +26.1 ps of hold at FF. r22's slice and its
top before the ECO are r21's byte for byte, so ``make signoff`` at 368a8f3
also rebuilds release 1.1's layouts up to the ECO. The hand-off of the
ECO'd top (run h05) put all 40 port groups within +2.4 and -3.3 ps of flat
timing and hid or added no hold violation.

Release 2.0
-----------

Release 2.0 rebuilds the slice's arithmetic to recover area and power with
its function unchanged (the specification, Slice arithmetic and registers):
each sum of products is one carry-save tree cut at its narrowest point,
912 of the slice's flops go, and the taps and snapshots are clock-gated.
The top's RTL and the ``LOOP_FREQ`` ECO are release 1.2's, applied to the
top built around the new slice. The slice is 149.0 by 63.7 um (9,493 um2,
release 1.2 11,371 um2) at 30.10 mW (34.28 mW), and the top's die 196.8 by
295.1 um (58,071 um2, 67,791 um2) at 161.0 mW (177.63 mW). The ECO'd top
has +17.6 ps of setup at SS and +4.9 ps of hold at FF, 2,491 hold buffers
(567 launched by the slices) and drops of 2.08% and 2.04% at the top.

The first clean run, r23, failed the top's drop on a fault of the grid
(design review, D4). Release 2.0 stands on the clean run r24 at commit
c23a153, whose slice is r23's byte for byte, with every own check passing
and the release runs v13 (walnut_slice, 28 checks passed) and v14
(walnut_rx_eco, 32 passed) on its build.
Its hand-off views and their reports, the last steps of ``make signoff``,
were stopped by the end of r24's working session and ran again in its
build in the next (run h06): every port group of both levels lies within
2.4 ps above and 4.4 ps below flat timing.
The clean run r25 at commit 8699273, whose design sources, scripts and
constraints are c23a153's, repeated r24 byte for byte in one piece, its
hand-off included, and passed the release runs v15 and v16.
