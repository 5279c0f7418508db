Top trials t6 to t9: long nets, slice views and hold after routing
==================================================================

Run r15, the last clean ``make signoff`` of the record "Clean sign-off runs,
east strip tree and hold causes", failed three checks at walnut_rx, and the
trial r17 of its fixes left two misses: hold -0.2 ps at FF in the shift mode
from ``axi_wdata[9]`` and one net at 325 ps of slew. Trials t6 to t9 rebuilt
the top from r15's placed database (which is also what a clean run places,
since nothing ahead of the tree has changed since), each with the fixes of
the one before, against r15's routed slice. Each ran sign-off's timing
checks and the flat timing of both netlists, and t9 ran the whole sign-off
of both levels. No clean ``make signoff`` has been run on these fixes. Five
were started (at 14ca28a, 4fd31f3, 248290f, 1cc7c0a and b74ce9d) and each
was stopped within its first hour, the first two to take in the slice's new
bench and an emptied pending list, the others when the trial beside it
showed a miss that it would repeat.

Trial t6: shift-mode AXI hold and long nets
-------------------------------------------

Commit 14ca28a made two changes to the top's flow.

- The shift session after the tree set aside every endpoint that the
  functional mode also times, since it can't see functional setup. The AXI
  inputs' endpoints now join its hold repair where their functional setup
  slack after the tree's repair is at least 150 ps (the tree step writes
  them to ``shift_input_ends.txt``). In r17 the ECO had slowed every cell it
  could on those paths, all of them already RVT, and still missed by 0.2 ps.
- The repair after global routing splits nets longer than 100 um
  (``route_max_wire_length``). r17's 325 ps net was a two-pin net of 111 um
  from a BUFx3 to one tap engine register, which the placement estimate read
  as 19.2 fF of wire and 128 ps, and extraction as 39.4 fF and 340 ps.

In t6 the shift session repaired 82 AXI endpoints with the scan paths (96
buffers against 17 in r17), and the repair after global routing inserted
1,126 buffers on 823 nets (196 on 153 in r17). Global routing ended with
setup +9.2 ps at SS (r17: -46.6 ps) and no overflow. Sign-off's slack, clocks
and electrical checks then passed (setup +12.0 ps at SS, hold +3.2 ps at FF,
worst data slew 289 ps), but flat timing failed hold at FF in both modes::

    FAIL flat_hold_func_FF -9.2 (limit 0)
    FAIL flat_hold_shift_FF -9.2 (limit 0)

on ``u_slice0/cap_data[1]`` into SRAM 0's ``wd_in[1]``, a path that the top's
sign-off passed at +3.2 ps.

The slice's timing views
------------------------

The top read the slice's clock-to-output on ``cap_data[22]`` at FF as
165.1 ps, and flat timing as about 156 ps. ``write_timing_model`` writes one
table for each arc, and its values are those of the latest path: timed in the
view's own session at FF, with no derate, the port's earliest arrival is
151.2 ps and its latest 173.7 ps, and the view's table gives 172.1 to
172.5 ps at 5.76 fF. The top then applies its early derate of 0.95 to that
late delay. Taking the derates out of the view's session left the tables
unchanged, so they are not the cause. Over the slice's 281 outputs the
earliest arrival is this share of the latest (routed slice of r15):

====== ================ ================= =====================
corner lowest ratio     at                mean latest - earliest
====== ================ ================= =====================
SS     0.851            ``cap_data[33]``  40.4 ps
TT     0.860            ``dec_valid``     28.5 ps
FF     0.864            ``grad_data[58]`` 22.6 ps
====== ================ ================= =====================

Run r15's flat hold miss (slice 2's ``grad_data`` into the tap engine, which
the top's view read at +2.6 ps) has the same cause.

Commit 1cc7c0a gives the views' early delays a derate of 0.80 in the top's
constraints of both modes (in place of 0.95), which covers the lowest ratio
with the 5% of on-chip variation (0.95 x 0.851 = 0.808). Flat timing reads
the slices' own cells, and the guard on the lib cell leaves it unchanged.
The abstract step now writes the lowest ratio at each corner
(``early_ratio_CORNER.txt``), and the top's tree step stops if the
constraints' derate does not cover it. Run x03 saw that check fail with the
derate set to 0.85::

    Error: cts.tcl, 31 slice view early derate 0.85 exceeds 0.95 x 0.8511 (cap_data[33] at SS)

