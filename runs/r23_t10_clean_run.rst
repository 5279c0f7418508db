Clean run r23 and trial t10: the top's drop along the slices
============================================================

Run r23 was release 2.0's first clean ``make signoff``. Both levels were
rebuilt from an empty build folder, the ECO was applied and both sign-off
runs were made. The slice passed, with its release run. The ECO'd top
passed every sign-off check but ``ir``, where it dropped 3.07% on VDD
against 2.5%. The cause was a fault that the fix of the slice abstract's
edge strips (design review, D1) brought in, described as D4. Release 2.0 is
not declared on r23. Trial t10 built the top again with the fix around
r23's slice, and the clean run r24 on the fix gave release 2.0.

Run r23
-------

``make signoff`` at commit 3db58b8, in a clone of its own with an empty
build folder, on 15 cores at 8 threads, from 11:40 in an earlier
working session of the same day. The slice had its GDS and views at 12:38. At
13:45 that session ended
while the top's electrical ECO was in its first detailed route, and the run
was killed. At 14:00 the steps left of the ``signoff`` target were started
in the same clone and build with the same thread count: ``make final-top``,
``eco-top``, ``signoff-eco``, ``own-checks-eco``, the hand-off targets and
``loop-freq-paths``. The slice's sign-off, which had passed and written its
figures, was not run again. ``make`` started the interrupted stage over
from its input database (``eco.odb``) and ran nothing that was complete.
No file that the run read changed.

================================ =========== ===============================
step                             wall time   result
================================ =========== ===============================
walnut_slice, synthesis to GDS   49 min      0 violations
walnut_slice, timing views       9 min       three corners
walnut_rx, to detailed route     59 min      tree: 1,092 + 706 hold buffers;
                                             global route: no overflow, SS
                                             setup -6.8 ps; 0 violations
electrical ECO, first pass       34 min      41 hold buffers, 0 violations
electrical ECO, second pass      27 min      7 hold buffers, 0 violations
functional ECO, to GDS           25 min      64 cells, 228 nets rerouted
sign-off, walnut_slice           beside top  SIGNOFF PASS (26 passed)
sign-off, walnut_rx_eco          22 min      SIGNOFF FAIL: 30 passed,
                                             ``ir`` failed
own checks                       19 min      7 passed, ``ir_targets``
                                             failed
================================ =========== ===============================

The clone lay outside the project's usual folder, so both sign-off runs
found no lock to compare against and reported ``lock`` as not applicable.
The release runs below compared it.

Figures
-------

Sign-off and own checks of r23, against release 1.2 (r22) and trial a08:

=================================== ============ ============ ============
figure                              release 1.2  a08          r23
=================================== ============ ============ ============
slice outline                       11,371 um2   9,493 um2    9,493 um2
slice power (TT, workload)          34.28 mW     30.10 mW     30.10 mW
slice setup at SS, hold at FF       +31.4, +5.1  +17.4, +2.4  +17.4, +2.4
slice cells after synthesis         47,518       42,518       42,518
top die                             67,791 um2   58,071 um2   58,071 um2
top power (TT, workload)            177.63 mW    160.96 mW    161.03 mW
top setup at SS                     +20.4 ps     +20.3 ps     +15.9 ps
top hold at FF                      +3.3 ps      +3.7 ps      +4.5 ps
top cell area                       2,885.3 um2  --           2,918.5 um2
top wire length                     289,524 um   --           271,890 um
hold buffers (from the slices)      1,945 (629)  2,313 (591)  2,508 (575)
ECO cells, nets rerouted            64, 218      64, 225      64, 228
flat hold at FF, func and shift     +3.7, +3.3   --           +4.9, +4.5
dsp_clk insertion (flat, SS)        405.6 ps     --           377.4 ps
block-wide skew, skew in a slice    74.5, 16.2   --           62.8, 28.4
slice clock pins                    1.1 ps       --           3.9 ps
cfg_clk insertion and skew          385.1, 12.8  --           365.0, 18.3
skew to dsp_clk at crossings        45.3 ps      --           48.1 ps
idle power, share of full load      2.42%        --           2.78%
slice utilization after routing     67.9%        --           74.2%
SLVT share, slice and top           5.60, 3.85%  --           9.10, 3.93%
top drop, VDD and VSS               2.25, 2.09%  2.08, 2.04%  3.07, 2.46%
drop sums, VDD and VSS              2.53, 2.35%  2.37, 2.33%  3.37, 2.75%
=================================== ============ ============ ============

