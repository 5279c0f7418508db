Top power grid, clock trunks and hold closure
=============================================

Runs r10 and r11 rebuilt walnut_rx from its power grid against the routed
slice of r07 (slice views unchanged), to close what run r09 left open: the
static drop (3.72% and 4.42% against 2.5%), the slice clock pins (56.6 ps
apart in flat timing against 20 ps), the block-wide skew (135.1 ps against
100 ps), hold at FF (-13.0 ps) and one pin over the slew limit. A third run,
r12, was a trial and was not kept.

What was found in r09
---------------------

- The drop was in the M8 and M9 mesh: straps of 1.6 um at a 25 um pitch per
  rail carried up to 6 mA a segment between the bumps, and a bump column
  stood 43 um from the west edge.
- The trunks to the slice pins drove the pins directly, so the router saw
  them as leaf nets (a net that clocks a register or a block pin) and took
  them on M3 (119 um on M3 to slice 3, 90 ps of wire at SS, 275 ps of slew at
  the pin), while slice 0's went on M7. The tree stage had estimated all four
  as M5. One strip trunk went 122 um over M5 and 100 um on M6 and M7 for a
  110 um hop. The SRAMs, unpadded, came 55 to 80 ps ahead of the registers.

Changes (commits e0aa8ed and fd3d1c5)
-------------------------------------

- Grid: M8 and M9 straps of 2 um, the widest the rules allow, 6.25 um apart
  per rail. Bumps on a 50 um grid per rail, centred, with rows of VDD and
  VSS alternating every 25 um, each pad over two straps of its rail
  (``flow/bumps.tcl`` writes the sources into the sign-off configuration).
- Clock tree (``flow/clock_tree_top.tcl``): a buffer beside each slice's
  clock pin and repeaters at most 60 um apart on every long clock net, so
  that every long net feeds buffers only and the router keeps it on M6 and
  M7; leaf buffers moved to a strip go to their registers; the pads' own
  nets are signal nets; non-leaf clock nets are estimated on M6 and M7.
- ECO (``flow/eco.tcl``, ``flow/clock_balance_top.tcl``): on the extracted
  wires, the parts of the tree that come early (slice pins, leaf buffers,
  SRAMs) are slowed by moving their own buffers to LVT or RVT.
- Hold repair with a cap of 60% of the instances (``hold_buffer_percent``),
  and a second ECO session (``flow/eco_shift.tcl``) for the hold of the AXI
  inputs as the shift mode times them.

Runs
----

r10 (commit e0aa8ed, each SRAM fed over a repeated net of its own)

- Global routing first overflowed: the 70 pads beside the root, as clock
  nets, were kept to M6 and M7. As signal nets (a trial global route of the
  same tree) there was no overflow. Hold repair after global routing then
  stopped at -18.6 ps at FF into the SRAMs' data inputs with 18 buffers and
  no message; a trial with a cap of 60% closed it with 177.
- Detailed routing: 0 violations in 23 minutes. ECO: slice pins 151.3 to
  158.3 ps before the balance and 1.8 ps apart after it.
- Sign-off (ir, slack, electrical, clocks only): drop 2.25% (VDD) and 2.09%
  (VSS); slew met; hold -1.2 ps at FF (6 endpoints at the SRAM inputs) and
  -5.6 ps at FF in the shift mode (AXI inputs). Flat clock targets: all met,
  slice pins 2.0 ps apart, block-wide skew 90.0 ps.
- The SRAM's clock came 4 ps after the slices' registers at SS and 65 ps
  after them at FF, since its path was mostly wire; so the SRAMs went back
  on the capture tree.

r11 (commit fd3d1c5; tree, routing and ECO)

.. csv-table::
   :header: stage, "WNS at SS (ps)", hold at FF (ps), other

   "tree, repaired", +3.5, +14.8, "2,165 hold buffers; slice pins at 158 to 161 ps (estimated)"
   "global route, repaired", -25.8 (scan ports), +13.9, "no overflow, 469 hold buffers"
   detailed route, --, --, "0 violations, 22 minutes"
   "ECO, clock balance", -46.5 (scan ports), +3.2, "slice pins 150.8 to 155.0 ps, then 1.5 ps apart; 9 swaps"
   "ECO, setup and shift hold", -46.5 (scan ports), +3.2, "20 cells to SLVT, 32 cells slowed for shift hold"

The flow's own report keeps setup misses on ``scan_out`` (-78.8 ps after
extraction), which only the flow times at dsp_clk; sign-off times shift at
10 ns. The first ECO of r11 had no shift-hold session, and sign-off then
missed hold by 4.2 ps at FF in the shift mode from ``axi_araddr[5]`` (2
endpoints). The shift session, timed with the flow's one set of RC values,
read +7.6 ps there, so it repairs to 15 ps.

r12 (trial, not kept): r11 with the shift-mode reference added to the flow's
hold repair instead of the ECO. Sign-off then missed hold by 20.5 ps at FF
in the shift mode from ``scan_in[3]`` to ``dec_data[6]_reg``, behind the
east io strip trunk, which came 30 ps later than in r11 with one stage of
48 ps at FF; r11's ECO was kept instead.

Results of r11
--------------

Sign-off, flat timing and the clock targets were run on the layout of r11
as adopted into the build (the same scripts as commit fd3d1c5):

============================ =========================== ===========
check                        figure                      verdict
============================ =========================== ===========
flat setup, SS / TT / FF     +13.0 / +255.5 / +305.7 ps  pass
flat hold, SS / TT / FF      +25.1 / +10.6 / +3.1 ps     pass
same in the shift mode       hold +25.1 / +10.6 / +3.1   pass
dsp_clk insertion (SS)       351.6 ps                    pass
skew in each slice           16.6 ps                     pass
block-wide dsp_clk skew      61.5 ps                     pass
slice clock pins             1.2 ps apart                pass
cfg_clk skew, crossings      8.3 ps, 33.1 ps             pass
utilization, channels, SLVT  67.87%, 10.02 um, 2.32% top pass
============================ =========================== ===========

The latest dsp_clk register is ``running_reg`` (351.6 ps) and the earliest
clock pin is SRAM 2's (290.0 ps).

Reproducibility: after the procedure refactor of commit a1415e6, the tree
stage rerun on r11's placement gave the same pads, arrivals and hold
buffers, the ECO on r11's routed database gave the same 61 swaps, and a
rerun of global and detailed routing from r11's tree (8 threads) gave a
routed database byte for byte equal to r11's. ``make signoff`` from a clean
checkout was not run in one piece.
