First routed slice
==================

Run r06 took walnut_slice from placement through the clock tree, global and
detailed routing, fill and GDS (flow of commit 25ec9da, RTL as in r05), and then
ran ``signoff run signoff/walnut_slice.toml`` on the result. That sign-off
run was still going when this record was written, so its list below is
partial.

The first tree, with LVT buffers, reached 245 ps of insertion at SS against
the 250 ps budget inside a slice, so the tree now uses SLVT clock buffers
(a BUFx16f root). The SDC is read again after the tree with
``::clock_tree_built`` set, so the port budgets follow the tree, and setup
and hold are repaired in one session with both corners loaded (the slice has
no generated clock, the case in which that is safe).

.. csv-table::
   :header: stage, "WNS, TNS at SS", hold at FF, insertion at SS, skew at SS, other

   placement (r05), "+4.5, 0", -9.4, ideal, --, --
   "tree, before repair", "-16.6, -634", -35.7, 170 to 212, 42, --
   "tree, after repair", "+9.3, 0", +10.0, 170 to 212, 42, "86 setup, 497 hold buffers"
   "global route, repaired", "+7.7, 0", +10.0, 179 to 224, 45, no overflow
   detailed route, --, --, --, --, 0 violations after 5 iterations
   "final, extracted", "-2.7, -5.0", +1.7, 154 to 192, 38, 13 pins over the slew limit

Times are in ps. Global routing on M2 to M5 used M2 at 54%, M3 at 35%, M4 at
22% and M5 at 1.2%, with no overflow. The congestion map
(``r06_walnut_slice_congestion.png``, one panel a layer from M2 down to
M5) shows no hot spot along the west edge, so the 96-bit sample bus is not
what fills M2. Detailed routing took 21 minutes at 8 threads and 16 GB.

The final setup miss and the slew misses have one cause. A BUFx10 that the
repair placed drives 55 Booth-recode loads, and once routed its far pins see
344 ps of slew at FF against the 320 ps limit, and the XOR behind them takes
186 ps at SS::

    fail setup/func/SS: -0.002746 ns (at least 0),
      u_gradient.tap_gradient[0].filter_gradient[2].term[0].u_re_im.recode[1].high_reg/QN to
      u_gradient.tap_gradient[0].filter_gradient[2].products_re[10]_reg/D
    fail slew/func/FF: 13 pins over; worst _60489_/A 0.3447 ns (at most 0.32)

A repair stage after routing (extraction, repair, rerouting the changed nets)
was tried. Its detailed route ran into 525,000 violations and crashed, so it
is not part of the flow, and the final database is the unrepaired one.

Sign-off of r06, as far as it had run:

=============== ======= ====================================================================
check           verdict note
=============== ======= ====================================================================
lock, design    pass
placement       pass
size            pass
equiv           pass    compared with scan_en and test_mode at 0
parasitics      pass
corners         pass
clocks          pass
constrained     pass
sdc             pass
exceptions      pass
grid            pass
crossings       pass
lvs             pass    metal and vias traced to the cells' pins, no device extracted
structure       fail    24 unread inputs, symbol 2k-2 of smp_data, unused with two taps
electrical      fail    the slew net above, and 50 ports with no buffer (scan and others)
slack           fail    setup -2.7 ps at SS, hold -44 ps in shift from scan_in[0] to an SI pin
=============== ======= ====================================================================

The unread inputs are now listed under ``[[allow]]`` with their reason.
The shift-mode hold miss exists because the flow repairs with the functional
SDC only, in which scan_in has no input delay. Open: a repair after routing
that works, buffers on the ports, hold repair in the shift mode, and the
checks that had not finished (routing, drc, power, ir, gatesim, coverage).
The routed views look wrong: the SS view's clock path is 105 ps while the
extracted insertion is 154 to 192 ps, so the top still reads the placed
views. The top's clock tree is not started, and the regional gates of the
placed top sit beside their regions rather than beside the root.
