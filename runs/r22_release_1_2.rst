Clean run r22 and release 1.2
=============================

Release 1.2 adds the read-only register ``LOOP_FREQ`` (0x0018) by a
functional ECO on release 1.1's signed-off top (record "LOOP_FREQ by
functional ECO", trials e01 to e03, hand-off h04 and preview v8, all on a
copy of r21's build). This record covers the clean ``make signoff`` r22
at commit 368a8f3, which rebuilt both levels from an empty build folder,
applied the ECO and signed off walnut_slice and walnut_rx_eco, the release
runs v9 and v10 on its build, and the hand-off run h05 on its ECO'd top.

Run r22
-------

``make signoff`` at commit 368a8f3 in a fresh worktree with an empty build
folder, on 15 cores, from 21:43 to 01:15 (3 h 32 min), exit status 0. No
file that it read changed during the run. The release run v9 ran beside it
from 23:08 on, and v10 from 00:33 on, both in the same worktree with their
own output folders.

============================================= ============= ======================
step                                          wall time     result
============================================= ============= ======================
walnut_slice, synthesis to GDS                33 min        routed, 0 violations
walnut_slice, timing views                    10 min        three corners
walnut_rx, synthesis to GDS                   1 h 34 min    routed, 0 violations
    of which the electrical ECO, first pass   24.5 min      141 cells, 279 nets
    of which the electrical ECO, second pass  23.2 min      1 hold buffer, 2 nets
sign-off, walnut_slice (beside the top)       10 min        SIGNOFF PASS (27 passed)
functional ECO, to GDS and pictures           24.5 min      64 cells added, 0 violations
    of which the incremental route            21.1 min
sign-off, walnut_rx_eco                       25 min        SIGNOFF PASS (31 passed)
own checks of the ECO'd top                   25 min        OWN CHECKS PASS
============================================= ============= ======================

Each level came out byte for byte as the build that it repeats, at the same
thread count:

- walnut_slice: GDS, DEF, netlist and the nine timing views equal r21's;
  the SPEF differs only in its date line.
- walnut_rx: the final database, DEF, netlist and GDS equal r21's, so
  release 1.1's top is rebuilt as it was signed off (v7).
- walnut_rx_eco: the final database, DEF, netlist and GDS equal trial
  e03's, which ran on a copy of r21's build. The ECO's figures are e03's:
  64 cells added, none removed, resized or moved, 218 of 20,355 signal
  nets rerouted, and the repair stage changed nothing.

Sign-off and own checks of r22, with release 1.1 (r21) beside them:

=================================== ================= =================
figure                              release 1.1 (r21) release 1.2 (r22)
=================================== ================= =================
sign-off, walnut_slice              PASS (27)         PASS (27)
sign-off, top                       PASS (29)         PASS (31)
top setup at SS                     +20.5 ps          +20.4 ps
top hold at FF                      +4.7 ps           +3.3 ps
placed cells, top                   19,292            19,356
top cell area                       2,877.95 um2      2,885.34 um2
top wire length                     287,538 um        289,524 um
full-load power (TT)                177.56 mW         177.63 mW
top synthesized cells               13,695            13,777
flat setup at SS                    +20.5 ps          +20.4 ps
flat hold at FF, func and shift     +3.8, +4.7 ps     +3.7, +3.3 ps
dsp_clk insertion (flat, SS)        405.3 ps          405.6 ps
block-wide skew, skew in a slice    74.3, 16.2 ps     74.5, 16.2 ps
cfg_clk insertion and skew          384.9, 12.6 ps    385.1, 12.8 ps
skew to dsp_clk at crossings        45.5 ps           45.3 ps
clock-gate enables, SS setup        +55.0 ps          +55.1 ps
idle power, share of full load      2.42%             2.42%
SLVT share, top                     3.87%             3.85%
IR sums, VDD and VSS                2.53%, 2.35%      2.53%, 2.35%
=================================== ================= =================

The top's two extra sign-off checks are ``frozen`` and ``goals``, which
only the ECO's configuration has: the start cells, ports, pins, outline,
clock tree, placement and M8 and M9 are unchanged (start: r22's own
walnut_rx ``final.odb``), and 64 cells added against at most 200 and 218
nets rerouted against at most 407. Its three faults (decode removed, reset
mask removed, bench parts from the frozen testbench) each failed the bench
as they must. The hold at FF is the shift mode's
``access_word[2]_reg`` into SRAM 3 (+3.3 ps; release 1.1 +4.7 ps), whose
loss the record "LOOP_FREQ by functional ECO" traces to the rerouted
``axi_araddr[2]`` net. The own checks ran on the ECO'd top with the patched
RTL (``targets/own_checks.sh eco``) and on the slice, which is release
1.1's. Hold buffers are release 1.1's 1,945,
since the ECO's repair stage added none.

