Clean sign-off runs, east strip tree and hold causes
====================================================

Until run r13 both levels had passed sign-off, but on layouts built at
different commits and never by one ``make signoff``. Run r13 is that run at
commit cc54609, from a clean checkout with an empty ``build/``, and it
passed. Run r14 was a trial of the tree and flow changes below on r11's
placed top, and run r15 is the clean ``make signoff`` at commit cd4f731,
which has them all: the slice passed and the top failed three checks. Runs
r16 and r17 were trials of the fixes that followed.

Run r13: clean sign-off at commit cc54609
-----------------------------------------

``make signoff`` in a fresh checkout of cc54609, with ``build/`` a new empty
folder, on 15 cores shared with other work (wall times from the files' dates):

======================================== ========== ===========
step                                     wall time  result
======================================== ========== ===========
walnut_slice, synthesis to GDS and views 38 min     routed, 0 violations
walnut_rx, synthesis to GDS              52 min     routed, 0 violations
sign-off, walnut_slice                   10 min     SIGNOFF PASS (27 passed)
sign-off, walnut_rx                      24 min     SIGNOFF PASS (29 passed)
own checks                               26 min     OWN CHECKS PASS
total                                    2 h 32 min rc 0
======================================== ========== ===========

The verdict lines::

    SIGNOFF PASS walnut_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS walnut_rx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both layouts came out exactly as r07 and r11: the slice with setup +30.8 ps
at SS and hold +3.5 ps at FF, the top with +13.0 ps and +3.2 ps, the same
2,634 hold buffers and the same clock arrivals to 0.1 ps. The flow is
deterministic at a fixed thread count (8), so the adopted layouts of r07
and r11 are what the committed scripts build.

Findings and fixes
------------------

East strip clock trunks
~~~~~~~~~~~~~~~~~~~~~~~

In r11 each clock's branch to the east strip was whatever the tree builder
made of it, with repeaters added where a net was long, so the number of
stages and the wire lengths differed from branch to branch, and trial r12
saw one stage of 48 ps at FF. Now every clock with registers in the east
strip (always-on, cfg, io, loop and capture) reaches them over the same
structure, placed by ``flow/clock_tree_top.tcl`` from the floorplan (see the
specification, Clock tree):

- a trunk of BUFx12f buffers from beside the root along the channel between
  slices 1 and 2 (y = 159.4 um) to a spine at x = 203.3 um, midway between
  the SRAMs' east edge and the core's, one buffer every 48.5 um;
- a binary tree of three levels along the spine, with legs of 79.2, 39.6
  and 19.8 um, to a tap at the middle of each eighth of the core's height;
- the registers of each eighth on their clock's tap, and the tree builder's
  tree below each tap (``clock_tree_synthesis -clk_nets`` with the tap nets);
- each SRAM on a buffer fed one spine stage above the tap of its eighth.

Every slice pin, branch and tap is then padded at both corners, until its
mean arrival comes within half a pad of the target at SS or at FF, so
neither corner is padded past its target. West strip registers whose leaf
buffer the builder had left on a long wire get a trunk of their own (in a
first try of r14, io leaves hung on a 150 um net from the channel, with a
clock slew of 460 ps).

In r14 the taps of one clock agreed closely at the tree stage (the four io
taps at 328.5 to 329.1 ps at SS before padding), and the capture taps and
loop taps differed by the size of the trees below them (loop: 12 to 579
registers a tap, 344.9 to 381.8 ps). The target rose from 312.6 ps (r11) to
381.8 ps at SS and 244.0 ps at FF, set by the loop's heaviest taps, so the
tree took 116 pads against r11's 52.

Mean arrival per region from the dsp_clk port, flat timing of the final
netlists (``make clock-targets``), in ps:

=================== ====== ====== ====== ====== ====== ======
region              r13 SS r14 SS r15 SS r13 FF r14 FF r15 FF
=================== ====== ====== ====== ====== ====== ======
always-on            320.2  383.5  383.2  208.4  252.1  252.6
io                   324.1  389.5  393.9  208.4  250.9  253.1
loop                 319.9  407.0  413.5  208.2  267.5  271.2
capture and SRAMs    326.6  397.8  409.0  215.9  262.3  273.5
slices 0 to 3        322.3  391.2  388.2  215.1  257.5  256.6
cfg_clk              324.1  403.4  403.4  217.8  270.0  269.1
block-wide skew, SS   61.5   69.4   81.4
insertion, SS        351.6  418.7  428.4
=================== ====== ====== ====== ====== ====== ======

The slices' row is the mean of the four (each within 1.3 ps of it). r13's
top is r11's, whose regional means agreed within 4 ps at SS and 7 ps at FF,
its latest registers 20 ps after the slices' latest.

The structure keeps every stage to 60 um and every tap at the same depth,
but the balance came out worse than r11's. The loop's and capture's trees
below their taps came out of routing after the slices' registers (loop 25 ps
at SS and 15 ps at FF in r15), which the padding, done on estimated wires,
did not foresee, and the ECO's clock balance only slowed parts that came
early against the slices. The whole tree is also 70 ps deeper (insertion
428.4 ps against 351.6 ps, 121 pads against 52), since the target is set by
the loop's taps, which sit nine stages from their gate. Two changes after
r15 answer the lateness (commit 7d6aa04): the ECO's balance now aims at the
later of the slices and the median arrival of the top's registers, so the
slices are slowed to the top instead of the top being left late (on r15's
routed database the slice pins went from 212 to 235 ps at SS, with four
swaps each), and loop registers left in the channels near the strip join the
strip's taps (see r15 below). What we would try next is more taps for the
loop, whose trees below its heaviest taps (385 to 579 registers) are the
deepest, and a shallower trunk.