Slacks are in ps, and a dash marks a figure that a08's record does not
give. The slice's figures equal a06's, whose build the slice
repeats (a08 used a06's slice). The top's setup is 4.4 ps below a08's, on
the tap engine's ``g_component[3].arrived[51]_reg`` into its
``gradient[24]_reg``, the same kind of path, and still 5.9 ps over the
10 ps that the top must keep. The hold buffers grew by 195 over a08's,
1,147 of them on paths from the input ports (a08: 935), because the data
inputs are now repaired to 15 ps first (design review, D2). Flat timing
passed every mode and corner, the shift mode's hold at FF at +4.5 ps where
a08 failed at -6.9 ps, and the clock path rule passed (D3). ``lvs`` passed,
so the abstract no longer lets the top's wires onto the slice's (D1).

The slices' own clock gates put a gated branch in every slice's tree, and
the skew inside a slice is 28.4 ps (release 1.2: 16.2 ps), within 80 ps.

The drop along the slices (design review, D4)
---------------------------------------------

Sign-off's ``ir`` check read::

    fail drop/VDD: 3.0743 % (at most 2.5), 21.5 mV at wire3233 (74.898, 151.47)
    drop/VSS: 2.4601 % (at most 2.5), 17.2 mV at wire3224 (74.574, 77.76)

and the own check of the sums failed on VDD (3.37% against 3%). The 720
VDD nodes over 15 mV all lie on one rail at y = 151.47 um, 1.07 um below
slice 2's south edge, from x = 40 to 130 um, and the VSS ones on the rail
at y = 77.76 um below slice 1. Wire buffers of long top nets sit in the
channel rows under them.

pdngen keeps the top's core grid a halo of 1 um away from each slice's
obstructions. Since D1 the obstructions cover the slice's whole outline,
where they stopped 0.6 to 0.8 um inside it before, so the grid now stops
at the outline less 1 um instead of about 0.3 um. The M5 straps in the
channels ended at y = 77.24 um instead of 78.32 um, short of the rail at
77.76 um, and pdngen removed the via stacks of the rails at 151.47 and
291.06 um with a warning each (56 ``PDN-0195`` warnings; a08's grid stage
had none). Four rails, 1.04 to 1.07 um off a slice's south or north edge,
were fed only from the west and east strips, and the farthest point of
each lay 78.3 um from a via (``flow/rail_vias.tcl`` on r23's grid). No
check before sign-off looked at the grid's vias, and a08 had been built
before D1.

The fix gives the slices' grid a halo of 0.6 um (``slice_grid_halo`` in
``flow/walnut_rx.tcl``) while placement keeps its 1 um. On r23's floorplan
the grid then has no warning, its straps end at 78.14 um, and its M3 via
pieces number 4,636 on VDD and 4,974 on VSS, against a08's 4,636 and 4,980
and r23's 4,580 and 4,914. The grid stage now fails if any point of an M2
rail is more than 8 um from a via, where the straps are 5.4 um apart. On
r23's top grid that check fails on the four rails; on the fixed grid the
farthest point is 5.44 um from a via, and on the slice's 2.70 um. CI runs
it on the slice's grid and on a copy with one rail's vias removed, which
must fail.

Release runs v11 and v12 (slice)
--------------------------------

``signoff run signoff/walnut_slice.toml --release`` on r23's build, in its
clone, each with its own output folder, beside the top's steps at 3
threads. v11 found no lock to compare against (``lock`` not applicable)
and does not count. v12 compared the lock: SIGNOFF PASS, 28 checks passed,
in 22 minutes. No release run of the top was made, since its
sign-off had failed.

Trial t9: the scan input pre-pass
---------------------------------

In a08 two of the top's own chain heads, fed from scan_in ports, read +1.55
and +2.50 ps in flat shift-mode hold at FF, where the views had repaired
them to 5 ps. Trial t9 built the top around r23's slice at commit aeb02dc
with the shift session's first pass extended to every endpoint of the
scan_in ports (committed as f3d7345), at 4 threads. It repaired 20 pins
with 9 buffers, and its flat timing passed every mode and corner (hold at
FF +5.2 ps functional, +4.4 ps shift). Endpoint by endpoint, flat shift
hold at FF from the scan_in ports, ps:

================================ ============ ============
endpoint                         r23          t9
================================ ============ ============
``smp_data[1]_reg/SI``           +8.4         +17.8
``dec_data[5]_reg/SI``           +11.2        +9.5
``memory_data[4]_reg/SI``        +20.4        +19.5
``scaled[5]_reg/SI``             +28.7        +28.9
slice 0's four scan inputs       +9.5 to 13.7 +7.6 to 11.9
================================ ============ ============

r23's chain heads happened to be safe without the pass. The table was read
by a probe script in OpenSTA on the flat netlists, not by a target of the
project, and it listed only the four chains into slice 0 of the sixteen
slice chains.

Hand-off targets of r23
-----------------------

The resumed run also ran ``make handoff model-ports view-hold
clock-regions worst-paths TOP_DESIGN=walnut_rx_eco`` and ``make
loop-freq-paths``, the first clean run to do so. They read the failing
top as it stands, and the drop does not enter them.

- ``model-ports`` passed: all 40 port groups within the band, the top's
  between +0.8 ps (shift-mode scan_in setup) and -6.1 ps (adc_data setup
  at SS) of flat timing, the slice's between +0.7 and -0.5 ps
  (``runs/r23_model_ports.txt``).
- ``view-hold``: no violation hidden or added in either mode (6,780
  functional and 6,580 shift-mode endpoints at FF). The top's registers
  fed from its ports read 9.5 ps more slack through the views in the
  functional mode and 8.2 ps in the shift mode (a08: 7.2 and 8.4 ps), the
  gap that the 15 ps pre-passes of D2 cover.
- ``loop-freq-paths``: 32 endpoints, setup +620.2 ps at SS and hold
  +33.6 ps at FF, with the loop's and cfg's clocks 5.8 to 18.0 ps apart at
  SS and 1.2 to 10.4 ps at FF (``runs/r23_loop_freq_paths.txt``).

The layout picture of the ECO'd top is ``runs/r23_walnut_rx_eco_final.png``.

Trial t10: the fixed grid
-------------------------

Trial t10 built the top at commit c23a153, which holds the grid fix, the
rail via check and the scan input pre-pass, around a copy of r23's slice,
at 8 threads: ``make final-top``, ``eco-top``, the ECO'd top's sign-off and
``flat-timing``. The floorplan and grid were built again around the
slice's views, and the grid stage's check passed. The top took 79 minutes
to GDS and the ECO 19 more.

================================ ================ ================
figure                           r23              t10
================================ ================ ================
shift pre-pass                   16 pins, 3       20 pins, 9
                                 buffers          buffers
global route, SS setup           -6.8 ps          -11.9 ps
electrical ECO, first and second 41 and 7 hold    34 and 3 hold
pass                             buffers          buffers, 20 slew
                                                  buffers
top setup at SS (sign-off)       +15.9 ps         +17.6 ps
top hold at FF (sign-off)        +4.5 ps          +4.9 ps
top drop, VDD and VSS            3.07%, 2.46%     2.08%, 2.04%
ECO cells, nets rerouted         64, 228          64, 230
top power (TT, workload)         161.03 mW        161.0 mW
flat hold at FF, func and shift  +4.9, +4.5 ps    +4.9, +4.9 ps
================================ ================ ================

Sign-off of the ECO'd top passed 31 checks and failed only ``record``,
which compares against ``runs/signoff.csv`` and its release 1.2 figures;
``ir`` passed, with the worst point inside slice 2 as in a08 and none on
the top's rails. Flat timing passed in every mode and corner. t10's own
checks other than flat timing, its hand-off and its release runs were not
run, since it is a trial and not a clean run.

Clean run r24
-------------

``make signoff`` at commit c23a153 was started at 16:38 in a clone of its
own with an empty build folder, at 8 threads. Its slice is r23's byte for
byte (GDS, DEF, netlist, synthesized netlist, LEF and views) and passed
sign-off with 27 checks, the lock compared. Its top before the ECO (GDS,
DEF and netlist) and its ECO'd top (GDS and netlist) are t10's byte for
byte, and the ECO'd top passed sign-off with 31 checks (SIGNOFF PASS;
``record`` not applicable, since the run writes the figures): setup
+17.6 ps at SS, hold +4.9 ps at FF, drop 2.08% and 2.04%, 64 cells added
and 230 nets rerouted, 161.0 mW.