Trial t7: the derate
--------------------

With the derate, the top's hold repair sees the slices' earliest launch.
After the tree 1,433 endpoints missed hold (837 in t6) and the repair
inserted 2,944 buffers (1,916), and global routing 428 more. Sign-off passed
all six checks that were run (slack, clocks, electrical, sdc, constrained
and exceptions), with setup +8.6 ps at SS and hold +1.1 ps at FF. Flat
timing passed the functional mode at every corner (hold +8.3 ps at FF) and
missed the shift mode at FF by 4.2 ps, from an ADC input::

    FAIL flat_hold_shift_FF -4.2 (limit 0)

    Startpoint: adc_data[99] (input port clocked by scan_clk)
    Endpoint: u_input.in_reg[99]_reg
     325.9 ^ u_slice0/lane[0].u_ffe.filter_sum[1].part_sum[1].total[17]_reg/CLK   (budget reference)
     385.3   data arrival time
     377.3 ^ u_input.in_reg[99]_reg/CLK
      -4.2   slack (VIOLATED)

The top's sign-off read the same path at +1.1 ps, with a top register at
331.2 ps as the reference, and flat timing counts from a slice register
nearer the mean of all registers. Both modes give the data inputs a minimum
delay of 0 from the mean arrival, but in the shift mode the clock comes from
the scan_clk port over three buffers to the clock mux (125.6 ps early and
142.7 ps late at FF, against 13.1 and 16.0 ps from dsp_clk), and that spread
is not common to an input's launch and capture. The shift session after the
tree and the shift ECO only repaired the AXI inputs.

Commit b74ce9d extends both to the ``adc_data`` and ``ovl_south_data``
inputs (``shift_mean_inputs``), with the same 150 ps floor of functional
setup slack.

Trial t8: the data inputs in the shift mode
-------------------------------------------

The shift session after the tree repaired 323 input endpoints (297 of them
under the margin, 525 buffers). Global routing ended with setup -12.5 ps at
SS and hold +5.6 ps at FF, but after detailed routing seven tap engine
registers fed by the slices' ``grad_data`` missed hold at FF (-8.4 ps before
the ECO, -4.8 ps after its clock balance), and the ECO's hold step could not
slow any cell on them (two RVT hold buffers each). The capture clock had
moved, not the data::

    u_slice2/grad_data[134] -> u_tap_engine.g_component[5].arrived[62]_reg/D, FF
                                          estimated   extracted
    u_slice2/clk                             115.9       116.5
    loop_east_l0s1_l1s0_l2s0_1/Y             187.8       203.6
    clkbuf_leaf_3_loop_east_l0s1_l1s0_l2s0   242.2       270.8
    arrived[62]_reg/CLK                      242.7       271.7
    hold slack                               +20.0        -8.4

The estimate is the placement estimate on t8's routed database with the
flow's clock wire values (M6 and M7). Of the loop's stages, the first two
came 0.7 and 2.2 ps earlier once routed and the next seven 1.4 to 4.3 ps
later, and the leaf buffer's stage 13.9 ps later on a net of about the same
capacitance (13.1 and 13.7 fF), which points at the leaf net's resistance
(this was not looked into further). A path from a slice sees only its
capture side move, since the slices' pins hang on short trunks.

The ECO then stopped: its slew step had moved a tap engine register to SLVT,
and the shift session read the swap list as Tcl lists, which dropped the
escaped brackets of ``u_tap_engine.g_component\[5\].arrived\[71\]_reg``, so
the instance was not found. No earlier list had held a bracketed name. The
candidate list of the same session was read the same way, so bracketed
candidates were skipped without a message.

