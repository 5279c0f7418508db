Electrical ECO in two passes, clean run r20 and release 1.1
===========================================================

Release 1.1 was first declared on run r19 with two misses: 842 hold buffers
launched by the slices against at most 800, and the top's shift-mode
scan_in model 20.2 ps above flat timing against at most 5 ps. Trials t11
and t12 had met the first with smaller margins after global routing, but
ended with hold misses at FF in the flow's final report. This record
traces those misses to the electrical ECO, covers the fix (a second pass
on the extraction of the first pass's routed database), trial t13, the
clean run r20 at commit 0ea6bb6, its hand-off run h03 and release runs v4
and v5, the setup miss that r20 showed in the timing ECO, with trial t14,
and the clean run r21 at commit 96dddb2 with release runs v6 and v7, on
which release 1.1 now stands.

Why the electrical ECO left hold misses
---------------------------------------

Trials t11 and t12 met the target for hold buffers launched by the slices
(722 and 637), but both ended with a hold miss at FF in the flow's final
report (-3.1 and -4.3 ps). t12's final database, timed on its extraction
(``report_checks -path_delay min -corner FF``), has one endpoint under
+4.6 ps::

    memory_data[181]_reg/SI (SDFHx1_ASAP7_75t_L)  262.2  257.9   -4.3 (VIOLATED)

a scan link from ``u_tap_engine.g_component[4].arrived[78]_reg/QN``, with
no hold buffer. On the extraction of the timing ECO (``eco.spef``), which
the electrical ECO reads, the same link had +27.5 ps::

    Fanout    Cap   Slew  Delay   Time   Description
         3   19.5  106.2   60.9  283.3 v u_tap_engine.g_component[4].arrived[78]_reg/QN
                   106.3    0.9  284.2 v memory_data[181]_reg/SI
                            -0.9  256.8   library hold time
                                  27.5   slack (MET)

and on the final extraction::

         3    3.5   25.7   35.7  257.7 v u_tap_engine.g_component[4].arrived[78]_reg/QN
                    25.7    0.2  257.9 v memory_data[181]_reg/SI
                             4.9  262.2   library hold time
                                  -4.3   slack (VIOLATED)

The slew repair of the electrical ECO had put a repeater on that net
(``wire6834``, a BUFx2 that now drives two of its three loads), which took
16 fF off the flop's output: 25 ps less clock-to-output and 5.8 ps more
hold time at the flop's sharper input slew. The electrical ECO repairs
hold after its slew repair, in the same session and on the parasitics
that it read at the start; its hold repair read every endpoint at +5.1 ps
or more when it ended, so it timed this link with the net's old extracted
network. The session warns ``EST-0027 no estimated parasitics. Using wire
load models.`` for the nets that it makes. The router's retry was not the
cause: none of the eight nets whose wires it removed lies on this path.
t11's build was not kept, so its miss (-3.1 ps, ``memory_data[55]_reg``
into ``arrived[38]_reg``) was not traced.

The fix (commit 0ea6bb6) runs the electrical ECO twice. The first pass
(``eco`` to ``eco_route``) is as before. ``flow/extract.tcl`` then
extracts the first pass's routed database, and the second pass
(``eco_route`` to ``eco_hold``) repairs slew and hold again on that
extraction, with the same 5 ps margin, and routes only what it changed,
with the same router retry; where nothing changed it routes nothing. The
second pass's own new nets are a few hold buffers' short nets.

Trial t13
---------

Trial t13 ran the second pass on t12's ``eco_route`` database, with the
flow of commit 0ea6bb6, in a copy of t12's build (8 threads). The
extraction took 12 s. The pass read FF hold -4.3 ps, inserted 2 hold
buffers (``memory_data[181]_reg/SI`` and one more endpoint under the
margin), routed 4 nets again in 21 minutes with 0 violations, and the
final report read::

    SS  setup worst     15.0 ps, total        0.0 ps
    SS  hold  worst     21.9 ps, total        0.0 ps
    FF  hold  worst      5.1 ps, total        0.0 ps

``signoff run signoff/walnut_rx.toml --only slack`` on t13's build passed
(42 of 42 items, setup +15.0 ps at SS, hold +4.3 ps at FF).
``targets/hold_buffers.tcl`` counted 1,926 hold buffers, 637 of them
launched by the slices (SRAM inputs 223, top registers 414), 140.4 um2 and
262.8 nW at TT. t13 was not signed off in full; it decided the next clean
run.

Run r20
-------

``make signoff`` at commit 0ea6bb6 in a fresh worktree with an empty build
folder, on 15 cores, from 11:15 to 14:23 (3 h 08 min), exit status 0. No
file that it read changed during the run. Trial t14 ran beside it from
13:07 on, in its own worktree and build folder.

