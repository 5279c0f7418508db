Early timing views, hold after routing and release 1.1
======================================================

Release 1.0 (run r18) carried 5,979 hold buffers at the top, 14% of its
cell area, and its timing views gave every arc one table, the latest
delay. Both came from one cause. ``write_timing_model`` writes each arc
from the latest path, timed without derates, so the slice's early
clock-to-output was its late one, and the top derated the views' early
delays to 0.80 to cover the slice's earliest output (0.851 of the latest at
SS). The top's hold repair then saw every path from a slice launch about
20% of the slice's clock-to-output early, and the repair after global
routing gave those paths another 45 ps for the capture trees' move in
routing. This record covers the fixes, the checks on r18's layouts that
came before any rebuild, trial t11, the clean run r19 and release 1.1.

Views with their own early delays
---------------------------------

Each corner's model is now written, one corner a session, by
``flow/abstract.tcl`` and patched by ``flow/timing_view.tcl`` into two
views: ``NAME_CORNER.lib`` keeps every clock-to-output at its latest
delay, and ``NAME_CORNER_early.lib`` moves it to that output's own earliest
arrival. Both stay underated, since the top derates them by 5% like any
cell. A timer does not derate a check arc, so the setup and hold arcs at
the inputs are timed again in the view session with the level's own
derates (late data and early clock for setup, early data and late clock
for hold). The session first times them without derates and stops unless
they equal the model's own within 0.5 ps (they agreed to 0.00 ps at every
corner). Seen to fail once: run again on a view that it had already
patched, it stopped with a 25.76 ps difference.

The top reads the late view with ``read_liberty -max`` and the early one
with ``-min`` (``read_macro_lib`` in ``flow/kit.tcl``), and the 0.80 early
derate is gone from both modes' constraints. Sign-off reads one Liberty a
corner, so walnut_rx's configuration gives it the late views at the slow
and typical corners and the early view at the fast one, so that setup at
SS and hold at FF through the slices read each output's own delays. Hold
at SS and TT and setup at FF through the slices' ports are read with
one-sided views, and flat timing of both levels (an own check) covers every
mode at every corner.

Writing the views exposed a fault of the old ones. The model session read
the constraints' 5 fF output load, and ``write_timing_model`` timed the
outputs with it but took the drivers' own delay at no load, so every
clock-to-output read about 5 ps slow at the top's lighter loads. The views
are now written without ``set_load`` as well as without
``set_driving_cell``.

Before any rebuild, r18's top was timed at FF for hold, in both modes,
through the new views and flat, endpoint by endpoint (``make view-hold``,
``targets/view_hold.tcl``; listing in ``runs/r18_view_hold.txt``). Flat
timing reads each slice input at the worst path through it. Views minus
flat, ps:

=============================== ====== ======== ======== ========
group, launched by              count  min      median   max
=============================== ====== ======== ======== ========
SRAM inputs, from a slice       256    -2.30    -1.55    -1.02
top registers, from a slice     814    -4.74    -1.72    +1.95
slice inputs, from the top      720    -24.38   -10.89   -1.98
top registers, from the top     4,548  0.00     0.00     +0.24
top registers, from a port      282    0.00     +7.54    +7.54
output ports                    120    -7.54    -7.54    0.00
=============================== ====== ======== ======== ========

No violation that flat timing sees is hidden, and none is added, in either
mode. The paths from the slices agree within 4.7 ps below and 2.0 ps above.
The slice inputs read pessimistic in the views, mostly because the view
session drives the inputs from an ideal edge. The port paths' 7.5 ps is not
a view's: each session takes the port budgets' reference register nearest
the mean clock arrival of the registers it sees, and flat timing sees the
slices' 36,000 registers too.

Sign-off's timing checks on r18's layouts with the new views (run x4,
``--only corners,macros,slack,sdc,constrained,exceptions``) passed: setup
+14.7 ps at SS (+11.6 ps through the old views, whose late tables were
5 ps slow) and hold +1.6 ps at FF, and ``corners`` accepted the early view
at FF.

