Integration notes
=================

These notes are for the chip team that places the 28 copies of Walnut-RX.
Figures are those of run r20, the clean ``make signoff`` of commit 0ea6bb6
that gave SIGNOFF PASS at both levels, unless another run is named.
Release 1.1's layouts are those of run r21 (commit 96dddb2): its slice is
r20's byte for byte, and its top differs by the timing ECO's Vt swaps on
seven setup paths (setup +20.5 ps at SS against r20's +6.1 ps; its clock
figures, hold buffers and hold equal r20's). Release 1.2's layouts are
those of run r22 (commit 368a8f3): its slice and its top before the ECO
are r21's byte for byte, and its ECO'd top is trial e03's byte for byte.

Views
-----

``make handoff`` writes, from the final databases of a ``make signoff``
build, one folder per level in ``build/handoff/``:

================== ========================================================
file               what it holds
================== ========================================================
LEVEL.gds          the layout, cells and routing, with filler cells; no
                   metal density fill (the kit's flow adds none). The top's
                   GDS holds the slices' GDS; the SRAM is an empty cell,
                   since the kit has no layout for it
LEVEL.lef          abstract: outline, signal pins on their sides and
                   layers, obstructions on every layer the level uses (the
                   slice up to M5, the top up to M9), and the top's VDD and
                   VSS pins on its M9 straps (its M8 straps are obstruction)
LEVEL_SS.lib, _TT, late timing views at each corner: every arc from the
_FF                routed database with its extracted parasitics, the
                   clock-to-output arcs at their latest delay
LEVEL_SS_early.lib early timing views: the same arcs, with every
and _TT, _FF       clock-to-output at its output's own earliest delay
LEVEL.v            the final netlist, scan flops and chains included
LEVEL_SS.spef, _TT the extracted parasitics. The kit's extraction rules have
_FF                one RC corner, so the three files are one extraction
LEVEL.func.sdc,    the constraints of each mode as sign-off read them, with
LEVEL.shift.sdc    every figure resolved; they read in plain OpenSTA with
                   the kit's Liberty and these files alone
================== ========================================================

The slice's LEF and Liberty are the views that the top was built and signed
off against. Both levels' views are written one corner a session from the
functional constraints without drivers' cells or output loads, with the
scan ports freed, so they also hold the scan ports' arcs.

Read each corner's late view for setup and its early view for hold (in
OpenSTA, ``read_liberty -max`` and ``read_liberty -min``), and derate both
like any cell, by the chip's on-chip variation (the block uses 0.95 early
and 1.05 late). The clock-to-output arcs carry no derate of their own. The
setup and hold checks at the inputs already hold the level's own 5%
(late data and early clock for setup, early data and late clock for hold),
since a timer does not derate a check arc; add nothing to them. No further
derate is needed. Run h03 timed every port group of both levels and modes
through these views and flat, with the same files, constraints and derates
(``make model-ports``; record "Electrical ECO in two passes, clean run r20
and release 1.1"): the slice's groups lay within 0.4 ps above and 0.2 ps
below flat timing, and the top's within 2.4 ps above (scan_in in the shift
mode, setup at 10 ns) and 3.3 ps below (scan_out in the shift mode). Endpoint
by endpoint on r20's layouts (``make view-hold``), hold at FF through the
slice's views read 0.2 to 3.0 ps below flat timing on every path from a
slice into the SRAMs and the top's registers; through r19's views, 31 tap-engine registers at the end of
long wires read up to 14.8 ps above it.

The slice's views are written from its constraints, which drive its clock
pin from a BUFx4, while the top drives each slice's clock pin with a
BUFx12f. The lumped drive into the pin is 23.1 ps at SS and 10.4 ps at FF
from a BUFx4, against 5.5 and 3.0 ps from a BUFx12f, and flat timing sees
the clock about 20 ps earlier. The shipped views follow all but about 3 ps
of that: timed with the BUFx12f that the top really has, the slice's port
groups read up to 2.7 ps above and 3.5 ps below flat timing (setup at SS;
0.7 and 0.5 ps at FF for hold), against 0.4 and 0.2 ps with the BUFx4 of
their constraints. Most of the top's band above comes from the same
assumption: with slice views written for a BUFx12f, the top's shift-mode
scan_in and scan_out groups moved from +2.4 and -3.3 ps to -0.4 and +0.4 ps,
and both levels lay within 0.5 ps of flat timing. These figures come from
slice views written again at SS and FF with the other driver in a scratch
folder, on release 1.1's build; the shipped slice views are unchanged.