Release runs v9 and v10
-----------------------

``signoff run --release`` on r22's build, in its worktree at commit
368a8f3, each with its own output folder:

- walnut_slice (run v9, 7 threads, started at 23:08 after r22's slice
  sign-off, while the top was being routed): SIGNOFF PASS with 28 checks
  passed, in 11 minutes.
- walnut_rx_eco (run v10, 7 threads, started at 00:33 beside r22's own
  sign-off of the ECO'd top): SIGNOFF PASS with 32
  checks passed, in 27 minutes.

Release 1.2 is declared on v9 and v10.

Hand-off run h05
----------------

``make handoff model-ports view-hold clock-regions worst-paths
TOP_DESIGN=walnut_rx_eco`` and then ``make loop-freq-paths`` ran on r22's
build in its worktree after ``make signoff`` had ended, beside release run
v10, so the views are those of the clean run's ECO'd top and of the slice
it was built and signed off with.

- The hand-off folder ``build/handoff_eco/`` holds the same files as h04's
  on e03's copy: GDS, LEF, Liberty views, netlists and SDCs equal byte for
  byte, the SPEFs but for their date lines; only the logs differ (thread
  count, paths, dates).
- ``model-ports`` passed, with the same table as h04: all 40 port groups
  of both levels and both modes within +2.4 and -3.3 ps of flat timing
  (the top's shift-mode scan_in and scan_out; the slice's within +0.4 and
  -0.2 ps).
- ``view-hold``: the same table as h04, no violation hidden or added in
  either mode, 6,780 endpoints in the functional mode; the top's registers
  fed from its ports read 6.81 ps more slack through the views.
- ``clock-regions``: equal to h04's past the files' input dates, and
  within 0.7 ps of release 1.1 in every region, mode and corner
  (``runs/r22_clock_regions.txt``; the loop region's latest arrival 405.6
  against 405.3 ps at SS).
- ``worst-paths``: equal to h04's (``runs/r22_worst_paths.txt``). Setup
  +20.4 ps at SS from ``u_tap_engine.g_component[7].arrived[3]_reg`` into
  its ``gradient[25]_reg`` (18 stages), the loop spine +68.4 ps
  over 18 stages, hold +4.5 ps (functional) and +3.3 ps (shift) at FF.
- ``loop-freq-paths``: equal to e03's (``runs/r22_loop_freq_paths.txt``):
  32 endpoints, setup +627.4 ps at SS (``u_loop.integral[9]_reg`` into
  ``axi_rdata[9]_reg``), hold +26.1 ps at FF, skew between the launching
  and capturing clocks -3.9 to +16.3 ps at SS and -2.8 to +9.5 ps at FF.

``runs/r22_model_ports.txt`` and ``runs/r22_view_hold.txt`` are the two
tables as ``make`` wrote them. The layout picture of the ECO'd top is
``runs/r22_walnut_rx_eco_final.png``; the patch pictures are equal to
e03's byte for byte (``runs/e03_walnut_rx_eco_patch.png`` and
``_detail.png``).

Not done or not checked
-----------------------

- The DRT-1231 retry of the routes (``flow/eco_route_again.tcl``) did not
  trigger in r22, neither in the electrical ECO nor in the functional
  ECO's route, so no clean run has used it.
- ``make model-ports``, ``view-hold``, ``clock-regions``, ``worst-paths``
  and ``loop-freq-paths`` are not among the checks that ``make signoff``
  runs; they ran by hand on r22's build (h05).
- The hold views were compared with flat timing at FF only, and the port
  groups at 5 fF loads and 0 port delays, at SS and FF, not TT.
- Release 1.1's top was not signed off again on r22's build: its final
  database, netlist and GDS equal r21's, which v7 signed off.
- Repeated code found by a duplicate-code scan is left as it is: the
  wire-removal steps that the functional ECO's scripts share with the
  electrical ECO's script, and the KLayout reader settings of the picture
  scripts.