============================================= ============= ====================
step                                          wall time     result
============================================= ============= ====================
walnut_slice, synthesis to GDS and views      50 min        routed, 0 violations
walnut_rx, synthesis to GDS                   1 h 34 min    routed, 0 violations
    of which the electrical ECO, first pass   23.2 min      12 buffers, 129 hold buffers
    of which the electrical ECO, second pass  20.8 min      1 hold buffer
sign-off, walnut_slice (beside the top)       10 min        SIGNOFF PASS (27 passed)
sign-off, walnut_rx                           22 min        SIGNOFF PASS (29 passed)
own checks                                    21 min        OWN CHECKS PASS
============================================= ============= ====================

The slice came out as in r18 and r19: its sign-off figures are equal to
theirs (setup +31.4 ps at SS, hold +5.1 ps at FF), and its views are those
of commit 4dbf639's writer, which r19's slice never had. The top read them
from the clock tree on.

The electrical ECO's first pass read FF hold -8.3 ps on the timing ECO's
extraction and 12 pins over the slew limit, inserted 12 buffers on 11
nets and 129 hold buffers, and routed 279 nets with 0 violations. The
second pass read its routed database's extraction::

    Before the electrical ECO: 0 pins over the slew limit; SS  setup worst      6.1 ps, total        0.0 ps
    FF  hold  worst      4.8 ps, total        0.0 ps
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Electrical ECO (eco_hold): 1 new, resized or moved cells (0 upsized), 2 nets to route again
    Routing violations (eco_hold): 0

so on r20 the first pass's parasitics were 0.2 ps short of its own
margin, and no endpoint was under zero. The second pass still costs a full
detailed route (21 minutes) when it changes anything.

Sign-off: walnut_rx setup +6.1 ps at SS and hold +4.7 ps at FF, worst
slew 283 ps at SS against 320 (``wire5227/A``); walnut_slice setup
+31.4 ps and hold +5.1 ps. The top's setup misses the target of at least
+10 ps; the next section gives the cause.

Hold buffers of the final top by the group of the endpoints they delay
(``targets/hold_buffers.tcl``; BUFx2_ASAP7_75t_R, leakage at TT):

=========================================== ====== ====== ====== ======== ======== ======= =======
group                                       r18    r19    r20    r19 um2  r20 um2  r19 nW  r20 nW
=========================================== ====== ====== ====== ======== ======== ======= =======
SRAM inputs                                 1,205  302    219    22.02    15.97    41.2    29.9
slice inputs                                8      6      4      0.44     0.29     0.8     0.5
top registers, launched by a slice          2,306  540    410    39.37    29.89    73.7    55.9
top registers, launched by an input port    1,597  892    892    65.03    65.03    121.7   121.7
top registers, launched by a top register   853    384    416    27.99    30.33    52.4    56.8
other and shared                            10     4      4      0.29     0.29     0.5     0.5
total                                       5,979  2,128  1,945  155.13   141.79   290.3   265.3
=========================================== ====== ====== ====== ======== ======== ======= =======

The two groups launched by the slices hold 629 (r19 842), within the
target of at most 800, and the top 1,945 within 3,000 (r18: 435.87 um2 and
856.1 nW). Their requirement and what is left at FF, means over the
endpoints of their buffers::

    group                               endpoints  slack  hold  launch capture   skew   data
    SRAM inputs                               200   13.7  50.0   120.0   220.5  100.6  166.8
    top registers, launched by a slice        296   13.8   5.5   119.8   259.1  139.3  161.1
    top registers, launched by an input port  261   17.4   4.5   221.7   245.7   24.1   54.0
    top registers, launched by a top register 292   14.1   5.0   217.3   250.9   33.6   53.9

Against r19 the slices' groups keep about 5 ps less slack at FF (13.7 and
13.8 ps against 19.0 and 18.4), which is the 5 ps taken off their margin
after global routing.

Top figures, r19 and r20 (sign-off, TT workload): placed cells 19,507 and
19,292; cell area 2,899.8 and 2,877.9 um2; wire 289,155 and 287,538 um;
power 177.67 and 177.56 mW, with the slices and SRAMs at 165.07 mW in
both.

Own checks: flat timing 48 of 48 (setup +6.1 ps at SS, hold +3.8 ps at FF
in the functional mode and +4.7 ps in the shift mode), insertion 405.3 ps,
skew 16.2 ps in a slice and 74.3 ps block-wide, slice pins 1.1 ps apart,
cfg_clk 384.9 ps and 12.6 ps with 45.5 ps to dsp_clk at crossings,
clock-gate enables setup +55.0 ps at SS and hold +439.0 ps at FF, idle
power 2.42% (3.50 of 144.56 mW), SLVT 5.60% and 3.74%, IR sums 2.53% and
2.35%, utilization 67.87%, channels 10.02 um, both scan flushes and the
four-state reset check.