The ECO's hold step
~~~~~~~~~~~~~~~~~~~

The step slows cells on FF hold paths under ``eco_hold_margin`` by one Vt
step, and kept a swap if the design's worst setup slack did not get worse.
That worst slack was ``scan_out`` at -46.5 ps (SS), which only the flow
timed at dsp_clk, so any functional path could fall that far unseen. On
r11's routed database (runs h01 to h21, in a scratch build), a forced margin
of 100 ps slowed 254 cells with the worst setup staying at +13.0 ps outside
``scan_out``, but one run (h09) kept six swaps on the critical functional
path and took it from +13.0 to -45.3 ps. The r09 trial's -397 ps could not
be rebuilt (its database and test are gone), and an OpenSTA crash in h10,
with the path list read during the swaps, matches r09's assertion. The
step now keeps a swap only if the worst setup path through the slowed cell
keeps ``eco_setup_margin`` (5 ps); on the same critical path (h20) it kept
one swap and left +6.8 ps, and at margins of 3 and 40 ps it made the same
swaps as before. With the flow's functional reports no longer timing
``scan_out``, the design's worst slack is a real path again. The step now
runs at the top (``eco_hold_rounds 2``). On r11 it had nothing to do: no
FF path under 3 ps (worst +3.2 ps), since the repairs before routing work
to a 15 ps margin. In r14 it again found nothing under 3 ps.

Hold buffers by cause
~~~~~~~~~~~~~~~~~~~~~

``targets/hold_buffers.tcl`` counts the hold buffers (``hold*``, all
BUFx2_ASAP7_75t_R) by the endpoints they delay, with the library hold time
and the launch and capture arrivals of each endpoint's worst FF path. Leakage
is the library default of the cell at TT (136.4 pW); internal and switching
power are not given, as the flow has no activity for these nets.

=============================================== ========== ========== ==========
group (buffers)                                  r13 final  r14 final  r15 final
=============================================== ========== ========== ==========
SRAM inputs                                            552         50         48
slice inputs                                             3          8          8
top registers launched by a slice                        4        303        218
top registers launched by an input port              1,191      1,199      1,204
top registers launched by a top register               879        969        977
other and shared                                         5         10          8
total                                                2,634      2,539      2,463
area (um2)                                           192.0      185.1      179.6
leakage at TT (nW)                                   359.3      346.4      336.0
=============================================== ========== ========== ==========

Of r15's 2,463, the tree stage added 2,197, the shift session 20 and global
routing 246 (r13: 2,165, none and 469). The SRAM inputs' buffers fell from
552 to 48 once the SRAM clocks were fed a stage above their taps, and the
slice outputs into the loop (``grad_data`` into the tap engine) took about
200 more, since the loop's registers now came after the slices' (above).
The causes of the groups, read from the arrivals (``targets/hold_buffers.tcl``
prints the worst endpoints of each group with their hold time, launch and
capture arrivals):

- Input ports (``adc_data`` 930, ``ovl_south_data`` 205, AXI 56 in r11):
  the port budget (minimum input delay 0 from the register nearest the mean
  arrival) and the derates, which a port gets no reconvergence credit for,
  about 27 ps of skew at FF on a tree skew of 3 ps. Not a tree arrival; only
  another budget or input registers clocked well ahead would remove them.