=============================== ========== ===============================
step                            ended at   result
=============================== ========== ===============================
walnut_slice to GDS and views   17:22      0 violations
sign-off, walnut_slice          17:39      SIGNOFF PASS (27 passed)
walnut_rx to GDS                18:37      0 violations
functional ECO, to GDS          18:56      64 cells, 230 nets
sign-off, walnut_rx_eco         19:15      SIGNOFF PASS (31 passed)
=============================== ========== ===============================

Its own checks passed (``OWN CHECKS PASS``: scan shift at both levels,
the four-state reset check, flat timing, the clock targets, power, area
and the drop sums), and ``targets/hold_buffers.tcl`` counted 2,491 hold
buffers in the top, 567 of them on paths launched by the slices.

Release 2.0 (r24) against release 1.2 (r22), from each run's sign-off
reports and own checks:

=================================== ================= =================
figure                              release 1.2 (r22) release 2.0 (r24)
=================================== ================= =================
slice cells after synthesis         47,518            42,518
slice flops                         4,548             3,636
slice placed cells                  --                50,756
slice cell area                     7,343.1 um2       6,671.8 um2
slice outline                       163.2 x 69.7 um,  149.0 x 63.7 um,
                                    11,371 um2        9,493 um2
slice utilization after routing     67.9%             74.1%
slice power (TT, workload)          34.28 mW          30.10 mW
slice clock power                   3.53 mW           2.36 mW
slice wire length                   --                205,934 um
slice setup at SS, hold at FF       +31.4, +5.1 ps    +17.4, +2.4 ps
slice clock latency, skew (SS)      --                196.7, 23.7 ps
slice drop, VDD and VSS             0.29%, 0.26%      0.29%, 0.29%
top cells after synthesis (patched) 13,777            13,777
top flops                           2,824             2,824
top placed cells                    19,356            19,899
top cell area                       2,885.3 um2       2,917.1 um2
top die                             212.6 x 318.9 um, 196.8 x 295.1 um,
                                    67,791 um2        58,071 um2