The hand-off check (``make model-ports``) then found five more faults in
the view writer, on the top's own views and the slices' clock pin, fixed in
commit 4dbf639: margins are kept per clock, since the top's scan_en is
checked against two clocks; only delay tables move in the early view;
inputs bounded by ``set_max_delay`` are timed from their bound; the check
arcs are tables over the input transition (the top's resets read 11 ps
optimistic from an ideal edge); and the clock pin's driver is counted into
the lumped pin as the top counts it (scan_clk's outputs read 6 ps
optimistic). The top also gets views of its shift mode
(``walnut_rx_shift_CORNER.lib``), since that mode clocks everything from
scan_clk. On r18's layouts every one of the 40 port groups of both levels
and modes then lay within 2.5 ps above and 3.2 ps below flat timing.

Hold margins from the measured spread
-------------------------------------

``targets/hold_endpoints.tcl`` timed every endpoint of r18's top at FF on
its global-route database (the stage's own estimate) and on the final one
with its extraction, and ``targets/hold_tables.tcl`` gives the loss of
hold slack between the two, global route less final, ps:

=========================================== ====== ====== ====== ====== ======
group                                       count  mean   p90    p95    max
=========================================== ====== ====== ====== ====== ======
SRAM inputs                                 296    5.3    10.2   10.8   32.4
slice inputs                                720    -2.6   9.0    10.6   63.6
top registers, launched by a slice          816    5.6    11.3   13.1   28.3
top registers, launched by an input port    282    -4.9   2.8    4.7    9.5
top registers, launched by a top register   4,539  1.0    3.4    5.8    42.3
output ports                                120    8.4    14.5   16.8   22.6
=========================================== ====== ====== ====== ====== ======

On the endpoints that had hold buffers, paths from the slices lost
12.6 ps at the 95th percentile and 19.7 ps at most, almost all of it in the
capture clock, which came out of routing 9.2 ps later on average (13.2 ps
at the 95th percentile), while their launch at the slices' clock pins
moved 1.5 ps. The largest losses are on endpoints with over 100 ps of
slack.

So the repairs before routing keep 5 ps on every path (15 ps before) and the
repair after global routing 15 ps on paths from the slices (45 ps before),
and the electrical ECO (``flow/eco_route.tcl``) now repairs hold at FF to
5 ps on the extracted wires of the routed database before its incremental
route. In r18 the flow's final hold at FF equalled sign-off's (+1.6 ps).

Input ports and the shift mode
------------------------------

The 1,606 hold buffers on the input ports' paths in r18 (282 endpoints)
serve both modes, on the same paths: the shift mode read 14.2 ps less hold
slack than the functional mode on the adc and ovl_south paths, and 17.7 ps
less on the axi paths. Counting the buffers each mode needs to bring a path
to 0 ps (``targets/hold_tables.tcl``):

=========== ========= ======== ========== ========== ============
ports       endpoints buffers  functional shift      shift only
=========== ========= ======== ========== ========== ============
adc_*       192       1,234    495        712        217
ovl_south_* 48        253      96         149        53
axi_*       42        119      19         66         47
all         282       1,606    610        927        317
=========== ========= ======== ========== ========== ============

Every one of the 282 endpoints is the D pin of a scan flop, and in the
shift mode scan_en reaches the SE pin of every one of the top's 2,820 scan
flops as a constant 1. OpenSTA still times D there, since case analysis
turns off only the Liberty's conditional arcs. With SE at 1 the flop takes
SI, so a data input's path into D is never captured while scan_en is high.
The shift constraints now declare those paths false (commit 9610287). The
scan shift simulation is the assertion behind it: it runs with every scan
flop's D tied to X, so a flop that took D would show X on its chain.

A hold-only exception was tried first, on r18's build (run x3), and failed
sign-off's ``constrained`` check: "287 ports are timed against a clock for
setup, with hold cut". With the full false path (run x3b), ``constrained``,
``exceptions`` and ``sdc`` passed.

Shift-mode constraints for the hand-off
---------------------------------------

In plain OpenSTA, the resolved shift SDC of r18 gave walnut_rx a worst hold
of 39.6 ps at SS against sign-off's 31.0 ps. The kit's ICG has an
unconditional CLK to GCLK arc and a falling-edge arc with
``when : "(ENA) + (!ENA * SE)"``. With SE held at 1 that condition is always
true, so OpenSTA disables the unconditional arc and passes only the falling
edge::

    report_arrival u_gate_io.u_icg/GCLK:  (scan_clk v) r ---:--- f 5252.82:5299.62

2,530 of the 2,832 register clock pins, the four slices' included, saw
only the falling edge, and ``check_setup`` reported 5,057 unconstrained
endpoints. ``check_setup -no_clock`` does not list them, since a register
counts as clocked when any edge reaches it. The port budgets then counted
from the ungated registers only. The 39.6 ps was ``axi_rdata[6]_reg`` to
``axi_rdata[5]_reg/SI``, two ungated cfg registers; sign-off's 31.0 ps,
``u_input.in_reg[57]_reg`` to ``smp_data[153]_reg/D``, ends behind
``u_gate_io`` and was untimed.

``flow/handoff.tcl`` now writes the shift SDC as the flow reads it, with
test_mode held on the other loads of its tree and the gates' test enables
free, the moved constants under a comment that gives the reason, and the
slice's library named by wildcard. The read-back (``targets/handoff_read.tcl``)
runs ``check_setup`` at SS and FF and fails on an unclocked register or an
unconstrained endpoint; on the old SDC it failed with the 5,057 endpoints.
On r18's files every level and mode then matched sign-off's worst setup and
hold at SS exactly (walnut_rx shift: 747.6 and 31.0 ps), and at FF within
0.3 ps on the slice, whose SDC names the reference registers chosen at SS.

Shared flow steps
-----------------

Detailed routing with its violation count, antenna check and open-net check
is one procedure (``route_and_check`` in ``flow/setup.tcl``) for the route
stage and the electrical ECO, and the view sessions' set-up is one file
(``flow/level_session.tcl``) for the slice's views, the top's models and
the hand-off SDC. The slice's route database came out byte for byte as
r18's.

Trial t11
---------

Trial t11 ran the top from the clock tree on, on r18's placed database,
with the flow of commit 42ad729 and the new slice views, in a scratch
worktree (8 threads). The tree's repair at a 5 ps margin inserted 1,254
hold buffers by the resizer's count (2,386 at 15 ps in an earlier start of
the same trial, stopped for the new margins), global routing 198 and 80 on
the slices' paths, and after routing and the timing ECO (setup +19.4 ps at
SS, hold -3.0 ps at FF on the extraction) the electrical ECO repaired hold
to +5.0 ps with 60 buffers.