- Top register to top register: three quarters are scan shift paths (QN
  into the next SI) whose neighbours hang on different branches, so the
  derates act on most of their clock paths. A derate and margin cost, not an
  arrival the tree gets wrong.
- SRAM inputs: the SRAM's 50 ps hold time, of which the SRAM clock's lead
  pays a part. In r11 the SRAMs came 5 to 34 ps ahead at SS after routing
  (the tree aimed at 40), and SRAM 2, 34 ps ahead, had 43 buffers against 134
  to 201 for the others. The SRAM clocks now come one spine stage above
  their tap.
- Port budgets were also read at the wrong moment: the budgets count from
  the register nearest the mean clock arrival when the constraints are read,
  and global routing and the ECO read them before their parasitics existed
  (16.7 ps after the mean at FF at global route in r11). Sign-off reads them
  with the parasitics in place, and so do these stages now. Read without
  wires on r11's tree database, the choice alone moved about 320 buffers.

Shift mode in the flow
~~~~~~~~~~~~~~~~~~~~~~

The flow timed the scan ports against dsp_clk inside the functional
constraints, so that shift paths got hold repair, and its reports kept
``scan_out`` setup misses (-78.8 ps after extraction in r11) that sign-off,
which times shift at 10 ns, does not have. Now ``flow/shift.tcl`` runs in a
session of its own after the tree stage, on the shift constraints at
scan_clk: it repairs the hold of the scan paths (scan flops' SI pins, the
slices' scan inputs and the scan outputs, with every other endpoint set
aside since this session can't see functional setup) and writes the mode's
report, and again after the final stage for the report only. The functional
reports read the functional constraints unchanged.

The Makefile's statement that OpenSTA passes no clock through a clock gate
whose test enable is held at 1 stands. On r11's placed top with the shift
constraints read as they are::

    register u_loop.cos_offset[0]_reg/CLK
    rise arrival: -INF
    fall arrival: 10150.104492
    Warning: There are 5057 unconstrained endpoints.

and with test_mode held on the loads of its tree instead, released on the 7
gates' SE pins (``flow/test_mode_case.tcl``, shared with flat timing)::

    rise arrival: 6740.844727
    Warning: There are 23 unconstrained endpoints.

The 23 are the 7 released enables and the 16 slice scan outputs, since the
placed slice views had no scan arcs. The placed views now keep them, and
``check-top`` times the shift mode too, counting the released enables
apart. It passed on the new views, and failed on the old ones (``FAIL:
check_setup in shift mode``, 16 endpoints). The shift ECO session reads the
shift constraints the same way, so it now sees the gated registers, which
it did not before.

Mutants and scan
~~~~~~~~~~~~~~~~

The four surviving mutants are covered in the record of run s08: none can
be seen at walnut_rx's ports with two taps, which proofs in
``tests/formal`` show, and the specification says which logic serves the
function only at TAPS = 3 or only saves clock power. The scan flush takes
each chain's length and polarity from the stitch record (run x02).

Run r15: clean sign-off at commit cd4f731
-----------------------------------------

``make signoff`` in a fresh checkout of cd4f731, as r13, with the slice's
sign-off beside the top's layout:

======================================== ========== ===========
step                                     wall time  result
======================================== ========== ===========
walnut_slice, synthesis to GDS and views 43 min     routed, 0 violations
walnut_rx, synthesis to GDS              63 min     routed, 0 violations
sign-off, walnut_slice (beside the top)  13 min     SIGNOFF PASS (27 passed)
sign-off, walnut_rx                      23 min     SIGNOFF FAIL (26 passed, 3 failed)
own checks                               22 min     OWN CHECKS FAIL (flat_timing)
total                                    2 h 33 min exit status 2
======================================== ========== ===========

The slice, rebuilt with the shift session and the new views, passed with
setup +31.4 ps at SS and hold +5.1 ps at FF (r13: +30.8 and +3.5). The scan
flush passed at both levels on the stitch records that now carry each
chain's polarity. The top failed three checks::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 3 pins over; worst u_tap_engine.g_component[4].arrived[91]_reg/D 0.3553 ns (at most 0.32), place2295/Y 0.3371 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed
        fail hold/func/FF: -0.002294 ns (at least 0), u_tap_engine.g_component[0].arrived[51]_reg/QN to u_tap_engine.g_component[0].arrived[50]_reg/SI; 2 of 6660 endpoints miss, by 0.003315 ns in all
        fail hold/shift/FF: -0.002294 ns (at least 0), ...; 3 of 6680 endpoints miss, by 0.003605 ns in all
    FAIL  clocks       11 of 13 items passed
        fail slew/func/TT: 116.39 ps (at most 60), u_tap_engine.g_component[0].arrived[79]_reg/CLK; 27 of 2824 pins over

Its setup was +19.8 ps at SS (r13 +13.0 ps). Of the own checks, flat
timing missed hold by 9.8 ps at FF and 2.5 ps at TT in both modes, on the
slices' ``grad_data`` into the tap engine (slice 2's output register at
222.7 ps against the loop register's 272.5 ps at FF, where the top's view
read +2.6 ps); the others passed. The flow's own final reports
showed the same misses (hold -2.3 ps at FF in both modes, the same slews),
so the flow and sign-off agreed, and the ECO could not mend them: its hold
step found the paths but every cell on them was already RVT, and it had no
slew step.