Release 1.2's top gave the same picture on the clean run r22 (run h05), as
on trial e03's copy of r21's build before it (run h04): every top port group within 2.4 ps above and 3.3 ps
below flat timing, and at FF no hold violation hidden or added by the views,
with the top's registers fed from its ports reading 6.8 ps more slack
through the views in both modes (release 1.1: 6.7 and 7.8 ps). Its views
name the cell and library ``walnut_rx``, as release 1.1's do, and are made
by ``make handoff TOP_DESIGN=walnut_rx_eco`` into ``build/handoff_eco/``;
h05's equal h04's byte for byte, apart from the SPEF files' date lines.

A tool that reads one Liberty per corner should take the late views at SS
and TT and the early view at FF, as this block's sign-off does. Setup at
FF and hold at SS and TT through a level's ports are then read with
one-sided views; flat timing of both levels (``make flat-timing``) times
every mode at every corner.

The resolved SDCs name, as the reference of every port budget, the
register nearest the mean clock arrival at SS; sign-off picks that register
again at each corner. The shift SDC holds test_mode on every load of its
tree except the regional clock gates' test enables, as its comments say,
because OpenSTA passes no rising edge through a clock gate whose test
enable is held at 1.

Stacking
--------

Seven copies carry one wavelength, stacked north to south, copy 0 at the
south. Copy ``b`` takes its ``ovl_south_data`` from the ``ovl_north_data`` of
copy ``b - 1`` directly, with no register between them. Copy 0 takes it from
copy 6 through one chip-level register on dsp_clk, because the symbols that
precede copy 0's word belong to copy 6's word of the previous cycle.

Copies do not abut. A horizontal channel between neighbouring copies carries
the AXI4-Lite bus (110 wires) and the scan controls to each copy's edge, and
the overlap wires and the scan chain links (copy ``b``'s ``scan_out`` to
copy ``b + 1``'s ``scan_in``) cross it straight, since their pins share x
positions. At half occupancy of the M4 and M6 tracks that channel needs about
7 um, and 10 um is planned.

Pins of walnut_rx (212.6 by 318.9 um), from its hand-off LEF. Spans are
along the edge, from the south-west corner, in um:

================== ===== ===== ====== ================
pins               side  layer count  span
================== ===== ===== ====== ================
adc_data           west  M4    192    5.8 to 313.0
adc_valid          west  M4    1      157.5
dsp_rst_n, dsp_clk west  M4    2      158.5, 159.4
cfg_clk, cfg_rst_n west  M4    2      160.4, 161.3
ovl_south_data     south M5    48     1.2 to 9.0
scan_en, test_mode south M5    2      11.2
scan_in            south M5    20     20.0 to 173.0
scan_clk           south M5    1      175.8
ovl_north_data     north M5    48     1.2 to 9.0
scan_out           north M5    20     18.7 to 172.3
axi_* (110)        north M5    110    173.3 to 211.6
dec_data           east  M4    32     17.7 to 268.3
dec_valid          east  M4    1      20.2
VDD, VSS           top   M9    straps M9 straps 6.25 um apart per rail
================== ===== ===== ====== ================

ovl_north_data and ovl_south_data, and scan_out and scan_in, stand at the
same x positions, so the links between copies cross the channel straight.

Clocks and port timing
----------------------

dsp_clk and cfg_clk come from the same PLL, and cfg_clk must be divided by
two outside the block with its rising edges aligned to dsp_clk at the ports.
The two are timed as a synchronous pair, so they must arrive at the block
with matching insertion delay from the PLL.

Every port budget counts from the mean clock arrival at the block's own
registers, not from the clock port. The figures therefore hold only if the
neighbouring registers (the ADC demultiplexer, the copies above and below,
the FEC decoder and the AXI fabric) are clocked at the same insertion delay
as this block's registers. The budgets count from the register nearest
the mean clock arrival at the registers that sign-off times: at FF in run
r20, 237.2 ps for dsp_clk and 236.1 ps for cfg_clk
(``targets/hold_buffers.tcl``). The tables below give
the arrivals at every corner. Release 1.0's layout (run r18) read 357, 280
and 240 ps for dsp_clk at SS, TT and FF.

Every gated region's registers are clocked at these latencies, in flat
timing of both levels' final netlists and SPEF (``make clock-regions``;
``runs/r20_clock_regions.txt``). Each region is the set of registers behind
one regional clock gate; registers with no gate are always-on, and the
SRAMs' clock pins, one spine stage above their taps, are the earliest of
the capture region.