Its detailed route then stopped::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_loop.index\[1\]_reg/SI does not have access point

The error ends the OpenROAD session, so the retry inside the stage that
commit 9179adf added never ran. A second attempt that also rerouted the
signal nets of every cell within 1 um of a new one in its row (154 cells,
491 nets) stopped at the same pin. Commit 39b229d keeps the database from
before the detailed route and routes it again in a new session
(``flow/eco_route_again.tcl``, called by make up to three times) with the
wires of the named cell's signal nets removed. On t11 it removed four nets'
wires and routed with 0 violations in 23 minutes.

t11's final top held 2,011 hold buffers (``targets/hold_buffers.tcl``),
722 of them in the two groups launched by the slices (SRAM inputs 291, top
registers 431), input ports 874 and top registers 403, with setup +19.1 ps
at SS. The flow's final report read hold -3.1 ps at FF, from
``memory_data[55]_reg`` into ``u_tap_engine.g_component[0].arrived[38]_reg``:
the electrical ECO repairs hold before the new buffers and the rerouted
nets have wires, so its 5 ps can be used up after routing. t11 was not
signed off.

Run r19
-------

``make signoff`` in a fresh worktree with an empty build folder, on 15
cores, from 06:09 to 09:01 (2 h 51 min), exit status 0. It started at
commit 42ad729. Trial t11 then stopped in the electrical ECO's detailed
route (below), and commit 9179adf added a retry to ``flow/eco_route.tcl``,
its only change. The worktree moved to 9179adf at 07:42, while r19's top
was in detailed routing, so the ECO stage read the new file and every
file that the run read is 9179adf's. The retry did not trigger in r19.
The slice's route database came out byte for byte as r18's, and its views
equal those checked on r18 above.