The causes, read from the layout:

- Clock slew and hold: 27 tap engine registers sat in the channel between
  slices 2 and 3 just west of the strip (x = 169 to 172 um against the
  strip's edge at 172.4 um), so they stayed on the loop gate's own tree,
  whose leaf buffers the builder put at (199, 174) and (189, 163), 70 um
  away. Their clock pins saw 116 ps of slew at TT, and they came 52 ps before
  their scan neighbours on the strip's taps at FF, which broke the two hold
  paths from ``arrived[51]`` and ``arrived[27]`` (one RVT hold buffer each).
- Data slew: ``place2295``, an LVT BUFx2 in the strip, drives one bit from
  the tap engine to three slices' pins on their west edges, a net of about
  165 um; repair before routing left it at the limit.

Fixes (commit 7d6aa04): registers within half a repeater distance (30 um)
of the strip join its taps; the ECO moves the drivers of nets over the slew
limit to SLVT, where the hold paths through them keep their margin; and the
ECO's clock balance aims at the later of the slices and the top's median
register. The ECO alone on r15's routed database (in a scratch build, run
r15e) brought FF hold from -3.7 ps to -0.1 ps (the tap engine paths whose
registers were still on the wrong tree), moved the three slew drivers to
SLVT and kept setup at +19.8 ps.

Runs r16 and r17: trials of the fixes
-------------------------------------

Both trials rebuilt the top from r15's placed database, against r15's slice
and its views, with the flow as committed, run stage by stage as the
Makefile does (6 threads).

r16 (commit 1f87393, the fixes of 7d6aa04): with the channel registers near
the strip on its taps, every loop, capture and cfg register hung on the
strip, and the tree's target fell from 383.5 ps to 342.6 ps at SS. The tree
stage added 2,133 hold buffers, the shift session 17 and global routing 230
(setup +14.8 ps, hold +14.1 ps at FF, no overflow). But with no east strip
registers left on it, the io gate's own tree held only the west strip's 240
registers, and the builder grouped them into leaf nets that ran up to 280 um
along the 8 um strip (one leaf buffer at y = 58 um driving registers from
y = 24 to 306 um), with one register at 481 ps at SS against a mean of
343 ps. The west strip trunks only catch a leaf whose driver stands in the
channels, so none caught these. r16 was stopped during detailed routing.

The west strip now gets the east strip's structure along a spine of its own
(x = 4.6 um), and the gate-enable registers beside the root stay on the root
(commit 6989446).

