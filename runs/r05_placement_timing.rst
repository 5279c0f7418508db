Timing closure at placement
===========================

Run r05 took both levels through placement with the flow of commit 579ec59
and the top RTL of commit 28284b6. Both levels now meet setup after placement
at SS, with estimated parasitics, 5% derates, 28 ps of uncertainty and the
scan flops in.

The worst paths of r04 all ended in adders, and the reports showed them as
long chains of MAJ and OA21 cells. Yosys's default carry mapping takes about
9 levels on the 17-bit FFE product sums, so synthesis now maps adders as
Kogge-Stone (5 levels). ABC's delay target went from 760 to 660 ps. The logic
budget of a path is 941 - 28 - 33 - 82 = 798 ps, or 760 ps before the 5%
derate, so 760 left nothing for the buffering that placement adds on the
Booth recode fanout (about 100 ps). Setup repair now runs on the legal
placement with SLVT allowed. The first repair left a chain of 42 one-load
buffers on a scan input branch, which became the worst path once legalized
(-36.5 ps), so rebuffers whose only load is another rebuffer are removed
before the last legalization. The repair aims 10 ps high because the last
legalization costs about 4 ps.

At the top, the slices' gradients are now registered on arrival at the tap
engine, and the loop filter adds its three terms in one sum.

=============================== ================= =================
figure                          slice             top
=============================== ================= =================
cells after synthesis           47,518            13,695
cells after placement           52,593            15,292
LVT, RVT, SLVT after placement  51,873, 386, 334  14,895, 390, 7
SLVT share                      0.6%              0.0%
utilization                     62.3%, 66.9%      76.3% (macros)
WNS, TNS before (r04, ps)       -97.8, -9,027     -302.7, -64,366
WNS, TNS after (r05, ps)        0, 0 (+4.5)       0, 0 (+8.4)
outline (um)                    163.2 x 69.7      212.6 x 318.9
=============================== ================= =================

The slice's utilization is given at floorplan and after placement. The slice's
worst path is now FFE stage 4 (+4.5 ps): a recode register, two SLVT fanout
buffers, seven XOR levels of the carry-save tree and the final adder.

The top's worst path (+8.4 ps) is the one the specification warns about, the
slices' ``perr_data`` across the spine into the four-way ``error_sum``: 138 ps
of clock-to-output in the slice, about 80 ps of wire and buffers from slice 0,
then the add. The carrier loop has no spare stage for an arrival register
there, so the clock tree must hold the slice clock pins within their 20 ps and
keep the loop registers near the top of the slice column.

Not checked in r05: hold (before the tree, the slice shows -7.1 ps from
``smp_data`` into the recode registers with an input minimum delay of 0), any
corner but SS, the clock tree and routing. The repeat run at 8 threads gave
identical figures.