============================================= ============= ====================
step                                          wall time     result
============================================= ============= ====================
walnut_slice, synthesis to GDS and views      about 40 min  routed, 0 violations
walnut_rx, synthesis to GDS                   1 h 54 min    routed, 0 violations
  of which the tree and its repair            9.8 min       1,279 + 17 hold buffers reported
  of which global route and its repair        12.8 min      313 + 37 reported
  of which detailed route                     30.7 min
  of which timing ECO                         1.6 min       36 cells to SLVT, 7 slowed
  of which electrical and hold ECO            21.4 min      10 buffers, 39 hold buffers
sign-off, walnut_slice (beside the top)       14 min        SIGNOFF PASS (27 passed)
sign-off, walnut_rx                           23 min        SIGNOFF PASS (29 passed)
own checks                                    about 20 min  OWN CHECKS PASS
============================================= ============= ====================

The resizer's counts (RSZ-0032) cover the cells it reports per pass;
``targets/hold_buffers.tcl`` counts every ``hold*`` cell of the final
database, as it did for r18. Sign-off: walnut_rx setup +16.3 ps at SS
(r18 +11.6) and hold +4.4 ps at FF (r18 +1.6), worst slew 276 ps at SS
against 320; walnut_slice setup +31.4 ps and hold +5.1 ps, as in r18. The
electrical and hold ECO (``build/walnut_rx/logs/eco_route.log``)::

    Before the hold repair: SS  setup worst     16.1 ps, total        0.0 ps
    FF  hold  worst     -1.8 ps, total       -1.8 ps
    [INFO RSZ-0046] Found 40 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 39 hold buffers.
    After the hold repair: SS  setup worst     16.1 ps, total        0.0 ps
    FF  hold  worst      5.0 ps, total        0.0 ps
    Routing violations (eco_route): 0

Hold buffers of the final top by the group of the endpoints they delay
(``targets/hold_buffers.tcl``; BUFx2_ASAP7_75t_R, leakage at TT):

=========================================== ====== ====== ======== ======== ======= =======
group                                       r18    r19    r18 um2  r19 um2  r18 nW  r19 nW
=========================================== ====== ====== ======== ======== ======= =======
SRAM inputs                                 1,205  302    87.84    22.02    177.9   41.2
slice inputs                                8      6      0.58     0.44     1.1     0.8
top registers, launched by a slice          2,306  540    168.11   39.37    341.6   73.7
top registers, launched by an input port    1,597  892    116.42   65.03    217.9   121.7
top registers, launched by a top register   853    384    62.18    27.99    116.4   52.4
other and shared                            10     4      0.72     0.29     1.4     0.5
total                                       5,979  2,128  435.87   155.13   856.1   290.3
=========================================== ====== ====== ======== ======== ======= =======

The two groups launched by the slices hold 842, against the target of at
most 800. Their requirement and what is left at FF, means over the
endpoints of their buffers (hold_buffers.tcl's arrivals; skew is capture
less launch at the clock pins, data the path from the launching pin)::

    group                               endpoints  slack  hold  launch capture   skew   data
    SRAM inputs                               226   19.0  50.0   118.8   216.6   97.8  169.3
    top registers, launched by a slice        321   18.4   5.4   118.7   257.1  138.4  164.7
    top registers, launched by an input port  261   15.4   4.5   219.8   245.8   26.0   53.9
    top registers, launched by a top register 278   13.3   5.0   216.7   250.0   33.4   53.2

The slices' paths need 98 ps (SRAMs, with their 50 ps hold time) and
138 ps (tap engine) of skew covered, and the repair after global routing
leaves them 15 ps, less the loss in routing, in steps of one buffer of
about 11 ps; their mean slack at FF is 19 ps. The input ports' group fell
by 705 buffers, from the shift mode's false paths and the 5 ps margin, and
the top registers' by 469.

Top figures, r18 and r19 (sign-off, TT workload): placed cells 23,399 and
19,507; cell area 3,186.6 and 2,899.8 um2; wire 317,553 and 289,155 um;
power 178.61 and 177.67 mW, of which the top's own cells 25.49 and
24.55 mW (leakage 0.557 and 0.558 mW) and the slices and SRAMs 165.07 mW
in both.