Setup in the timing ECO
-----------------------

The timing ECO (``flow/eco.tcl``) is the top's last setup repair: it
balances the clock tree again on the extracted wires, then moves every cell
of each path under ``eco_setup_margin`` at SS to SLVT, round by round. Run
r20 read, in ``eco.log``::

    Before the ECO: SS  setup worst     -7.9 ps, total       -7.9 ps
    After the clock balance: SS  setup worst    -16.8 ps, total      -24.7 ps
    Setup round 0: 2 paths, 32 cells to SLVT
    After the setup swaps: SS  setup worst      6.0 ps, total        0.0 ps

With a margin of 5 ps no path was left under it after one round, and the
top ended at +6.1 ps at SS in the flow's final report, under the target of
+10 ps. Run r19 had met the target only by the round's overshoot: from
-16.9 ps it swapped its paths to +14.0 ps in one round. The margin is now
15 ps, the setup margin of the repairs after the tree and after global
routing (commit 96dddb2). Trial t14 ran the ECO stages again on r20's
routed database with it::

    After the clock balance: SS  setup worst    -16.8 ps, total      -24.7 ps
    Setup round 0: 7 paths, 57 cells to SLVT
    After the setup swaps: SS  setup worst     17.8 ps, total        0.0 ps

t14 then ran both electrical ECO passes, with the same counts as r20
(first pass 141 cells and 279 nets, second pass 1 hold buffer on 2 nets,
both routed with 0 violations), and its final report read setup +20.5 ps
at SS and hold +5.2 ps at FF. ``signoff run signoff/walnut_rx.toml --only
slack`` on its build passed (setup +20.5 ps at SS, hold +4.7 ps at FF).
It holds the same 1,945 hold buffers as r20, and 746 SLVT cells of 19,292
(3.87%; r20 721). t14 was not signed off in full, and commit 96dddb2 has
not been through a clean run.

Hand-off run h03
----------------

``make handoff``, ``make model-ports``, ``make view-hold``, ``make
worst-paths`` and ``make clock-regions`` ran on r20's build in its own
worktree at commit 0ea6bb6, after ``make signoff`` had ended, so the
slice's hand-off views are the ones that r20's top was built and signed
off with, and both levels' views come from commit 4dbf639's writer.

The hand-off files read back in plain OpenSTA with ``check_setup`` clean
(every register clocked, every endpoint constrained) at SS and FF in both
modes of both levels. Worst slacks against sign-off's, ps:

======================= ============= ============= =============
level, mode, corner     setup / hold  sign-off      difference
======================= ============= ============= =============
walnut_slice func SS    31.4 / 21.3   31.4 / 21.3   0
walnut_slice func FF    169.9 / 5.4   170.1 / 5.1   hold +0.3
walnut_rx func SS       6.1 / 20.5    6.1 / 20.5    0
walnut_rx func FF       324.9 / 5.2   327.3 / 5.2   setup -2.4
walnut_rx shift SS      773.8 / 20.5  773.8 / 20.5  0
walnut_rx shift FF      840.7 / 4.7   840.7 / 4.7   0
======================= ============= ============= =============

The FF differences are on port paths, as in h02: the one resolved SDC per
mode names the reference registers nearest the mean at SS, and sign-off
picks them again at FF.

``make model-ports`` passed: all 40 port groups of both levels and both
modes lie within the band of 5 ps above and 25 ps below flat timing
(``runs/r20_model_ports.txt``). The slice's groups read within 0.4 ps
above and 0.2 ps below flat, and the top's within 2.4 ps above (scan_in in
the shift mode, setup at SS, 10036.2 against 10033.9 ps) and 3.3 ps below
(scan_out in the shift mode, setup at SS). The top's scan_in group read
+20.2 ps in h02 through r19's slice views, whose scan-input checks were
single values timed from an ideal edge; r20's slice views carry them as
tables over the input transition, as h02b had predicted (+2.6 ps).

``make view-hold`` (``runs/r20_view_hold.txt``): hold at FF, endpoint by
endpoint, through the slices' views against flat timing, in both modes.
No violation was hidden or added. Views minus flat, ps:

=========================== ======= ===================== =====================
group                       count   r19 min to max        r20 min to max
=========================== ======= ===================== =====================
SRAM inputs, from slice     256     -2.94 to -0.01        -3.01 to -0.32
slice inputs, from top      720     -28.54 to -1.83       +0.32 to +2.77
top registers, from slice   812     -4.74 to +14.81       -2.92 to -0.17
top registers, from port    290     0.00 to +6.25         0.00 to +6.67
output ports, from top      120     -6.25 to 0.00         -6.67 to 0.00
=========================== ======= ===================== =====================