top power (TT, workload)            177.63 mW         161.00 mW
top wire length                     289,524 um        271,946 um
top setup at SS, hold at FF         +20.4, +3.3 ps    +17.6, +4.9 ps
hold buffers (from the slices)      1,945 (629)       2,491 (567)
ECO cells, nets rerouted            64, 218           64, 230
flat setup at SS                    +20.4 ps          +17.4 ps
flat hold at FF, func and shift     +3.7, +3.3 ps     +4.9, +4.9 ps
dsp_clk insertion (flat, SS)        405.6 ps          376.2 ps
block-wide skew, skew in a slice    74.5, 16.2 ps     62.2, 28.4 ps
slice clock pins                    1.1 ps            1.8 ps
cfg_clk insertion and skew          385.1, 12.8 ps    365.0, 17.4 ps
skew to dsp_clk at crossings        45.3 ps           49.0 ps
idle power, share of full load      2.42%             2.79%
SLVT share, slice and top           5.60, 3.85%       9.10, 3.60%
top drop, VDD and VSS               2.25, 2.09%       2.08, 2.04%
drop sums, VDD and VSS              2.53, 2.35%       2.37, 2.33%
VDD and VSS bumps                   28 and 24         24 and 24
=================================== ================= =================

The slice's setup and hold margins fell (+17.4 and +2.4 ps against +31.4
and +5.1 ps) with its deeper adder trees and the new clock gates, whose
gated branches also widen the skew in a slice. Both stay within the
specification's limits, and flat timing of both levels, which is what the
chip sees, has +4.9 ps of hold at FF. The top's hold buffers rose by 546,
nearly all on paths from the input ports, which are now repaired to
15 ps first (design review, D2). The release 1.2 column is taken from
the records of r22 and of the slice's recovery; a dash marks a figure that
they do not give. The slice's clock latency and skew are sign-off's
(mean arrival at SS, and its skew figure).

Release runs v13 and v14
------------------------

``signoff run --release`` on r24's build, in its clone, each with its own
output folder:

- walnut_slice (run v13, 4 threads, from 18:27): SIGNOFF PASS with 28
  checks passed.
- walnut_rx_eco (run v14, 7 threads, from 19:16, after r24's own sign-off
  had written the ECO'd top's figures): SIGNOFF PASS with 32 checks
  passed, in 21 minutes.

Release 2.0 is declared on v13 and v14. ``runs/signoff.csv`` holds r24's
figures, as its sign-off runs wrote them. The layout pictures are
``runs/r24_walnut_rx_eco_final.png`` (the ECO'd top) and
``runs/r24_walnut_slice_final.png`` (the slice).

Hand-off run h06
----------------

r24's ``make signoff`` was stopped by the end of its working session
while it wrote the ECO'd top's timing views, after every sign-off run,
release run and own check above had ended. Run h06 ran the steps left of
the target, ``make handoff model-ports view-hold clock-regions
worst-paths TOP_DESIGN=walnut_rx_eco`` and then ``make loop-freq-paths``,
in r24's clone and build with the same thread counts, from 19:48 the next
session; ``make`` wrote the hand-off views again from the start, since
their folder had no ``done`` mark. No input had changed. Both commands
passed, in 39 minutes (13 of them for the views):

- ``model-ports``: all 40 port groups within the band of 5 ps above and
  25 ps below flat timing; the top's between +2.4 ps (shift-mode scan_in
  hold at FF) and -4.4 ps (adc_data setup at SS), the slice's between
  +0.7 and -0.5 ps (``runs/r24_model_ports.txt``; r23: +0.8 and -6.1 ps,
  and the same slice figures).
