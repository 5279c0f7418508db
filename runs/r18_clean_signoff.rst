Electrical ECO and clean sign-off run r18
=========================================

Trial t9 of the record "Top trials t6 to t9: long nets, slice views and hold
after routing" failed one check of walnut_rx's sign-off, electrical: 48 pins
up to 445 ps of slew at SS against 320 ps, on scan-enable fanout nets in the
tap engine. Trial t10 tried the fix on t9's routed top, and run r18 is the
clean ``make signoff`` at the commit that has it.

Trial t10: electrical ECO on the routed top
-------------------------------------------

The nets over the limit are single nets that routing made far longer than
global routing's estimate, not a scale error: t9's worst, ``net688``, is a
BUFx2 (``fanout688``) driving 16 scan-enable pins and a further fanout buffer
over 73 um of height (y = 166 to 240 um), which the estimate read as
15.1 fF of wire and extraction as 35.9 fF, against a ratio of 1.16 on a
sample of 514 nets of the east strip. A margin on the estimate that covered
such a net would buffer every net of the design, and the Vt swaps of the
timing ECO (``flow/eco.tcl``) cannot change a drive strength, since a larger
cell needs a new place and route.

The new stage ``flow/eco_route.tcl`` runs after the timing ECO (commit
ec678da). It reads the timing ECO's extraction of the routed database (the
Vt swaps leave every wire as it was, and extracting in this session would
drop the router's patches), repairs slew and capacitance with
``repair_design`` on the extracted wires (with the flow's 20% slew margin,
since the nets it makes have no wire yet), moves the drivers of any pin still
over the limit to the next stronger size of their function and Vt flavour (up
to three rounds), legalises with every other cell locked, destroys the wires
of each net of a new, resized or moved cell, and routes them again with an
incremental global route and a detailed route.

On t9's routed top (``eco.odb`` of t9, in a scratch build, 8 threads)::

    Before the electrical ECO: 48 pins over the slew limit; SS  setup worst     11.9 ps, total        0.0 ps
    [INFO RSZ-0034] Found 33 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 24 buffers in 33 nets.
    Upsize round 0: 0 drivers of pins over the limit, 0 upsized
    Electrical ECO: 25 new, resized or moved cells (0 upsized), 46 nets to route again
    Routing violations after the electrical ECO: 0

The detailed route took 23 min 20 s: the router works through the whole
die in its first pass (879 violations there, 0 after 20 passes), however few
nets changed. The final stage's own report then had no pin over any
electrical limit, with setup +11.6 ps at SS and hold +1.6 ps at FF.