Late arrival from the clock port, functional mode (dsp_clk, and cfg_clk for its region), min to max (skew), ps:

============== ====================== ====================== ======================
region         SS                     TT                     FF
============== ====================== ====================== ======================
always-on      364.0 to 386.7 (22.7)  279.5 to 300.5 (21.1)  233.0 to 255.8 (22.8)
io             364.3 to 391.0 (26.7)  281.5 to 304.0 (22.5)  237.2 to 259.4 (22.2)
loop           358.7 to 405.3 (46.6)  281.5 to 315.8 (34.3)  240.6 to 269.1 (28.5)
capture, SRAMs 331.0 to 388.4 (57.4)  257.2 to 305.4 (48.2)  215.6 to 262.4 (46.9)
slice 0        368.6 to 384.8 (16.2)  284.6 to 298.5 (13.9)  239.3 to 252.1 (12.7)
slice 1        368.2 to 384.4 (16.2)  283.9 to 297.7 (13.9)  238.3 to 251.1 (12.7)
slice 2        368.8 to 385.1 (16.2)  284.4 to 298.3 (13.9)  238.9 to 251.6 (12.7)
slice 3        369.5 to 385.7 (16.2)  285.4 to 299.3 (13.9)  240.1 to 252.8 (12.7)
cfg_clk        372.3 to 384.9 (12.6)  291.3 to 300.9 (9.5)   248.4 to 256.2 (7.8)
============== ====================== ====================== ======================

Late arrival from the clock port, shift mode (scan_clk), min to max (skew), ps:

============== ====================== ====================== ======================
region         SS                     TT                     FF
============== ====================== ====================== ======================
always-on      558.0 to 580.7 (22.7)  428.1 to 449.1 (21.1)  355.9 to 378.7 (22.8)
io             558.3 to 584.9 (26.7)  430.1 to 452.6 (22.5)  360.1 to 382.3 (22.2)
loop           552.7 to 599.3 (46.6)  430.1 to 464.4 (34.3)  363.4 to 391.9 (28.5)
capture, SRAMs 525.0 to 582.4 (57.4)  405.8 to 454.0 (48.2)  338.4 to 385.3 (46.9)
slice 0        562.6 to 578.8 (16.2)  433.2 to 447.1 (13.9)  362.2 to 374.9 (12.7)
slice 1        562.2 to 578.4 (16.2)  432.5 to 446.3 (13.9)  361.2 to 373.9 (12.7)
slice 2        562.8 to 579.0 (16.2)  433.0 to 446.9 (13.9)  361.7 to 374.5 (12.7)
slice 3        563.5 to 579.7 (16.2)  434.0 to 447.9 (13.9)  363.0 to 375.7 (12.7)
cfg_clk        566.0 to 578.6 (12.6)  439.8 to 449.3 (9.5)   371.1 to 378.9 (7.8)
============== ====================== ====================== ======================

In the shift mode scan_clk reaches every register through both clock
muxes, about 195 ps later than dsp_clk at SS, and the shift-mode budgets
count from the register nearest its mean arrival. Sign-off's mean arrivals are taken midway between the
early and late arrival at each register, and the tables give the late one.

====================== ============= ===================
interface              side          budget
====================== ============= ===================
adc_data, adc_valid    west          425 ps input delay
ovl_south_data         south         330 ps input delay
ovl_north_data         north         330 ps output delay
axi_*                  north         940 ps on cfg_clk
dec_data, dec_valid    east          470 ps output delay
====================== ============= ===================

Bit order
---------

Each copy has its own carrier loop, which can settle at any multiple of 90
degrees. After a lock at 90 or 270 degrees the I and Q bits of both
polarizations are exchanged. The FEC decoder detects this from its frame
alignment, and software then sets ``CTRL.IQ_SWAP`` of that copy.

Frequency estimate
------------------