(functional mode; r19 had 813 top registers from the slices.) The 31 tap
engine registers at the end of long wires from the slices, which read up
to 14.8 ps above flat through r19's views, now read below it, and no
endpoint launched by a slice reads more hold through the views than flat.
r20's views come from commit 4dbf639's writer, whose corrections are
listed in the record "Early timing views, hold after routing and release
1.1"; which of them moved these endpoints was not traced. The port groups move by one constant, 6.7 ps
in the functional mode and 7.8 ps in the shift mode (r19 6.2 and 6.5 ps):
the port budgets count from the register nearest the mean clock arrival,
and through the views the slices' registers are not among those averaged.

Worst paths (``make worst-paths``; ``runs/r20_worst_paths.txt``): the
four worst setup paths at SS run from the tap engine's
``master_update[145]`` into four row registers, 20 stages, +6.1 to
+7.5 ps, limited by a 50.3 ps step at ``_20207_``; the next is +20.5 ps.
The loop spine, ``u_slice0/perr_data[4]`` into ``u_loop.error_sum[12]``,
has +68.1 ps over 18 stages (r19 +17.8 ps). The worst hold paths at FF
(+4.7 to +5.6 ps) are mostly slice outputs into the tap engine and the
SRAMs behind hold buffers, with an input register and an AXI input in the
functional mode, and SRAM address inputs in the shift mode.
``make clock-regions`` wrote ``runs/r20_clock_regions.txt``, whose
tables the integration notes give.

Release runs v4 and v5
----------------------

``signoff run --release`` on r20's build, in its worktree at commit
0ea6bb6: walnut_slice (run v4, 6 cores, started after r20's slice
sign-off while the top was in layout) gave SIGNOFF PASS with 28 checks
passed; walnut_rx (run v5, 8 cores, after ``make signoff`` had ended) gave
SIGNOFF PASS with 30 passed, in 23 minutes. Release 1.1 was declared on
these two runs first, with r20's setup miss; it now stands on r21.

Run r21 and release runs v6 and v7
----------------------------------

``make signoff`` at commit 96dddb2 (the timing ECO's 15 ps setup margin)
in a fresh worktree with an empty build folder, on 15 cores, from 13:50 to
16:54 (3 h 04 min), exit status 0, beside r20's hand-off runs and trial t14. The
slice's GDS and timing views came out byte for byte as r20's, and the top
as trial t14's (the same final netlist): the timing ECO swapped 57 cells on
7 paths to SLVT (``Setup round 0: 7 paths, 57 cells to SLVT``, +17.8 ps),
and the two electrical ECO passes made the same changes as in r20 (141
cells and 279 nets, then 1 hold buffer on 2 nets), both routed with 0
violations.

- Sign-off: walnut_slice SIGNOFF PASS (27 passed; setup +31.4 ps at SS,
  hold +5.1 ps at FF); walnut_rx SIGNOFF PASS (29 passed; setup +20.5 ps
  at SS, hold +4.7 ps at FF, worst slew 283 ps at SS against 320, power
  177.56 mW).
- Own checks: OWN CHECKS PASS, with the figures of r20 except flat setup
  at SS, +20.5 ps, and the top's SLVT share, 3.87% (746 of 19,292 cells).
- Hold buffers: 1,945, the same groups as r20 (629 launched by the
  slices), 141.8 um2 and 265.3 nW.
- ``signoff run --release`` on r21's build, in its worktree: walnut_slice
  (run v6, started after r21's slice sign-off) SIGNOFF PASS with 28
  passed, walnut_rx (run v7, started beside r21's own sign-off of the top)
  SIGNOFF PASS with 30 passed.

Release 1.1 is declared on v6 and v7. Its layouts are r21's, built by
commit 96dddb2. The hand-off checks (h03) ran on r20's build: r21's slice
views are r20's byte for byte, and its top's views were not written or
compared with flat timing.

Not done or not checked
-----------------------

- ``make handoff``, ``make model-ports`` and ``make view-hold`` did not
  run on r21's build; the figures of h03 are r20's. The top's views of r21
  differ from r20's by the timing ECO's Vt swaps.
- The router's retry (``flow/eco_route_again.tcl``) did not trigger in
  r20 or r21, so it has run only in trials t11 and t12.
- ``make view-hold`` and ``make model-ports`` are not among the own checks
  that ``make signoff`` runs; they ran by hand on r20's build (h03).
- The shift-mode false path's assertion is the scan shift simulation at
  zero delay with every D at X; no formal proof was run.
- The top's views were compared with flat timing at 5 fF loads and 0 port
  delays only, and at SS and FF, not TT.