- ``view-hold``: no violation hidden or added in either mode (6,780
  functional and 6,580 shift-mode endpoints at FF). The top's registers
  fed from its ports read 9.5 ps more slack through the views in the
  functional mode and 7.9 ps in the shift mode (r23: 9.5 and 8.2 ps),
  which the 15 ps pre-passes of design review D2 cover
  (``runs/r24_view_hold.txt``).
- ``clock-regions``: at SS, dsp_clk's regions arrive between 314.0 ps
  (the capture region's SRAM clock pins) and 376.2 ps, each slice with a
  skew of 28.4 ps, and cfg_clk between 347.6 and 365.0 ps; in the shift
  mode scan_clk arrives about 226 ps after dsp_clk
  (``runs/r24_clock_regions.txt``).
- ``worst-paths``: the top's worst setup path at SS is the tap engine's
  ``g_component[3].arrived[51]_reg`` into ``gradient[24]_reg``, 22 stages
  (+17.6 ps), and the loop's spine from the slices' ``perr_data`` into the
  four-way sum has +35.6 ps (r22: +68.4 ps). The slice's worst is an FFE
  Booth digit register into the next lane's sum (+17.4 ps). The top's
  worst hold at FF is ``dec_data[31]_reg`` into the tap engine's
  ``word_valid_delay[1]_reg`` scan input (+4.9 ps)
  (``runs/r24_worst_paths.txt``).
- ``loop-freq-paths``: 32 endpoints, setup +621.7 ps at SS and hold
  +32.3 ps at FF, with the loop's and cfg's clocks 2.1 to 15.0 ps apart at
  SS and -0.5 to 8.8 ps at FF (``runs/r24_loop_freq_paths.txt``).

Clean run r25: r24 again, in one piece
--------------------------------------

Since r24's hand-off steps had run in a later session, ``make signoff``
was run once more at commit 8699273, whose design sources, scripts and
constraints are c23a153's (the commits between change documents, records,
the mutant survivor proofs and CI), in a clone of its own with an empty
build folder at 8 threads, from 20:31 to 23:53 (3 h 22 min), with no
interruption. It ended with exit status 0:

=============================== ========== ===============================
step                            ended at   result
=============================== ========== ===============================
walnut_slice to GDS             21:00      0 violations
walnut_slice timing views       21:10      three corners
sign-off, walnut_slice          beside top SIGNOFF PASS (27 passed, lock
                                           compared)
walnut_rx to GDS                22:20      0 violations
functional ECO, to GDS          22:39      64 cells
sign-off, walnut_rx_eco         22:57      SIGNOFF PASS (31 passed)
own checks                      23:13      OWN CHECKS PASS
hand-off views and reports      23:53      every target passed
=============================== ========== ===============================

Every result equals r24's byte for byte: the slice's synthesized
netlist, placement, GDS, DEF, netlist, LEF and timing views, the top's
GDS, DEF and netlist before and after the ECO, and all 72 files of the
hand-off folder but its logs, where the six SPEF files differ only in
their date lines. Both sign-off runs reported r24's figures, so
``runs/signoff.csv`` was written unchanged, and the reports of
``model-ports``, ``view-hold``, ``clock-regions``, ``worst-paths`` and
``loop-freq-paths`` equal h06's apart from the dates of their input
files. So one uninterrupted clean run gives every figure of release 2.0.

``signoff run --release`` on r25's build, in its clone, each with its own
output folder, from 00:00 the next day: walnut_slice (run v15, 4
threads) SIGNOFF PASS with 28 checks passed, and walnut_rx_eco (run v16,
8 threads) SIGNOFF PASS with 32 checks passed, ``record`` among them, in
21 minutes. The mutant survivors were r24's (record "Mutant survivors").

Not done or not checked
-----------------------

- r24's hand-off targets ran in a later session than the rest of r24
  (run h06, above), so r24 is one run in every step but that one; r25
  repeated all of r24 in one piece.
- r23 is not one uninterrupted run (see Run r23).
- The fix was judged by sign-off's drop analysis on t10 and by the rail
  via check. No analysis looked for other rails fed from far away on
  layers above M2.
- t10's ``record`` failed because ``runs/signoff.csv`` then held release
  1.2's figures.