Own checks: flat timing 48 of 48 (setup +15.4 ps at SS, hold +3.6 ps at FF
in the functional mode and +4.6 ps in the shift mode), insertion 402.7 ps,
skew 16.2 ps in a slice and 77.2 ps block-wide, slice pins 2.7 ps apart,
cfg_clk 389.8 ps and 13.0 ps with 55.4 ps to dsp_clk at crossings, idle
power 2.43%, SLVT 5.60% and 3.72%, IR sums 2.53% and 2.35%, utilization
67.87%, channels 10.02 um, both scan flushes and the four-state reset check.

Worst paths (``make worst-paths``; ``runs/r19_worst_paths.txt``): the
ten worst setup paths at SS run from +16.3 ps (the tap engine's
``master_update[145]`` into its row registers, 20 stages, limited by a
55.6 ps step at ``_20298_``) through the slices' ``dec_valid`` into SRAM
0's ``ce_in`` (+16.6 ps, 611 um) to +29.4 ps. The loop spine,
``u_slice0/perr_data[3]`` into ``u_loop.error_sum[13]``, has +17.8 ps (r18
+12.5 ps), 22 stages. The worst hold paths at FF (+4.6 to +7.7 ps) are scan
links in the tap engine and AXI inputs into their registers.

Hand-off run h02
----------------

``make handoff``, ``make model-ports``, ``make view-hold``, ``make
worst-paths`` and ``make clock-regions`` ran on r19's build in a worktree
of commit 4dbf639, whose source files were dated before the build's files
so that ``make`` rebuilt nothing (``make -n handoff`` listed only the
hand-off steps). The slice's hand-off views are therefore the ones that
r19 was built and signed off with, written by 9179adf's view writer; the
top's late and early views of both modes were written by 4dbf639's.

The hand-off files read back in plain OpenSTA with ``check_setup`` clean
(every register clocked, every endpoint constrained) at SS and FF in both
modes. Worst slacks against sign-off's, ps:

======================= ============= ============= =============
level, mode, corner     setup / hold  sign-off      difference
======================= ============= ============= =============
walnut_slice func SS    31.4 / 21.3   31.4 / 21.3   0
walnut_slice func FF    169.9 / 5.4   170.1 / 5.1   hold +0.3
walnut_rx func SS       16.3 / 21.3   16.3 / 21.3   0
walnut_rx func FF       330.7 / 4.6   330.4 / 4.4   hold +0.2
walnut_rx shift SS      775.8 / 21.3  775.8 / 21.3  0
walnut_rx shift FF      841.9 / 4.6   841.9 / 4.6   0
======================= ============= ============= =============

The FF differences are on port paths: the one resolved SDC per mode names
the reference registers nearest the mean at SS, and sign-off picks them
again at FF.

``make model-ports`` timed every port group of both levels and both modes
through the hand-off views and flat, with one generated SDC and the same
derates on both sides, and gives views minus flat for setup at SS and hold
at FF. On r19's views every group of the slice lay within 4.4 ps above and
2.4 ps below flat timing, and every group of the top within 1.0 ps, except
one: the top's ``scan_in`` in the shift mode read setup 20.2 ps above flat
(10157.1 against 10136.9 ps, at a 10 ns period). Those paths run into the
slices' scan inputs, whose check arcs in r19's slice views are single
values timed from an ideal edge; 4dbf639's writer makes them tables over
the input transition. The check failed on it::

    FAIL walnut_rx shift scan_in: setup at SS +20.2 ps (views 10157.1 at scan_in[18], flat 10136.9 at scan_in[18])
    FAIL model_ports: 40 groups, band +5/-25 ps, 1 failures

The first run also failed the top's shift-mode adc, ovl_south and axi
groups, whose paths into scan flops' D pins flat timing still timed: the
check's own constraints lacked the shift mode's false paths. Commit
9bd38a1 adds them, and those groups then have no path on either side.

