Trial build a08: both levels around the recovered slice, with the ECO
======================================================================

Release 2.0's second step: the top built, routed, ECO'd and signed off
around trial a06's slice before any clean run, to measure what the design
review's cases A1 to A3 ask for (the hold spread and hold buffers, the
bumps and the drop, the ECO's net budget and equivalence) and the power,
and to find what a clean run would meet. It found three faults (the design
review's D1 to D3), whose fixes are in commits 1d131cf to 3db58b8.

Build
-----

Commit ed0b4df, in a clone of its own with its own build folder, on 15
cores: the top from 08:11 to 09:48 (1 h 37 min), the ECO to 10:16, sign-off
to 10:43 and the own checks to 11:07. The slice is a06's build (commit
4cdf869), copied with its sign-off report: the slice's RTL, constraints and
flow scripts are unchanged since then, and its synthesized netlist is the
same byte for byte with the later shared mapping steps. The top starts from
a07's placement (commit 070bdff), whose scripts are also unchanged. The bump
lists of both top configurations were generated from a07's power grid before
the build (``openroad -exit flow/bumps.tcl``). Then ``make final-top``,
``eco-top``, ``signoff-eco``, ``own-checks-eco``, the hand-off targets and
``loop-freq-paths``, as ``make signoff`` runs them after the slice.

The top's netlist and the patched one are release 1.2's byte for byte.

================================ =========== ===============================
step                             wall time   result
================================ =========== ===============================
tree                             6.7 min     hold repair: 1,588 buffers
global route                     10.8 min    no overflow; SS setup -59.0 ps
detailed route                   24.6 min    0 violations
timing ECO (Vt)                  1.3 min     7 paths, 38 cells to SLVT
electrical ECO, first pass       26.9 min    63 cells, 126 nets, 0 violations
electrical ECO, second pass      23.3 min    8 cells, 15 nets, 0 violations
functional ECO, to GDS           26.5 min    64 cells, 225 nets rerouted
sign-off, walnut_rx_eco          27 min      28 passed; lvs and levels failed
own checks                       24 min      6 passed; flat_timing and
                                             clock_targets failed
================================ =========== ===============================

Timing by stage
---------------

Global routing's estimate read -59.0 ps at SS on the tap engine's
``g_component[6].arrived[3]_reg`` into its ``gradient[24]_reg`` (release
1.2: -17.7 ps on the same kind of path). The arrived register, which takes
slice 0's gradient word, sat 69 um south of the four-way sum that it feeds,
and its single-size scan flop drove that wire at 357 ps of slew. After
detailed routing and extraction the timing ECO's Vt swaps brought setup to
+17.2 ps at SS (release 1.2: +17.8 ps), and the final top read +20.6 ps at
SS and +4.9 ps of hold at FF before the functional ECO, +20.3 ps and
+5.2 ps after it (the flow's figures). The electrical ECO's first pass fixed
28 slew misses with 26 buffers and 38 hold endpoints with 37 buffers.

Hold spread and hold buffers (case A1)
--------------------------------------

``targets/hold_endpoints.tcl`` timed every endpoint of the top at FF on the
global-route database and on the final one, and ``targets/hold_tables.tcl``
gives the loss of hold slack between the two, global route less final, ps:

=========================================== ====== ====== ====== ====== ======
endpoints with hold buffers                 count  mean   p90    p95    max
=========================================== ====== ====== ====== ====== ======
SRAM inputs                                 226    -2.2   2.4    3.1    6.2
top registers, launched by a slice          425    -1.0   0.9    1.3    2.7
top registers, launched by an input port    279    -4.0   1.0    1.7    7.7
top registers, launched by a top register   375    0.4    4.7    5.7    12.3
all                                         1,305  -1.4   2.8    4.2    12.3
=========================================== ====== ====== ====== ====== ======

Over every endpoint the loss was 9.7 ps at the 95th percentile and 49.0 ps
at most (slice inputs with over 200 ps of slack). The spread is smaller
than on release 1.1's layouts (r18: 12.6 ps at the 95th percentile on the
buffered paths from the slices), so both margins stand: 5 ps on every path
covers the 95th percentile of every buffered group, and 10 ps on paths from
the slices covers their largest loss. The comment on the margins in
``flow/walnut_rx.tcl`` gives these figures. The section of the tables on
the input ports in both modes stopped with an error (a hold buffer whose
nearest endpoint, ``access_read_reg/D``, has no path from an input port in
the shift mode), so it was not read.