From release 1.2 each copy reports its carrier loop's frequency estimate in
``LOOP_FREQ`` (0x0018, read-only), so that firmware can follow the laser's
drift while the receiver runs. The value is signed, in units of 2^-24 turn
per dsp cycle, and the offset is ``LOOP_FREQ * 1062.5 MHz / 2^24``, about
63.3 Hz per unit (0xFFFE8000 is -6.226 MHz). Each read returns the integral
of one dsp cycle, the one that ends at the read's address handshake, and 0
while the copy's dsp side is in reset. The Walnut-RX interface gives the
exact cycle and the cases around resets and RUN.

The read path is the block's one transfer from dsp_clk to cfg_clk whose
data changes in every dsp cycle. It is timed as a single-cycle path between
the synchronous pair, with no exception, so it relies on the same edge
alignment of the two clock ports as the rest of the block. On release 1.2's
ECO'd database (run r22, the same as trial e03's) it has +627.4 ps of setup slack at SS and
+26.1 ps of hold slack at FF, with the loop's and cfg's clocks within
-3.9 to +16.3 ps of each other at its registers (SS, launch minus capture;
-2.8 to +9.5 ps at FF).

Resets and test
---------------

``dsp_rst_n`` must be held low for at least 8 dsp_clk cycles and
``cfg_rst_n`` for at least 4 cfg_clk cycles. Either may be asserted alone. In
scan shift, ``test_mode`` and ``scan_en`` are held high and scan_clk runs at
100 MHz or slower on every flop.

Scan chains
-----------

Each copy has 20 chains, each from ``scan_in[i]`` to ``scan_out[i]``: chains 0
to 3 run through the top's 2,820 scan flops, 705 each, and chains 4 to 19
are the slices' own chains, four a slice of 909 flops each (slice ``k``
takes ``scan_in[4k+4]`` to ``scan_in[4k+7]``), 17,364 scan flops in all. Every
flop is ASAP7's SDFHx1, whose only output is QN, so each flop inverts; the
stitch record of each level (``build/LEVEL/scan_chains.txt``) gives every
chain's flops in order and whether it inverts as a whole, and none of the
20 does. Copies chain through the channel: copy ``b``'s ``scan_out[i]``
feeds copy ``b + 1``'s ``scan_in[i]``, so a stack of seven has 20 chains of
4,935 (top) and 6,363 (slice) flops. Release 1.2's slices had chains of
1,137 flops (7,959 in a stack of seven). ``scan_out`` is held low unless
``test_mode`` is high. Scan shift was simulated at zero delay only (a flush
of every chain of one copy, at both levels); shift timing is signed off at
scan_clk's 10 ns, with hold at FF of +4.6 ps at worst inside a copy.

Power
-----

Supply is from bumps 50 um apart both ways on each rail, the rows of VDD and
VSS alternating every 25 um and centred on the die, each bump over two of
its rail's M9 straps (6.25 um apart per rail) under a 16 um pad: 28 VDD and 24 VSS bumps on walnut_rx, at the points
listed in its sign-off configuration.
Static IR drop at the workload's power (TT), from sign-off's analysis:

========= ============ ============ ==========
rail      walnut_rx    walnut_slice sum
========= ============ ============ ==========
VDD       2.25%        0.29%        2.53%     
VSS       2.09%        0.26%        2.35%     
limit     2.5%         0.5%         3%
========= ============ ============ ==========

The top's analysis counts each SRAM at 6.99 mW, above the 4 mW that the
requirements count per SRAM (its sign-off configuration adds 4 mW to the
SRAM's Liberty power, which is typical-only and an estimate). The slices
count with their own runs' power. Full load is 177.7 mW at TT in sign-off
(each slice 34.28 mW); with every regional clock gate closed it falls to
2.43% of the standard cells' full load (zero-delay activity; an estimate).

What was not checked, and what is an estimate
---------------------------------------------

- The SRAM has only a typical Liberty view and no layout: paths through it
  carry a 10% derate each way, its power is Liberty's plus 4 mW, and its
  cell is empty in the GDS.
- Power and idle power come from zero-delay activity, so glitch power is
  left out.
- Through a level's ports, setup at FF and hold at SS and TT rest on
  one-sided views in a tool that reads one Liberty a corner (see Views).
- The kit has no LVS deck: sign-off traced the GDS's metal to the cells'
  pins, and extracted no device.
- Scan was simulated at zero delay; shift timing rests on static timing at
  scan_clk.
- Timing between copies (the overlap links, the chain links and the
  chip-level register from copy 6 to copy 0) is not checked here: it rests
  on the port budgets and on neighbours clocked at the latencies above.