Commit 4802077 splits both lists on white space, and the repair after global
routing repairs the endpoints of paths from the slices a second time, to a
margin of 45 ps (``slice_hold_margin``: the usual 15 ps and 30 ps for the
capture clock's move), where their functional setup slack is at least
150 ps, with every other hold check set aside meanwhile.


Trial t9: hold margin on the slices' paths
------------------------------------------

t9 started from t8's tree. The second repair after global routing took 925
endpoints under 45 ps and inserted 2,138 buffers, most of them in front of
the tap engine's ``arrived`` registers and the SRAMs' write data. The cells
that legalization moved around them cost setup inside the tap engine
(global route ended at -41.9 ps at SS, on ``arrived[3]`` to ``gradient[25]``
of component 7), which the ECO's setup step took back with 43 swaps to SLVT
(-72.5 ps after routing, +11.9 ps after the ECO). Hold at FF was +2.3 ps
before and after the ECO, whose slew step moved ten drivers to SLVT.

.. image:: t9_walnut_rx_final.png
   :width: 260
   :alt: walnut_rx routed, trial t9

The slice's sign-off ran on the working tree at commit 4802077 and passed
(``SIGNOFF PASS walnut_slice: 28 passed``, setup +31.4 ps, hold +5.1 ps).
The top's whole sign-off and the flat timing and clock targets ran on t9's
layout (without ``--record``)::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 48 pins over; worst u_tap_engine.g_component[7].arrived[54]_reg/SE 0.4447 ns (at most 0.32), fanout687/A 0.4439 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 1140 s
    FAIL  record       19 of 21 items passed
        fail cell_area_um2: 3184.1, recorded as 2668.5 (within 53.4)
        fail wire_length_um: 3.1819e+05, recorded as 2.8735e+05 (within 5.75e+03)
    SIGNOFF FAIL walnut_rx (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

    flat: 48 passed, 0 failed
    clock: 26 passed, 0 failed

All of the project's own checks then ran on t9's layout
(``targets/own_checks.sh``, with make told not to rebuild the final
databases) and passed (``OWN CHECKS PASS``): scan flush at both levels,
four-state reset, flat timing, clock targets, idle power 2.60% of full load
(157.05 mW at TT, r13 142.48 mW), SLVT share 5.60% in the slice and 3.13% in
the top, and IR drop summed over the levels 2.54% on VDD and 2.35% on VSS.

The record check compares with the figures that run r15 recorded; a clean
``make signoff`` records them again, so it fails only in a run like this
one. The cell area grew by 19% and the wire by 11%, and power by 1.8%
(178.6 mW against 175.4 mW).

The slew misses are scan-enable fanout nets in the tap engine, which the
flow frees for buffering. The worst, ``net688`` from a BUFx2 to 17 loads,
read 15.1 fF of wire and 198 ps at the pin in the placement estimate of the
final database, and 35.9 fF and 445 ps extracted, the same underestimate as
r17's net (19.2 against 39.4 fF). Repair with a 20% slew margin can't cover
a factor of two, and the ECO can only swap Vt. The miss stands in
``signoff/pending``.

=================================== ========= ========= ========= =========
figure                              r15       t7        t9        limit
=================================== ========= ========= ========= =========
sign-off setup, SS                  +19.8 ps  +8.6 ps   +11.9 ps  0
sign-off hold, FF                   -2.3 ps   +1.1 ps   +2.3 ps   0
flat setup, SS                      --        +8.6 ps   +14.7 ps  0
flat hold, FF (func and shift)      -9.8 ps   -4.2 ps   +2.3 ps   0
cells in the routed top             18,848    20,849    23,375    --
hold buffers                        2,463     3,468     5,979     --
dsp_clk insertion, SS (flat)        428.4 ps  --        402.2 ps  595 ps
block-wide skew, SS (flat)          81.4 ps   --        65.8 ps   100 ps
=================================== ========= ========= ========= =========

The hold buffers now make a quarter of the top's cells. Of t9's 5,979, the
tree step's repair inserted 2,944 (1,916 in t6, before the view derate), the
shift session 525, the first repair after global routing 372 and the repair
of the slices' paths 2,138.

Not done
--------

- No clean ``make signoff`` has run at a commit with these fixes, so the
  design is not signed off at the current commit; r13 (cc54609) is the last
  clean run that passed.
- The slew miss of t9 has no fix yet. On t9's final database a sample of
  every 37th net (514 in the east strip, 133 in the west) had 1.16 and 0.96
  times the estimated wire capacitance once routed, so the nets that miss
  are single long or detoured ones, not a scale error of the estimate. An
  ECO on the routed database that can buffer and route again is the
  candidate.
- The 45 ps hold margin on the slices' paths stands in for the leaf trees'
  estimate error and costs 2,138 buffers; the hold buffers are now a quarter
  of the top's cells.
- The trials reused r15's placed top and routed slice; a clean run
  rebuilds both, which should give the same databases (the flow is
  deterministic at 8 threads and nothing ahead of the tree has changed), but
  that was not checked this time.