``targets/hold_buffers.tcl`` counted 2,313 hold buffers in the top's final
database (all BUFx2_ASAP7_75t_R, 168.6 um2, 315.6 nW of leakage at TT):
313 on the SRAM inputs, 591 on paths launched by the slices, 935 on paths
from the input ports, 469 between the top's registers and 5 on a clock-gate
enable. The targets are at most 3,000 and at most 800 launched by the
slices (release 1.2: 1,945 and 629).

Bumps and drop (case A2)
------------------------

The die of 196.776 by 295.11 um takes 12 bump rows, so 24 VDD and 24 VSS
bumps (release 1.2: 28 and 24). Sign-off's ``ir`` check passed, and the own
check ``ir_targets`` added the levels' drops per rail:

=========== ============ ============ ============
rail        slice        top          sum
=========== ============ ============ ============
VDD         0.29%        2.08%        2.37%
VSS         0.29%        2.04%        2.33%
=========== ============ ============ ============

against 0.5%, 2.5% and 3% (release 1.2: 2.25% and 2.09% at the top, sums
2.53% and 2.35%). The slices' lower power outweighs the fewer bumps. No
change to the grid or outline is needed.

The functional ECO on the new base (case A3)
--------------------------------------------

``flow/func_eco.tcl`` found every start cell and net by name and read the
state codes from both syntheses' logs (READ_ACCEPT, ACCESS and
READ_RESPONSE are ``u_axi.state[2]``, ``[5]`` and ``[4]``, as in release
1.2). It added the same 64 cells, the repair stage changed nothing, and 225
of the start's 20,672 signal nets were rerouted. The budget is now
2% of that count, 413 (``signoff/walnut_rx_eco.toml``; release 1.2: 407 of
20,355). Sign-off's ``equiv``, ``rtl``, ``frozen`` and ``goals`` checks
passed, and its three faults each failed the bench as they must. The new
read path (``make loop-freq-paths``) has +631.9 ps of setup at SS and
+29.1 ps of hold at FF (release 1.2: +627.4 and +26.1 ps). The
detail picture of the patch still used release 1.2's fixed window, which
misses the new die's north-east corner; it now frames the patch's own cells.

Power
-----

Sign-off's full-load power at TT with the workload's activity is 160.96 mW
at the top, against 177.63 mW in release 1.2 (-9.4%), with each slice at
30.10 mW (34.28 mW). The own check ``power_targets`` read idle power with
every regional gate closed at 2.73% of full load (release 1.2: 2.42%).

Sign-off and own checks
-----------------------