Sign-off of walnut_rx on t10's layout (the working tree of ec678da, with
t9's ``signoff/pending`` still holding the electrical row)::

    FAIL  electrical   13 of 14 items passed, 64 s
        fail pending/*: nothing fails under the pending row walnut_rx:electrical: remove the row
    SIGNOFF FAIL walnut_rx (not signed off): 27 passed; failed: electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Every slew item passed: worst 310.8 ps at SS (``u_tap_engine.g_component[5].arrived[79]_reg/D``),
244.9 ps at TT and 238.8 ps at FF. Slack passed with setup +11.6 ps at SS
(``u_slice0/dec_valid`` into SRAM 0's write enable) and hold +1.6 ps at FF.
The other two failures came from the trial's set-up: ``levels``, since the
scratch build held no sign-off run of the slice, and ``record``, since the
trial ran without ``--record`` (cell area 3,186.6 um2 and wire 317,550 um
against the recorded 2,668.5 um2 and 287,350 um of r13's layout; the power
figure, 41.5 mW against 175.5 mW, lacks the slices', which sign-off takes
from the slice's own run: 34.28 mW each in t9's). The pending row was removed (commit 69d530f).

The own checks on t10's layout (``targets/own_checks.sh``): scan flush at
both levels, four-state reset, flat timing (48 of 48: setup +14.7 ps at SS,
hold +1.6 ps at FF in both modes), clock targets (insertion 402.7 ps and
block-wide skew 66.5 ps at SS, slice pins 2.8 ps apart) and idle power
(2.60%) passed. The area and IR checks failed on the scratch build, not on
the layout: the area check's make rule tried to rebuild the floorplan from a
file the scratch build had not copied, and the IR sum found no sign-off run
of the slice there. Run r18 ran both.

Run r18: clean sign-off at commit 69d530f
-----------------------------------------

``make signoff`` in a fresh checkout of 69d530f (the electrical ECO of
ec678da and the emptied pending list), with ``build/`` a new empty folder,
on 15 cores, from 20:58:50. Wall times from the stages' ``.time`` files and
the files' dates:

======================================== ========== ===========================
step                                     wall time  result
======================================== ========== ===========================
walnut_slice, synthesis to GDS and views 41 min     routed, 0 violations
  of which global route                  9.6 min
  of which detailed route                18.9 min
walnut_rx, synthesis to GDS              1 h 37 min routed, 0 violations
  of which the tree                      6.6 min
  of which global route and its repair   35.0 min
  of which detailed route                26.2 min
  of which timing ECO                    1.3 min
  of which electrical ECO                23.8 min   24 buffers, 1 resize, 46 nets
sign-off, walnut_slice (beside the top)  9 min      SIGNOFF PASS (27 passed)
sign-off, walnut_rx                      20 min     SIGNOFF PASS (29 passed)
own checks                               21 min     OWN CHECKS PASS
total                                    2 h 59 min exit status 0
======================================== ========== ===========================

The top came out exactly as t10's, which started from r15's placed
database: the global routing stage's slacks and buffer counts matched t9's
line for line, and the electrical ECO's database is byte for byte that of
t10. So the trials t6 to t10, which reused r15's placement, built what the
committed flow builds from clean. The slice came out as r15's (setup
+31.4 ps at SS, hold +5.1 ps at FF).

The electrical ECO in r18 (``build/walnut_rx/logs/eco_route.log``)::

    Before the electrical ECO: 48 pins over the slew limit; SS  setup worst     11.9 ps, total        0.0 ps
    [INFO RSZ-0034] Found 33 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 24 buffers in 33 nets.
    Upsize round 0: 0 drivers of pins over the limit, 0 upsized
    Electrical ECO: 25 new, resized or moved cells (0 upsized), 46 nets to route again
    Routing violations after the electrical ECO: 0

Hold buffers
~~~~~~~~~~~~

``targets/hold_buffers.tcl`` on t10's final database, which is r18's
(``hold*`` cells, BUFx2_ASAP7_75t_R; leakage is the library default at TT):

=============================================== ======== ========= ========= =========
group                                            buffers  area um2  leak nW  endpoints
=============================================== ======== ========= ========= =========
SRAM inputs                                        1,205     87.84     177.9       260
slice inputs                                           8      0.58       1.1         4
top registers, launched by a slice                 2,306    168.11     341.6       668
top registers, launched by an input port           1,597    116.42     217.9       282
top registers, launched by a top register            853     62.18     116.4       574
other (clock-gate enables, unconstrained)              5      0.36       0.7         1
shared (nearest endpoints in several groups)           5      0.36       0.7         5
total                                              5,979    435.87     856.1
=============================================== ======== ========= ========= =========

Against r15 (2,463 buffers, 179.6 um2), the groups that grew are the SRAM
inputs (48 to 1,205) and the top registers launched by a slice (218 to
2,306), both paths from the slices: the slices' ``cap_data`` into the SRAMs
and ``grad_data`` into the tap engine. Their launch now counts with the
views' early derate of 0.80 (the slice's earliest clock-to-output is 0.851
of the latest at SS and 0.864 at FF), so the tool sees them launch about
20% of the slice's clock-to-output earlier than the view's single table
says, against the SRAMs' 50 ps hold time and the tap engine's later clock
(mean launch 120.7 ps against capture 261.1 ps at FF for the slice group);
the repair after global routing then adds its 45 ps margin to the slices'
paths. The input ports' group grew with the shift-mode repair of the data
inputs (1,204 to 1,597). A derate per arc, from early timing views written
in a session of their own, would give back most of the first two groups;
it was not tried.

Worst paths
~~~~~~~~~~~

``targets/worst_paths.tcl`` (commit 34ad7bd, which adds the loop spine) on
r18's layouts with each level's final SPEF, the top against the slices'
views. The lists are in ``runs/r18_worst_paths.txt``.

walnut_slice is r15's layout again, and its lists are r15's: the ten worst
setup paths at SS (+31.4 to +35.7 ps) run from a Booth recode or doubling
register of the FFE's products into a term register of its adder chains, in
21 to 24 stages and 85 to 137 um, each limited by one wide fanout stage of 45
to 55 ps (the recode broadcast, ``place14898``, ``_52312_``,
``place16391``). The ten worst hold paths at FF (+5.2 to +8.6 ps) are the
inputs from the top (``rot_sin``, ``rot_cos``, ``tap_data``) into their first
registers, one or two stages over 71 to 85 um through the input buffer,
limited by the port budget (minimum input delay 0), and two scan links
(+8.3 and +8.6 ps). In the shift mode setup is +5767 ps at 10 ns, and hold
is the functional list.

walnut_rx, functional mode. The ten worst setup paths at SS in dsp_clk
(+11.6 to +25.0 ps):

- ``u_slice0/dec_valid`` into SRAM 0's ``we_in`` (+11.6 ps) and ``ce_in``
  (+17.5 ps): 14 stages, 615 and 624 um of net half-perimeters, the capture
  qualifier running from the slice's east edge to the SRAM's pins on its
  west edge; its largest step is 52.8 ps at ``_15773_``. Wire limits it.
- the loop spine, ``u_slice0/perr_data[2]`` into ``u_loop.error_sum[13]``,
  ``[11]`` and ``[12]`` (+12.5, +20.5 and +23.4 ps): 21 and 22 stages, 261
  to 264 um, largest step 67.5 ps at ``_17952_``;
- the tap engine's gradient sums (``arrived`` into ``gradient``, +14.7 and
  +24.1 ps, 19 and 21 stages, 129 and 252 um) and row updates (``scaled``
  into ``row``, +23.2 to +25.0 ps, 20 stages, 63 um), each limited by an
  adder stage of 50 to 70 ps.

In cfg_clk the worst are the AXI read data from ``dsp_reset_reg``
(+130.9 ps, 9 to 11 stages, 393 to 513 um). The ten worst hold paths at FF
(+1.6 to +6.6 ps) are all scan links into the tap engine and ``tap_data``
from ``dec_data``, ``memory_data`` and the tap engine's own registers, two
or three stages with one hold buffer of 15 to 17 ps each, over 2 to 13 um;
each is limited by the capture register's later clock (the tap engine's
taps) against a launch from another branch. In the shift mode, setup at
scan_clk is over 5200 ps and the worst hold paths are the same scan links.

The loop's spine path has +12.5 ps at SS (r13 +49.6 ps, r15 +62.2 ps).
``report_checks -format full_clock_expanded`` on the two final databases
(r15 from its clean build, r18 from this one) gives the 49.7 ps it lost:

=================================== ======== ========
at SS, ps                            r15      r18
=================================== ======== ========
slice 0's clock pin                    232.2    223.9
``perr_data[2]`` at the slice pin      533.8    526.6
top data path to the sum register      664.2    688.6
sum register's clock                   353.9    323.6
setup time                              16.8     18.8
slack                                  +62.2    +12.5
=================================== ======== ========

So the capture register's clock came 30.3 ps earlier and the top's part of
the path 24.4 ps longer (ending on a different sum bit), while the launch
came 8.3 ps earlier. Why this register's tap came earlier was not traced
further (the loop's taps were rebuilt after r15, see the record "Clean
sign-off runs, east strip tree and hold causes"). If the path
failed, we would first upsize its widest stage (``_17952_``, 67.5 ps) and the
buffer ahead of it, then give the loop's sum register a later tap of the
strip's tree (useful skew: its own next stage has room), and only then move
part of the four-way sum ahead of the slices' output registers, which
changes the RTL of both levels.

Verdicts and own checks
~~~~~~~~~~~~~~~~~~~~~~~

The verdict lines of ``make signoff``::

    SIGNOFF PASS walnut_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS walnut_rx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    OWN CHECKS PASS

(``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv`` with ``--record``.) walnut_rx's figures::

    synth_cells=13695 die_area_um2=67791 core_area_um2=66648 cell_area_um2=3186.6 wire_length_um=3.1755e+05 power_mw=178.61 period_ns=0.941 setup_slack_ns=0.011556 hold_slack_ns=0.001629 timed_endpoints=13608

walnut_rx's electrical items: worst slew 310.8 ps at SS, 244.9 ps at TT and
238.8 ps at FF against 320 ps, in both modes; worst capacitance 13.62 fF
against 23.04 fF. Static IR drop of the top 2.25% (VDD) and 2.09% (VSS), of
the slice 0.29% and 0.26%. Placed cells 23,399 at the top, 54,431 in the
slice.

The own checks (``targets/own_checks.sh``):

- scan flush of every chain at both levels, four-state reset: pass;
- flat timing, 48 of 48: setup +14.7 ps at SS, hold +1.6 ps at FF, in the
  functional and the shift mode;
- clock targets at SS: dsp_clk insertion 402.7 ps, block-wide skew 66.5 ps,
  skew in each slice 16.2 ps, slice clock pins 2.8 ps apart, cfg_clk
  insertion 395.4 ps and skew 15.7 ps, cfg to dsp skew at the crossings
  52.7 ps;
- idle power 2.60% of full load (3.78 of 145.48 mW, standard cells at TT,
  zero-delay activity, SRAMs apart: 11.57 and 0.52 mW);
- slice utilization 67.87%, channels 10.02 um, SLVT 5.60% of the slice's
  standard cells and 3.17% of the top's (by count);
- IR drop of both levels added per rail: 2.54% (VDD) and 2.35% (VSS)
  against 3%.

The layout picture of the top is ``runs/r18_walnut_rx_final.png``; the
slice's is byte for byte r15's (``runs/r15_walnut_slice_final.png``).

The closure's findings at r18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fixes of the findings are described, with their own before and after,
in the record "Clean sign-off runs, east strip tree and hold causes" (runs
r13 to r17) and in the records of runs s08, s09 and x02. Their figures on
r18's layout, against r13's (the last clean pass before them):

- East strip trunks. Mean arrival per region from the dsp_clk port, flat
  timing (``make clock-targets``), ps:

  =================== ====== ====== ====== ======
  region              r13 SS r18 SS r13 FF r18 FF
  =================== ====== ====== ====== ======
  always-on            320.2  379.0  208.4  246.4
  io                   324.1  375.7  208.4  245.3
  loop                 319.9  385.8  208.2  259.5
  capture and SRAMs    326.6  383.4  215.9  255.0
  slices 0 to 3        322.3  380.4  215.1  247.3
  cfg_clk              324.1  384.0  217.8  258.2
  block-wide skew, SS   61.5   66.5
  insertion, SS        351.6  402.7
  =================== ====== ====== ====== ======

  The slices' row is the mean of the four (each within 1.3 ps of it). The
  regional means agree within 10.1 ps at SS and 14.2 ps at FF, the loop's
  the latest; the SRAM clocks come earliest (336.2 ps at SS), by design one
  spine stage above their taps.
- The timing ECO's hold step runs at the top: in r18 it found 2 paths
  under its 3 ps margin at FF and kept no swap (why was not read from the
  log); its setup step moved 43 cells to
  SLVT after the clock balance (-72.5 ps before, +11.9 ps after) and its
  slew step 10 drivers.
- Hold buffers: 5,979 (r13: 2,634), counted by group above.
- Shift mode in the flow: the final functional report names no scan port,
  and the shift report (``reports/final_shift.txt``) reads setup +747.6 ps
  at SS and hold +1.6 ps at FF at scan_clk.
- Mutants (runs s08, s09) and the scan flush's polarity from the stitch
  record (run x02): the flush passed at both levels in r18's own checks.
- Figures: the README, the runs table and the integration notes now give
  r18's.

Not done
~~~~~~~~

- No hold repair on the routed database: the 45 ps margin on the slices'
  paths stays, and with it most of the 5,979 hold buffers.
- The slice's timing views still carry one table per arc (the latest), and
  the top derates their early delays to 0.80; early views were not written.
- The spine path's and the SRAM enable path's thin setup margins (+12.5 and
  +11.6 ps at SS) were read, not improved.