r17 (commit 6989446): with both strips on spines, the tree's target was
342.7 ps at SS, and the tree stage added 1,916 hold buffers, the shift
session 17 and global routing 217 (2,150 in all). Global routing read setup
-46.6 ps at SS on the tap engine's gradient sums, launched and captured on
two neighbouring loop taps whose trees read 63 ps apart there; after
detailed routing and the ECO (its clock balance aimed at 358.4 ps, the top's
median register, and raised the slices to it) the final report read setup
+26.2 ps and hold +1.7 ps at FF. Sign-off was run on the slack, clocks and
electrical checks only::

    OPEN  electrical   fail slew/func/SS: 1 pins over; worst u_tap_engine.g_component[4].arrived[87]_reg/D 0.325 ns (at most 0.32)
    OPEN  slack        fail hold/shift/FF: -0.000243 ns (at least 0), axi_wdata[9] to tap_period[9]_reg/D; 1 of 6680 endpoints miss
    FAIL  clocks       fail pending/*: nothing fails under the pending row walnut_rx:clocks: remove the row
    figures: period_ns=0.941 setup_slack_ns=0.026153 hold_slack_ns=-0.000243

So the clock slews of r15 were gone, and its functional hold misses too. The
regions now agree within 4 ps of the slices at SS (flat timing, slices from
r15):

=================== ======= ========= =======
region              SS mean SS latest FF mean
=================== ======= ========= =======
always-on             379.1     392.7   246.3
io                    377.4     397.1   246.6
loop                  384.1     400.0   257.8
capture and SRAMs     382.7     393.1   255.0
slices 0 to 3         378.9     388.5   247.0
=================== ======= ========= =======

Block-wide skew 64.9 ps and insertion 400.0 ps at SS. What is left: one
shift-mode AXI input at -0.2 ps, whose path cells the shift ECO may not slow
(their functional setup slack is under 50 ps), and one tap engine net at
325 ps of slew, whose driver the ECO had already moved to SLVT. Neither was repaired before
the session ended.

Worst paths
-----------

``targets/worst_paths.tcl``, as ``make worst-paths`` runs it, on r15's
layouts with the final SPEF of each level, at the top against the slices'
views. Each line gives an endpoint's worst path: its start, slack, stages
(cells on the data path), the sum of the half-perimeters of its nets (HPWL)
and the largest single step. The lists are in ``runs/r15_worst_paths.txt``.

walnut_slice, functional mode. The ten worst setup paths at SS (+31.4 to
+35.7 ps) all run from a Booth recode or doubling register of the FFE's
products into a term register of its adder chains, in 21 to 24 stages and
100 to 137 um, and each is limited by one wide fanout stage of 45 to 55 ps
(``place14898``, ``_52312_``, ``place16391``): the multiplier's recode
broadcast. The ten worst hold paths at FF (+5.2 to +8.6 ps) are the slice's
inputs from the top (``rot_sin``, ``rot_cos``, ``tap_data``) into their
first registers, one or two stages over 71 to 85 um through the input
buffer, limited by the port budget (minimum input delay 0), and two scan
links (+8.3 and +8.6 ps). The shift mode adds nothing worse: setup is
+5767 ps at 10 ns and its hold paths are the same.

walnut_rx, functional mode. The ten worst setup paths at SS in dsp_clk
(+19.8 to +39.9 ps) are the tap engine's gradient sums (``arrived`` into
``gradient``, 20 to 23 stages, 121 to 234 um), its row updates (``scaled``
into ``row``, 20 stages, 66 um) and the loop filter's proportional sum
(``ki`` into ``proportional``, 21 stages, 45 to 61 um), each limited by an
adder stage of 47 to 59 ps. In cfg_clk the worst are the AXI read data from
``dsp_reset_reg`` (+107.7 ps, 9 stages, 394 um). The ten worst hold paths
at FF are r15's two misses (-2.3 and -1.0 ps, tap engine scan links with one
hold buffer each), two more such links (0.0 and +0.3 ps), and the slices'
``grad_data`` and ``cap_data`` into the tap engine and the SRAMs (+2.6 to
+3.8 ps, one stage, no wire beyond the pin), limited by the slices' clock-to
output against the later top clocks. In the shift mode the worst hold paths
are the same scan links and the AXI inputs into ``kp``, ``tap_period`` and
the AXI state (-0.2 to +2.6 ps), whose hold the shift ECO could not raise
further (the cells on them have less than 50 ps of functional setup slack).

The loop's spine path, from a slice's ``perr_data`` into the four-way sum
(``u_loop.error_sum``), had +49.6 ps at SS in r13 and +62.2 ps in r15, the
slices' clock being early against the loop's in r15. Its widest stage is a
MAJx2 with 155 ps of slew on 26 fF (113 ps). If it failed we would first
upsize that stage and the buffer ahead of it, and then look at moving part
of the sum ahead of the slices' output registers, which would change the
RTL of both levels.

Not done
--------

- No clean ``make signoff`` has run at a commit with the fixes of 7d6aa04,
  so the design is not signed off at the current commit; r13 (cc54609) is
  the last clean run that passed.
- The east strip structure did not balance the regions better than r11's
  builder-made branches; the loop's trees below their heaviest taps are the
  cause, and more taps were not tried.
- The hold buffers on the input ports and scan links are left as they are:
  the first follow the port budgets of the specification, and the second
  would need the scan chains ordered by clock branch, which was not tried.
- The scan simulation's polarity check was seen to fail only on a slice
  netlist (run x02a), and on a slice record at the top (x02e).
- Flat timing and the own checks of r15 ran on a layout that failed
  sign-off; they are given for comparison only.