``signoff run signoff/walnut_rx_eco.toml -j 8 --record``: SIGNOFF FAIL, 28
passed, failed ``lvs`` and ``levels``, not applicable ``lock`` (no lock on
this machine's copy), ``antenna``, ``rebuilt`` and ``record``. ``levels``
failed because the copied slice report of a06 is a FAIL, on its ``record``
check alone (``runs/signoff.csv`` holds release 1.2's figures). ``lvs``
found one short in the GDS, ``grad_data[618]`` to a repeater net of the
top, which the design review's D1 explains: the slice's abstract left
strips of 0.6 to 0.8 um along its south and north edges unobstructed, the
slice routes there, and the top ran an M2 wire onto slice 3's
``grad_data[42]`` near its south edge. The ``drc`` deck ran on 120 of the
die's 600 windows and passed. ``mutants`` passed with four survivors on the
patched RTL: 15 (``u_capture.u_sram3.read_pending`` stuck at 1), 26 (a
rotator Booth digit), 101 (shadow tap 1's gate with ``!rst_n`` inverted)
and 107 (``u_sequencer.io_enable`` stuck at 1).

Own checks (``targets/own_checks.sh eco``): ``scan_slice``, ``scan_top``,
``reset_xcheck``, ``power_targets``, ``area_targets`` and ``ir_targets``
passed. ``flat_timing`` failed on ``flat_hold_shift_FF`` at -6.9 ps
(design review D2): ``scan_in[6]`` into slice 0's ``perr_data[0]_reg``,
and ``scan_in[7]`` into its ``tap_data_q[29]_reg`` at -3.9 ps, where
sign-off read +3.7 ps, because flat timing takes the shift mode's reference
register among the slices' registers (8.6 ps earlier at FF). Every other
flat figure passed: setup +17.4 ps at SS, hold at FF +1.0 ps in the
functional mode (``ovl_south_data[21]`` into ``smp_data[21]_reg``, with
the reference register in slice 1). ``clock_targets`` failed ``clock_paths`` (2,816 registers
behind two gates) and ``slice_gates`` (design review D3): the check's rule
of at most one gate per clock path predates the slice's own gates. Run
again on a08's layouts with the rule corrected, every clock target passed:

============================= ======== =================================
target                        limit    a08
============================= ======== =================================
dsp_clk insertion (flat, SS)  595 ps   375.9 ps
block-wide skew               100 ps   61.3 ps
skew in a slice               80 ps    28.4 ps
slice clock pins              20 ps    2.6 ps
cfg_clk insertion, skew       595, 100 365.1, 17.0 ps
skew at crossings             100 ps   48.9 ps
============================= ======== =================================

``area_targets``: slice utilization 74.15% after routing, channels 10.008
um, SLVT 9.10% of the slice's cells and 3.86% of the top's (limit 32%).

Hand-off views
--------------

``make handoff model-ports view-hold clock-regions worst-paths
TOP_DESIGN=walnut_rx_eco`` on a08's build. ``model-ports`` passed: all 40
port groups lie within +2.5 and -4.4 ps of flat timing at the top (release
1.2: +2.4 and -3.3 ps) and within +0.7 and -0.5 ps at the slice, against the
band of +5 and -25 ps. ``view-hold`` failed, as it must where flat timing
sees a violation that the views hide: the two slice scan inputs of D2
(``u_slice0/scan_in[2]``, views +3.70 ps, flat -6.93 ps; ``scan_in[3]``,
+6.56 and -3.95 ps), and no violation added by the views. Through the
views the top's registers fed from its ports read 7.2 ps more hold slack
than flat in the functional mode and 8.4 ps more in the shift mode
(release 1.1 on r20: 6.7 and 7.8 ps), the slices' scan inputs 10.2 to
11.1 ps more. In the shift mode two of the four top registers fed from a
port, the top chains' first flops, read +1.55 and +2.50 ps flat
(``smp_data[1]_reg/SI`` and ``dec_data[5]_reg/SI``); the clean run's
fixes do not widen their margin, which the shift session still repairs to
5 ps through the views.

Against release 1.2
-------------------

=================================== ================= =================
figure                              release 1.2 (r22) trial a08
=================================== ================= =================
top die                             212.6 x 318.9 um  196.8 x 295.1 um
top die area                        67,791 um2        58,071 um2
top placed cells                    19,356            19,678
top cell area                       2,885.3 um2       2,894.7 um2
top wire length                     289,524 um        272,812 um
full-load power (TT)                177.63 mW         160.96 mW
slice power (TT)                    34.28 mW          30.10 mW
top setup at SS (sign-off)          +20.4 ps          +20.3 ps
top hold at FF (sign-off)           +3.3 ps           +3.7 ps
hold buffers (from the slices)      1,945 (629)       2,313 (591)
IR sums, VDD and VSS                2.53%, 2.35%      2.37%, 2.33%
ECO: cells, nets rerouted           64, 218           64, 225
idle power, share of full load      2.42%             2.73%
=================================== ================= =================

Picture: ``runs/a08_walnut_rx_eco_final.png``, the ECO'd top of a08,
routed (``make eco-top``): the four slices in a column with slice 0 at the
south, and the SRAMs and the top's logic in the east strip.

What the clean run takes from it
--------------------------------

- Commit 2112204: the ECO's net budget of 413, and the hold margins kept
  with a08's spread in their comment.
- Commit 1d131cf: the slice's abstracts obstruct M1 to M5 over the whole
  outline (D1). Tried on a08's placed slice: the Liberty view is the same
  byte for byte and only the LEF's metal obstructions change.
- Commit f249d84: the top's shift session repairs the slices' scan inputs
  to 15 ps of hold first (D2). Tried on a08's tree database: 16 pins, 3
  buffers.
- Commit 6ac1718: the own clock checks' rule allows a slice's own gate
  (D3), with ``targets/clock_paths_test.tcl`` in CI.
- Commit 84db6df: after the tree the top repairs its dsp_clk data inputs'
  hold to 15 ps before the other endpoints, since flat timing read
  ``ovl_south_data[21]`` at +1.0 ps at FF in the functional mode for the
  same reason as D2. Tried on a08's placement: 240 endpoints, 1,092
  buffers, then 706 for the rest, against 1,588 in all in a08.
- Commit 3db58b8: the two new repair passes and the shift session share
  one procedure for repairing a set of endpoints alone
  (``repair_hold_at``), with the same counts on a08's databases.

Not measured on a08, because its layout changes with D1 and D2: the
clean run's own figures, which its record gives.