In a scratch copy (run h02b), 4dbf639's writer wrote new slice views of
r19's slice at SS and FF and the top's shift views on them, and the top's
shift-mode scan_in group then read setup 2.6 ps above flat at SS
(10139.4 against 10136.9 ps) and hold 0.3 ps above at FF. The other groups
were not timed there, and the hand-off keeps the views that r19 was signed
off with.

Hold at FF through the slices' views against flat timing on r19's layouts
(``make view-hold``; views minus flat, ps): paths from the slices into the
SRAMs read 2.9 ps below to 0.0 ps, into top registers 4.7 ps below to
14.8 ps above flat, and the slice inputs 28.5 to 1.8 ps below. No violation
was hidden or added in either mode. 31 of the 813 top registers launched
by the slices read more than 5 ps above flat (up to 14.8 ps), all in the
tap engine at the end of long wires from the slices' outputs, and the
least flat slack among them is 14.4 ps. For example ``u_slice0/grad_data[190]`` into
``u_tap_engine.g_component[7].arrived[22]_reg`` (views 55.1 ps, flat
40.3 ps): the view times its clock-to-output into the net's whole
capacitance, 13.7 ps later at the pin than the slice's BUFx2 into the
routed wire in flat timing. Flat timing, an own check, reads every such
path.

Release run v2
--------------

``signoff run --release`` on r19's build, each with its own output folder:
walnut_slice in the worktree of commit 9179adf (run v2), and walnut_rx in
a worktree of commit 1672f50 (run v3), whose shift constraints also name
the flops that scan insertion turns into scan flops, so that they read on
the synthesized netlist as well (CI's early check had failed on them). On
r19's final netlist that names the same 2,820 D pins. walnut_rx had also
passed ``--release`` with 9179adf's constraints (run v2, 30 checks).

::

    SIGNOFF PASS walnut_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS walnut_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 is declared on these two runs. Its layouts are r19's, built by
commit 9179adf; the hand-off views were written on them by commit 4dbf639
(run h02).

Trial t12
---------

Trial t12 is the second attempt at the slices' hold buffers. It ran the
top from the clock tree on, on r19's placed database and slice views, with
the flow of commit 4dbf639 plus the router retry, and 10 ps in place of
15 ps on the slices' paths after global routing (between the 90th
percentile of r18's loss, 11.1 ps, and its mean, 5.6 ps), leaving more to
the repair on the extracted wires. After the timing ECO it read setup
+14.5 ps at SS and hold -2.0 ps at FF, and the electrical ECO added 60 hold
buffers. Its detailed route then stopped on another pin::

    [ERROR DRT-1231] Pin u_tap_engine.g_row\[0\].row\[188\]_reg/SI does not have access point

and make's retry (``flow/eco_route_again.tcl``) stopped once more, at
``u_tap_engine.g_row\[1\].row\[186\]_reg/SE``, and routed with 0 violations
on its second attempt, with both cells' nets removed. t12's final top held
1,924 hold buffers (``targets/hold_buffers.tcl``), 637 of them in the two
groups launched by the slices (SRAM inputs 223, top registers 414), with
setup +15.0 ps at SS; but the flow's final report read hold -4.3 ps at FF,
as t11's did after its retry. The 10 ps margin meets the target on this
placement, and the 5 ps that the electrical ECO keeps is not enough where
the router reroutes nets after it. t12 was not signed off, and its flow is
not part of release 1.1.

Not done or not checked
-----------------------

- The target of at most 800 hold buffers in the two groups launched by the
  slices was met by t11 (722) and t12 (637), but missed by r19 (842), the
  clean run. Both trials ended with hold misses in the flow's final report
  (-3.1 and -4.3 ps at FF) after the router's retry.
- The view writer's corrections of commit 4dbf639 (clock-pin drive, input
  transition tables, delay tables only in the early view) and the router
  retry of commit 39b229d have not been through a clean ``make signoff``.
  r19's slice views are 9179adf's.
- ``make view-hold`` is not one of the own checks run by ``make signoff``;
  it was run by hand on r18's and r19's layouts.
- The shift-mode false path's assertion is the scan shift simulation at zero
  delay with every D at X; no formal proof was run.
- The top's views were compared with flat timing at 5 fF loads and 0 port
  delays only, and at SS and FF, not TT.
