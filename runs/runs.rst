Runs
====

Every run that decided something, newest last. Flow runs are at the slow
corner (SS) with estimated parasitics, 5% derates and 28 ps of setup
uncertainty, with ideal clocks until the clock tree is built. A run that
reached sign-off shows sign-off's slacks instead, on extracted parasitics.
Hold, overflow and DRC stay empty until routing. Cells are after synthesis. Area is the
slice's core or the top's die.

.. csv-table::
   :header: run, level, commit, stage reached, WNS (ps), TNS (ps), hold, overflow, DRC, cells, area (um2), record
   :widths: 4, 5, 7, 10, 6, 7, 4, 5, 4, 6, 7, 14

   r01, slice, before f76a6e9, placement, -93.3, "-14,032", --, --, --, "69,815", --, Slice size and TAPS
   r02, slice, f76a6e9, placement, -98.1, "-9,521", --, --, --, "45,374", "10,591", Slice size and TAPS
   r03, top, 182b246, placement, -523.2, --, --, --, --, "14,297", "66,870", First placement of both levels
   r04, slice, da6164f, placement, -97.8, "-9,027", --, --, --, "45,374", "10,591", First placement of both levels
   r04, top, da6164f, placement, -302.7, "-64,366", --, --, --, "12,072", "66,870", First placement of both levels
   s01, top, 683a692, "sign-off: lock, design, bench", --, --, --, --, --, --, --, Bench and mutants
   s02, top, 683a692, "sign-off: mutants", --, --, --, --, --, --, --, Bench and mutants
   s03, top, 0820ed2, "sign-off: mutants", --, --, --, --, --, --, --, Bench and mutants
   r05, slice, 579ec59, placement, +4.5, 0, --, --, --, "47,518", "10,873", Timing closure at placement
   r05, top, 579ec59, placement, +8.4, 0, --, --, --, "13,695", "67,792", Timing closure at placement
   s04, top, 5a1427a, "sign-off: mutants", --, --, --, --, --, --, --, Bench and mutants
   s05, top, a86c5ab, "sign-off: lock, design, bench, mutants", --, --, --, --, --, --, --, Bench and mutants
   s06, slice, a86c5ab, "sign-off: lock, design, bench, mutants", --, --, --, --, --, --, --, Bench and mutants
   x01, top, c9c3d76, "four-state reset check (RTL)", --, --, --, --, --, --, --, Four-state reset check
   r06, slice, 25ec9da, "final, GDS; sign-off partial", -2.7, -5.0, +1.7 (FF), 0, 0, "47,518", "10,873", First routed slice
   s07, slice, fe25dcf, "sign-off: bench, coverage, mutants", --, --, --, --, --, --, --, Line and branch coverage
   s07, top, fe25dcf, "sign-off: bench, coverage, mutants", --, --, --, --, --, --, --, Line and branch coverage
   r07, slice, 45560b1, "final, GDS; SIGNOFF PASS", +30.8, 0, +3.5 (FF), 0, 0, "47,518", "10,873", Slice signed off
   r08, top, 109c124, "final, GDS; sign-off fail", -24.8, -53.6, -10.6 (FF), 0, 0, "13,703", "67,792", First top clock tree and routing
   r09, top, 68f96d2, "final, GDS; sign-off fail", -54.4, -132.6, -13.0 (FF), 0, 0, "13,703", "67,792", Top rebuilt against corrected slice views
   r10, top, e0aa8ed, "final, GDS; sign-off partial (ir, slack, electrical, clocks)", +21.6, 0, -5.6 (FF), 0, --, "13,695", "67,792", "Top power grid, clock trunks and hold closure"
   r11, top, fd3d1c5, "final, GDS; SIGNOFF PASS", +13.0, 0, +3.2 (FF), 0, 0, "13,695", "67,792", "Top power grid, clock trunks and hold closure"
   r12, top, "fd3d1c5 and a trial change, not committed", "final; sign-off partial (slack, electrical)", +25.3, --, -20.5 (FF), 0, --, "13,695", "67,792", "Top power grid, clock trunks and hold closure"
   x02, slice, d2141e7, "scan flush, polarity from the stitch record", --, --, --, --, --, --, --, Scan polarity from the stitch record
   x02, top, d2141e7, "scan flush, polarity from the stitch record", --, --, --, --, --, --, --, Scan polarity from the stitch record
   s08a, top, cc54609, "sign-off: mutants", --, --, --, --, --, --, --, Mutant survivors
   s08b, slice, cc54609, "sign-off: mutants", --, --, --, --, --, --, --, Mutant survivors
   f01, "top, slice", 97e326b, "proofs of the mutant survivors", --, --, --, --, --, --, --, Mutant survivors
   r13, slice, cc54609, "clean make signoff; SIGNOFF PASS", +30.8, 0, +3.5 (FF), 0, 0, "47,518", "10,873", "Clean sign-off runs, east strip tree and hold causes"
   r13, top, cc54609, "clean make signoff; SIGNOFF PASS", +13.0, 0, +3.2 (FF), 0, 0, "13,695", "67,792", "Clean sign-off runs, east strip tree and hold causes"
   r14, top, 55b8448, "trial from r11's placement, final; sign-off slack only", +21.8, 0, +0.8 (FF), 0, --, "13,695", "67,792", "Clean sign-off runs, east strip tree and hold causes"
   r15, slice, cd4f731, "clean make signoff; SIGNOFF PASS", +31.4, 0, +5.1 (FF), 0, 0, "47,518", "10,873", "Clean sign-off runs, east strip tree and hold causes"
   r15, top, cd4f731, "clean make signoff; SIGNOFF FAIL (slack, clocks, electrical)", +19.8, 0, -2.3 (FF), 0, 0, "13,695", "67,792", "Clean sign-off runs, east strip tree and hold causes"
   f02, "top, slice", b53cd84, "proofs of the mutant survivors, variants as defines", --, --, --, --, --, --, --, Mutant survivors
   r16, top, 1f87393, "trial from r15's placement, global route; stopped in detailed routing", +14.8, 0, +14.1 (FF), 0, --, "13,695", "67,792", "Clean sign-off runs, east strip tree and hold causes"
   r17, top, 6989446, "trial from r15's placement, final; sign-off slack, clocks, electrical", +26.2, 0, -0.2 (FF), 0, --, "13,695", "67,792", "Clean sign-off runs, east strip tree and hold causes"
   s09, slice, 14ca28a, "sign-off: design, bench, mutants, coverage, gatesim; slice bench added", --, --, --, --, --, --, --, Bench of the slice alone
   t6, top, 14ca28a, "trial from r15's placement, final; sign-off slack, clocks, electrical; flat timing fails hold", +12.0, 0, +3.2 (FF), 0, --, "13,695", "67,792", "Top trials t6 to t9: long nets, slice views and hold after routing"
   t7, top, 1cc7c0a, "trial from r15's placement, final; six sign-off checks pass; flat timing fails shift hold", +8.6, 0, +1.1 (FF), 0, --, "13,695", "67,792", "Top trials t6 to t9: long nets, slice views and hold after routing"
   x03, top, 1cc7c0a, "slice view derate check, seen to fail with 0.85", --, --, --, --, --, --, --, "Top trials t6 to t9: long nets, slice views and hold after routing"
   t8, top, b74ce9d, "trial from r15's placement; stopped in the ECO (hold -4.8 ps at FF in the flow)", +7.8, 0, -4.8 (FF), 0, --, "13,695", "67,792", "Top trials t6 to t9: long nets, slice views and hold after routing"
   t9, slice, 4802077, "sign-off of the working tree on r15's slice; SIGNOFF PASS", +31.4, 0, +5.1 (FF), 0, 0, "47,518", "10,873", "Top trials t6 to t9: long nets, slice views and hold after routing"
   t9, top, 4802077, "trial from r15's placement, final; sign-off fails electrical (and record, run without --record); flat timing passes", +11.9, 0, +2.3 (FF), 0, 0, "13,695", "67,791", "Top trials t6 to t9: long nets, slice views and hold after routing"
   t10, top, ec678da, "trial: electrical ECO on t9's routed top; sign-off fails only on the stale pending row, levels and record (trial set-up)", +11.6, 0, +1.6 (FF), 0, 0, "13,695", "67,791", "Electrical ECO and clean sign-off run r18"
   r18, slice, 69d530f, "clean make signoff; SIGNOFF PASS", +31.4, 0, +5.1 (FF), 0, 0, "47,518", "10,873", "Electrical ECO and clean sign-off run r18"
   r18, top, 69d530f, "clean make signoff; SIGNOFF PASS", +11.6, 0, +1.6 (FF), 0, 0, "13,695", "67,791", "Electrical ECO and clean sign-off run r18"
   h01, "top, slice", 0c29424, "make handoff on r18's build; views read back in plain OpenSTA; model against flat timing", +11.6, --, --, --, --, --, --, "Hand-off views and release 1.0"
   v1, slice, 24816f8, "signoff run --release on r18's build; SIGNOFF PASS", +31.4, 0, +5.1 (FF), 0, 0, "47,518", "10,873", "Hand-off views and release 1.0"
   v1, top, 24816f8, "signoff run --release on r18's build; SIGNOFF PASS", +11.6, 0, +1.6 (FF), 0, 0, "13,695", "67,791", "Hand-off views and release 1.0"
   x3, top, b90e6e7, "sign-off's constrained, exceptions and sdc on r18's build with a hold-only false path from the data inputs into scan flops in the shift mode; constrained fails (port_hold)", --, --, --, --, --, --, --, "Early timing views, hold after routing and release 1.1"
   x3b, top, b90e6e7, "the same with a full false path; constrained, exceptions and sdc pass", --, --, --, --, --, --, --, "Early timing views, hold after routing and release 1.1"
   x4, top, 67b49c7, "sign-off's timing checks on r18's layouts through the new late and early slice views; pass", +14.7, 0, +1.6 (FF), --, --, "13,695", "67,791", "Early timing views, hold after routing and release 1.1"
   t11, top, 42ad729, "trial from r18's placement with the new views and hold margins; stopped twice in the electrical ECO's detailed route (DRT-1231), routed on the retry of eco_route_again.tcl", --, --, --, --, --, "13,695", "67,791", "Early timing views, hold after routing and release 1.1"
   r19, slice, 9179adf, "clean make signoff (started at 42ad729, see the record); SIGNOFF PASS", +31.4, 0, +5.1 (FF), 0, 0, "47,518", "10,873", "Early timing views, hold after routing and release 1.1"
   r19, top, 9179adf, "clean make signoff; SIGNOFF PASS, OWN CHECKS PASS; 2,128 hold buffers", +16.3, 0, +4.4 (FF), 0, 0, "13,695", "67,791", "Early timing views, hold after routing and release 1.1"
   h02, "top, slice", 4dbf639, "make handoff, model-ports (9bd38a1), view-hold, worst-paths, clock-regions on r19's build; views within +4.4 and -2.4 ps of flat in 39 of 40 groups, the top's shift scan_in setup +20.2 ps", --, --, --, --, --, --, --, "Early timing views, hold after routing and release 1.1"
   h02b, top, 4dbf639, "scratch: 4dbf639's slice views of r19's slice and the top's shift views on them; scan_in setup +2.6 ps", --, --, --, --, --, --, --, "Early timing views, hold after routing and release 1.1"
   v2, slice, 9179adf, "signoff run --release on r19's build; SIGNOFF PASS", +31.4, 0, +5.1 (FF), 0, 0, "47,518", "10,873", "Early timing views, hold after routing and release 1.1"
   v2, top, 9179adf, "signoff run --release on r19's build; SIGNOFF PASS", +16.3, 0, +4.4 (FF), 0, 0, "13,695", "67,791", "Early timing views, hold after routing and release 1.1"
   v3, top, 1672f50, "signoff run --release on r19's build with the shift constraints that also read on the synthesized netlist; SIGNOFF PASS", +16.3, 0, +4.4 (FF), 0, 0, "13,695", "67,791", "Early timing views, hold after routing and release 1.1"
   t11b, top, 39b229d, "t11's electrical ECO routed again by the retry of eco_route_again.tcl, then final: 2,011 hold buffers (722 launched by the slices); flow hold -3.1 ps at FF", +19.1, 0, -3.1 (FF), --, 0, "13,695", "67,791", "Early timing views, hold after routing and release 1.1"
   t12, top, 39b229d, "trial from r19's placement with 10 ps on the slices' paths after global routing; two router retries; 1,924 hold buffers (637 launched by the slices); flow hold -4.3 ps at FF", +15.0, 0, -4.3 (FF), --, 0, "13,695", "67,791", "Early timing views, hold after routing and release 1.1"
   t13, top, 0ea6bb6, "the electrical ECO's second pass on t12's routed database: 2 hold buffers, 4 nets routed again; flow hold +5.1 ps at FF; sign-off's slack check +15.0 / +4.3 ps; 1,926 hold buffers (637 launched by the slices)", +15.0, 0, +4.3 (FF), --, 0, "13,695", "67,791", "Electrical ECO in two passes, clean run r20 and release 1.1"
   r20, slice, 0ea6bb6, "clean make signoff; SIGNOFF PASS", +31.4, 0, +5.1 (FF), 0, 0, "47,518", "10,873", "Electrical ECO in two passes, clean run r20 and release 1.1"
   r20, top, 0ea6bb6, "clean make signoff; SIGNOFF PASS, OWN CHECKS PASS; 1,945 hold buffers (629 launched by the slices); setup under the +10 ps target", +6.1, 0, +4.7 (FF), 0, 0, "13,695", "67,791", "Electrical ECO in two passes, clean run r20 and release 1.1"
   t14, top, 96dddb2, "the timing ECO and both electrical ECO passes on r20's routed database with 15 ps of ECO setup margin; sign-off's slack check only", +20.5, 0, +4.7 (FF), --, 0, "13,695", "67,791", "Electrical ECO in two passes, clean run r20 and release 1.1"
   v4, slice, 0ea6bb6, "signoff run --release on r20's build; SIGNOFF PASS", +31.4, 0, +5.1 (FF), 0, 0, "47,518", "10,873", "Electrical ECO in two passes, clean run r20 and release 1.1"
   v5, top, 0ea6bb6, "signoff run --release on r20's build; SIGNOFF PASS", +6.1, 0, +4.7 (FF), 0, 0, "13,695", "67,791", "Electrical ECO in two passes, clean run r20 and release 1.1"
   h03, "top, slice", 0ea6bb6, "make handoff, model-ports, view-hold, worst-paths, clock-regions on r20's build; all 40 port groups within +2.4 and -3.3 ps of flat; no hold violation hidden or added by the views", --, --, --, --, --, --, --, "Electrical ECO in two passes, clean run r20 and release 1.1"
   r21, slice, 96dddb2, "clean make signoff; SIGNOFF PASS; GDS and views equal r20's", +31.4, 0, +5.1 (FF), 0, 0, "47,518", "10,873", "Electrical ECO in two passes, clean run r20 and release 1.1"
   r21, top, 96dddb2, "clean make signoff; SIGNOFF PASS, OWN CHECKS PASS; 1,945 hold buffers (629 launched by the slices)", +20.5, 0, +4.7 (FF), 0, 0, "13,695", "67,791", "Electrical ECO in two passes, clean run r20 and release 1.1"
   v6, slice, 96dddb2, "signoff run --release on r21's build; SIGNOFF PASS", +31.4, 0, +5.1 (FF), 0, 0, "47,518", "10,873", "Electrical ECO in two passes, clean run r20 and release 1.1"
   v7, top, 96dddb2, "signoff run --release on r21's build; SIGNOFF PASS", +20.5, 0, +4.7 (FF), 0, 0, "13,695", "67,791", "Electrical ECO in two passes, clean run r20 and release 1.1"
   e01, top, 3abe727, "functional ECO (LOOP_FREQ) on a copy of r21's build: 63 patch cells and 3 repair buffers, two detailed routes; sign-off could not read the netlist (nets named as cells)", --, --, --, --, 0, "13,772", "67,791", "LOOP_FREQ by functional ECO"
   e02, top, 6843139, "functional ECO: 64 patch cells, one detailed route; sign-off 29 passed, equivalence failed on the 32 axi_rdata registers (unreachable state codes)", +20.4, 0, +3.2 (FF), 0, 0, "13,777", "67,791", "LOOP_FREQ by functional ECO"
   e03, top, 4df5c4d, "functional ECO: 64 patch cells, no repair, 218 nets rerouted, 20 min at 8 threads; signoff walnut_rx_eco SIGNOFF PASS (31)", +20.4, 0, +3.3 (FF), 0, 0, "13,777", "67,791", "LOOP_FREQ by functional ECO"
   h04, "top, slice", 83b4780, "make handoff, model-ports, view-hold, clock-regions, worst-paths with TOP_DESIGN=walnut_rx_eco on a copy of e03's build; 40 of 40 port groups within +2.4 and -3.3 ps of flat; no hold violation hidden or added by the views", --, --, --, --, --, --, --, "LOOP_FREQ by functional ECO"
   v8, top, db3021a, "signoff run signoff/walnut_rx_eco.toml --release on e03's build (a preview, not a clean build); SIGNOFF PASS (32)", +20.4, 0, +3.3 (FF), 0, 0, "13,777", "67,791", "LOOP_FREQ by functional ECO"
   r22, slice, 368a8f3, "clean make signoff; SIGNOFF PASS (27); GDS and views equal r21's", +31.4, 0, +5.1 (FF), 0, 0, "47,518", "10,873", "Clean run r22 and release 1.2"
   r22, top, 368a8f3, "clean make signoff: walnut_rx to GDS (equal to r21's), the functional ECO (equal to e03's: 64 cells, 218 nets rerouted); walnut_rx_eco SIGNOFF PASS (31), OWN CHECKS PASS", +20.4, 0, +3.3 (FF), 0, 0, "13,777", "67,791", "Clean run r22 and release 1.2"
   v9, slice, 368a8f3, "signoff run --release on r22's build; SIGNOFF PASS (28)", +31.4, 0, +5.1 (FF), 0, 0, "47,518", "10,873", "Clean run r22 and release 1.2"
   v10, top, 368a8f3, "signoff run signoff/walnut_rx_eco.toml --release on r22's build; SIGNOFF PASS (32)", +20.4, 0, +3.3 (FF), 0, 0, "13,777", "67,791", "Clean run r22 and release 1.2"
   h05, "top, slice", 368a8f3, "make handoff, model-ports, view-hold, clock-regions, worst-paths with TOP_DESIGN=walnut_rx_eco, and loop-freq-paths, on r22's build; 40 of 40 port groups within +2.4 and -3.3 ps of flat; no hold violation hidden or added by the views; all equal to h04's", --, --, --, --, --, --, --, "Clean run r22 and release 1.2"
   a01, slice, 7f024e7, "trial: one adder tree and adder per sum; placement, stopped there", -150.7, "-23,635", --, --, --, "42,751", "9,505", "Slice area recovery, trials a01 to a07"
   a02, slice, 8086352, "trial: carry-save cuts; global route", +9.0, 0, --, 0, --, "42,852", "9,617", "Slice area recovery, trials a01 to a07"
   a03, slice, "8086352, utilization 66%", "trial: a02 at 66% utilization; global route", -1.0, -1.0, --, 0, --, "42,852", "9,035", "Slice area recovery, trials a01 to a07"
   a04, slice, 26ad0d5, "trial: gradient over stages 12 and 13; global route", +17.0, 0, --, 0, --, "43,042", "9,731", "Slice area recovery, trials a01 to a07"
   s10, slice, 5e63e5e, "sign-off: lock, design, bench, coverage, mutants on the new slice RTL; 100% lines and branches, 50 of 50 mutants caught (29 of 30, 19 of 20 by the top's bench)", --, --, --, --, --, --, --, "Slice area recovery, trials a01 to a07"
   s10, top, 5e63e5e, "sign-off: lock, design, bench, coverage, mutants; 47 of 50 caught, one new survivor in a rotator Booth digit", --, --, --, --, --, --, --, "Slice area recovery, trials a01 to a07"
   a05, slice, "5e63e5e, utilization 66%", "trial: a04 at 66%; final, GDS; sign-off fails ir (VDD 0.54%) and record; 9,598 um2, 31.39 mW", +25.6, 0, +5.1 (FF), 0, 0, "43,042", "9,141", "Slice area recovery, trials a01 to a07"
   s11, slice, 2391407, "sign-off: lock, design, bench, coverage, mutants with the clock gates; 100% lines and branches; one survivor (control)", --, --, --, --, --, --, --, "Slice area recovery, trials a01 to a07"
   s11, top, 2391407, "sign-off: lock, design, bench, coverage, mutants with the clock gates; four survivors, two new", --, --, --, --, --, --, --, "Slice area recovery, trials a01 to a07"
   a06, slice, 4cdf869, "trial: clock gates on the held registers, centred straps, 66%; final, GDS; sign-off fails only record (figures of release 1.2); 9,493 um2, 30.10 mW", +17.4, 0, +2.4 (FF), 0, 0, "42,518", "9,039", "Slice area recovery, trials a01 to a07"
   a07, top, 070bdff, "trial: place-top around a06's slice views; check-top passes; die 196.8 x 295.1 um", +12.5, 0, --, --, --, "13,695", "58,071", "Slice area recovery, trials a01 to a07"
   f03, slice, 82c008c, "make equivalence: 19 proofs PASS (Booth and tree lemmas, FFE, rotator, gradient, slice from reset), 10 sanity variants FAIL as they must; 2 min 53 s", --, --, --, --, --, --, --, "Slice area recovery, trials a01 to a07"
   a08, top, ed0b4df, "trial: the top around a06's slice to GDS, the functional ECO (64 cells, 225 of 20,672 nets), walnut_rx_eco sign-off 28 passed, failed lvs (a short through the slice abstract's edge strip) and levels; own checks failed flat_hold_shift_FF (-6.9 ps) and the clock path rule; 2,313 hold buffers (591 from the slices); IR sums 2.37% and 2.33%; 160.96 mW", +20.3, 0, +3.7 (FF), 0, 0, "13,777", "58,071", "Trial build a08: both levels around the recovered slice, with the ECO"
   r23, slice, 3db58b8, "clean make signoff: final, GDS, views; sign-off PASS (26; lock not compared); 9,493 um2, 30.10 mW", +17.4, 0, +2.4 (FF), 0, 0, "42,518", "9,039", "Clean run r23 and trial t10: the top's drop along the slices"
   v12, slice, 3db58b8, "signoff run --release on r23's build: PASS (28); v11 before it found no lock and does not count", +17.4, 0, +2.4 (FF), 0, 0, "42,518", "9,039", "Clean run r23 and trial t10: the top's drop along the slices"
   r23, top, 3db58b8, "clean make signoff, resumed after a session end in the electrical ECO: walnut_rx_eco sign-off 30 passed, failed ir (VDD 3.07%: four rails beside the slices without vias); own checks failed ir_targets; 2,508 hold buffers (575 from the slices); ECO 64 cells, 228 nets; 161.03 mW", +15.9, 0, +4.5 (FF), 0, 0, "13,777", "58,071", "Clean run r23 and trial t10: the top's drop along the slices"
   t9, top, aeb02dc + f3d7345's change, "trial: scan input pre-pass on every scan_in endpoint, around r23's slice, 4 threads; final, GDS (flow figures); flat timing 48 of 48, shift hold +4.4 ps at FF", +17.2, 0, +4.4 (FF), 0, 0, "13,777", "58,071", "Clean run r23 and trial t10: the top's drop along the slices"
   t10, top, c23a153, "trial: the grid fix (slice grid halo 0.6 um), rail via check and scan input pre-pass, around r23's slice; final, GDS, ECO (64 cells, 230 nets); walnut_rx_eco sign-off 31 passed, failed only record (release 1.2's figures); ir 2.08% and 2.04%; flat timing 48 of 48", +17.6, 0, +4.9 (FF), 0, 0, "13,777", "58,071", "Clean run r23 and trial t10: the top's drop along the slices"
   r24, slice, c23a153, "clean make signoff: r23's slice byte for byte; sign-off PASS (27, lock compared)", +17.4, 0, +2.4 (FF), 0, 0, "42,518", "9,039", "Clean run r23 and trial t10: the top's drop along the slices"
   v13, slice, c23a153, "signoff run --release on r24's build: PASS (28)", +17.4, 0, +2.4 (FF), 0, 0, "42,518", "9,039", "Clean run r23 and trial t10: the top's drop along the slices"
   r24, top, c23a153, "clean make signoff: t10's top and ECO'd top byte for byte; walnut_rx_eco sign-off PASS (31); ir 2.08% and 2.04%; own checks PASS; 2,491 hold buffers (567 from the slices)", +17.6, 0, +4.9 (FF), 0, 0, "13,777", "58,071", "Clean run r23 and trial t10: the top's drop along the slices"
   v14, top, c23a153, "signoff run --release of walnut_rx_eco on r24's build: PASS (32); release 2.0 declared on v13 and v14", +17.6, 0, +4.9 (FF), 0, 0, "13,777", "58,071", "Clean run r23 and trial t10: the top's drop along the slices"
   f04, "top, slice", 1d4ec70, "tests/formal/run.sh on release 2.0's RTL: proof B failed (its harness left the taps' new test_mode input undriven); the rest as expected", --, --, --, --, --, --, --, Mutant survivors
   f05, "top, slice", 6483f83, "tests/formal/run.sh with proof B on release 2.0's gated tap registers and survivor 101: 4 proofs PASS, taps3_base PASS (120 steps), 5 variants FAIL as they must", --, --, --, --, --, --, --, Mutant survivors
   h06, "top, slice", c23a153, "the hand-off steps of r24's make signoff, stopped by a session end, run again in its clone and build: make handoff, model-ports, view-hold, clock-regions, worst-paths with TOP_DESIGN=walnut_rx_eco, and loop-freq-paths; 40 of 40 port groups within +2.4 and -4.4 ps of flat; no hold violation hidden or added; LOOP_FREQ +621.7 ps setup, +32.3 ps hold", +17.6, 0, +4.9 (FF), 0, 0, "13,777", "58,071", "Clean run r23 and trial t10: the top's drop along the slices"
   r25, slice, 8699273, "clean make signoff in one piece (3 h 22 min, hand-off included): r24's slice byte for byte; sign-off PASS (27, lock compared)", +17.4, 0, +2.4 (FF), 0, 0, "42,518", "9,039", "Clean run r23 and trial t10: the top's drop along the slices"
   r25, top, 8699273, "clean make signoff in one piece: r24's top, ECO'd top and hand-off files byte for byte; walnut_rx_eco sign-off PASS (31); own checks PASS; every hand-off target passed with h06's reports", +17.6, 0, +4.9 (FF), 0, 0, "13,777", "58,071", "Clean run r23 and trial t10: the top's drop along the slices"
   v15, slice, 8699273, "signoff run --release on r25's build: PASS (28)", +17.4, 0, +2.4 (FF), 0, 0, "42,518", "9,039", "Clean run r23 and trial t10: the top's drop along the slices"
   v16, top, 8699273, "signoff run --release of walnut_rx_eco on r25's build: PASS (32)", +17.6, 0, +4.9 (FF), 0, 0, "13,777", "58,071", "Clean run r23 and trial t10: the top's drop along the slices"
   f06, top, 71ef6de, "tests/formal/run.sh with the io region's reset rule: proof_io PASS, proof_io_109 FAIL as it must; 11 of 11 as expected", --, --, --, --, --, --, --, "AXI port: requests withdrawn by a cfg reset, and clean run r26"
   r26, slice, b06010e, "make signoff's steps from an empty build: release 2.0's slice figures; sign-off PASS (27)", +17.4, 0, +2.4 (FF), 0, 0, "42,518", "9,039", "AXI port: requests withdrawn by a cfg reset, and clean run r26"
   v17, slice, b06010e, "signoff run --release on r26's build: PASS (28)", +17.4, 0, +2.4 (FF), 0, 0, "42,518", "9,039", "AXI port: requests withdrawn by a cfg reset, and clean run r26"
   r26, top, b06010e, "the repaired AXI port, top laid out again; ECO 65 cells; walnut_rx_eco sign-off FAIL only on faults (a fault of the frozen bench did not build); own checks PASS; hand-off targets passed (views +0.6 / -2.0 ps)", +29.2, 0, +3.1 (FF), 0, 0, "13,683", "58,071", "AXI port: requests withdrawn by a cfg reset, and clean run r26"
   r26, top, fb5cada, "walnut_rx_eco sign-off again on r26's build with the mended fault: SIGNOFF PASS (31, faults 5 of 5)", +29.2, 0, +3.1 (FF), 0, 0, "13,683", "58,071", "AXI port: requests withdrawn by a cfg reset, and clean run r26"
   f07, top, ed02f7d, "tests/formal/run.sh on the repaired reset wiring: proof_sram failed first on 486dd13 (OKAY to a read never performed, after a dsp reset of one cycle), then passed; 11 of 11 as expected", --, --, --, --, --, --, --, "AXI port: memory reads and arms around a dsp reset, and run r27"
   s12, top, a4b373a, "sign-off: lock, design, bench, coverage, mutants of walnut_rx on the repaired RTL; survivors 15, 26, 101, 105, 109 as in r26", --, --, --, --, --, --, --, "AXI port: memory reads and arms around a dsp reset, and run r27"
   r27, slice, a4b373a, "r26's slice build taken over (inputs unchanged); sign-off PASS (27) with the new top RTL in its bench", +17.4, 0, +2.4 (FF), 0, 0, "42,518", "9,039", "AXI port: memory reads and arms around a dsp reset, and run r27"
   r27, top, a4b373a, "make signoff's later steps: top laid out again (global route SS -7.8 ps, route 0 violations, electrical ECO two passes); ECO 65 cells, 228 nets rerouted; walnut_rx_eco sign-off PASS (31, faults 6 of 6); ir 2.08% and 2.04%; 161.02 mW", +31.0, 0, +2.5 (FF), 0, 0, "13,782", "58,071", "AXI port: memory reads and arms around a dsp reset, and run r27"
