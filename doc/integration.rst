Integration notes
=================

These notes are for the chip team that places the 28 copies of Walnut-RX.
They describe release 2.0. Figures are those of run r24, the clean ``make
signoff`` of commit c23a153 that gave SIGNOFF PASS at walnut_slice and at
the ECO'd top walnut_rx_eco, on whose build release 2.0 was declared
(release runs v13 and v14), unless another run is named. The hand-off
targets of r24 were run again in its clone and build after its own run had
been stopped in the top's views by the end of a working session (run h06;
record "Clean run r23 and trial t10: the top's drop along the slices").
Earlier releases and how to rebuild them are in Releases.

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
derate is needed. Run h06 timed every port group of both levels and modes
through these views and flat, with the same files, constraints and derates
(``make model-ports``): the slice's groups lay within 0.7 ps above and
0.5 ps below flat timing, and the top's within 2.4 ps above (scan_in hold
at FF in the shift mode) and 4.4 ps below (adc_data setup at SS), against a
band of 5 ps above and 25 ps below. Endpoint by endpoint (``make
view-hold``), hold at FF through the slice's views read 1.9 to 3.5 ps below
flat timing on every path from a slice into the SRAMs and 0.8 to 4.9 ps
below on every path from a slice into the top's registers, and 1.7 to
4.1 ps above on every path from the top into a slice. The views neither hid
nor added a violation in either mode (6,780 functional and 6,580
shift-mode endpoints). The top's registers fed from its ports read 9.5 ps
(functional mode) and 7.9 ps (shift mode) more slack through the views,
because the two timings pick port budget references that far apart (see
Clocks and port timing); the top repairs those inputs to 15 ps for that
reason.

The slice's views are written from its constraints, which drive its clock
pin from a BUFx4 (release 1.1's build was used to measure what that costs),
while the top drives each slice's clock pin with a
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

Release 1.2's views (run h05 on r22) put every top port group within
2.4 ps above and 3.3 ps below flat timing. The ECO'd top's views name the
cell and library ``walnut_rx``, as the top's before the ECO do, and are
made by ``make handoff TOP_DESIGN=walnut_rx_eco`` into
``build/handoff_eco/``; ``make signoff`` makes them and runs the hand-off
targets on them.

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
the overlap wires cross it straight, since their pins share x positions,
and the scan chain links (copy ``b``'s ``scan_out`` to copy ``b + 1``'s
``scan_in``) nearly so. At half occupancy of the M4 and M6 tracks that channel needs about
7 um, and 10 um is planned.

Pins of walnut_rx (196.8 by 295.1 um), from r24's hand-off LEF. Spans are
along the edge, from the south-west corner, in um:

================== ===== ===== ====== ================
pins               side  layer count  span
================== ===== ===== ====== ================
adc_data           west  M4    192    5.8 to 289.3
adc_valid          west  M4    1      145.6
dsp_rst_n, dsp_clk west  M4    2      146.6, 147.6
cfg_clk, cfg_rst_n west  M4    2      148.5, 149.5
ovl_south_data     south M5    48     1.2 to 9.0
scan_en, test_mode south M5    2      11.1, 11.2
scan_in            south M5    20     14.8 to 158.8
scan_clk           south M5    1      170.3
ovl_north_data     north M5    48     1.2 to 9.0
scan_out           north M5    20     15.0 to 158.0
axi_* (110)        north M5    110    168.3 to 195.9
dec_data           east  M4    32     19.8 to 270.3
dec_valid          east  M4    1      36.7
VDD, VSS           top   M9    straps M9 straps 6.25 um apart per rail
================== ===== ===== ====== ================

ovl_north_data and ovl_south_data stand at the same x positions, bit for
bit, so the overlap links cross the channel straight. The pin placer puts
each ``scan_out[i]`` within 2.5 um of ``scan_in[i]`` in x (r24: 0.2 to
2.2 um apart), so the chain links cross it nearly straight.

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
the mean clock arrival at the registers that sign-off times. Sign-off's
mean arrivals are 336.2, 263.5 and 225.0 ps for dsp_clk and 328.0, 257.9
and 220.8 ps for cfg_clk at SS, TT and FF, and 548.0, 424.7 and 356.9 ps
for scan_clk in the shift mode. At FF the references are
``u_tap_engine.master_update[106]_reg`` at 225.0 ps for dsp_clk and
``kp[2]_reg`` at 219.6 ps for cfg_clk (``targets/hold_buffers.tcl``). The
tables below give the arrivals at every corner. Release 1.2's top (r22)
read 405.6 ps for dsp_clk's latest register at SS, and release 2.0's
376.2 ps, on its smaller die.

Every gated region's registers are clocked at these latencies, in flat
timing of both levels' final netlists and SPEF (``make clock-regions``,
run h06; ``runs/r24_clock_regions.txt``). Each region is the set of registers behind
one regional clock gate; registers with no gate are always-on, and the
SRAMs' clock pins, one spine stage above their taps, are the earliest of
the capture region.

Late arrival from the clock port, functional mode (dsp_clk, and cfg_clk for its region), min to max (skew), ps:

============== ====================== ====================== ======================
region         SS                     TT                     FF
============== ====================== ====================== ======================
always-on      343.6 to 355.8 (12.1)  264.8 to 275.1 (10.3)  220.0 to 231.7 (11.7)
io             351.9 to 368.5 (16.6)  272.1 to 288.0 (15.8)  228.9 to 245.5 (16.6)
loop           347.9 to 373.3 (25.5)  271.9 to 294.2 (22.3)  231.8 to 253.1 (21.3)
capture, SRAMs 314.0 to 376.2 (62.2)  244.2 to 294.7 (50.5)  206.6 to 251.5 (45.0)
slice 0        344.7 to 373.0 (28.4)  267.1 to 288.5 (21.4)  224.9 to 243.2 (18.3)
slice 1        345.6 to 374.0 (28.4)  267.5 to 288.9 (21.4)  225.2 to 243.5 (18.3)
slice 2        346.5 to 374.9 (28.4)  268.2 to 289.6 (21.4)  225.9 to 244.2 (18.3)
slice 3        344.7 to 373.0 (28.4)  267.4 to 288.8 (21.4)  225.3 to 243.6 (18.3)
cfg_clk        347.6 to 365.0 (17.4)  272.8 to 286.5 (13.6)  233.3 to 244.9 (11.6)
============== ====================== ====================== ======================

Late arrival from the clock port, shift mode (scan_clk), min to max (skew), ps:

============== ====================== ====================== ======================
region         SS                     TT                     FF
============== ====================== ====================== ======================
always-on      569.8 to 581.9 (12.1)  436.7 to 447.0 (10.3)  360.7 to 372.3 (11.7)
io             578.0 to 594.6 (16.6)  444.0 to 459.9 (15.8)  369.6 to 386.2 (16.6)
loop           574.0 to 599.5 (25.5)  443.8 to 466.1 (22.3)  372.4 to 393.7 (21.3)
capture, SRAMs 540.1 to 602.3 (62.2)  416.1 to 466.6 (50.5)  347.2 to 392.2 (45.0)
slice 0        570.8 to 599.2 (28.4)  439.0 to 460.4 (21.4)  365.5 to 383.8 (18.3)
slice 1        571.7 to 600.1 (28.4)  439.4 to 460.8 (21.4)  365.9 to 384.2 (18.3)
slice 2        572.6 to 601.0 (28.4)  440.2 to 461.5 (21.4)  366.5 to 384.8 (18.3)
slice 3        570.8 to 599.2 (28.4)  439.3 to 460.7 (21.4)  365.9 to 384.2 (18.3)
cfg_clk        573.6 to 591.0 (17.4)  444.7 to 458.3 (13.6)  373.9 to 385.5 (11.6)
============== ====================== ====================== ======================

In the shift mode scan_clk reaches every register through both clock
muxes, about 226 ps later than dsp_clk at SS, and the shift-mode budgets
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
alignment of the two clock ports as the rest of the block. On release 2.0's
ECO'd database (run r24, read by ``make loop-freq-paths`` in run h06) it
has +621.7 ps of setup slack at SS and +32.3 ps of hold slack at FF, with
the loop's and cfg's clocks within +2.1 to +15.0 ps of each other at its
registers (SS, launch minus capture; -0.5 to +8.8 ps at FF). Release 1.2
(r22) had +627.4 and +26.1 ps.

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
scan_clk's 10 ns, with hold at FF of +2.4 ps in the slice and +4.9 ps at
the top in sign-off, and +4.9 ps in flat timing of both levels (r24).

Power
-----

Supply is from bumps 50 um apart both ways on each rail, the rows of VDD and
VSS alternating every 25 um and centred on the die, each bump over two of
its rail's M9 straps (6.25 um apart per rail) under a 16 um pad: 24 VDD
and 24 VSS bumps on walnut_rx (release 1.2's taller die had 28 and 24), at
the points listed in its sign-off configuration. Static IR drop at the
workload's power (TT), from sign-off's analysis of r24:

========= ============ ============ ==========
rail      walnut_rx    walnut_slice sum
========= ============ ============ ==========
VDD       2.08%        0.29%        2.37%
VSS       2.04%        0.29%        2.33%
limit     2.5%         0.5%         3%
========= ============ ============ ==========

The top's worst point lies inside slice 2 on VDD and inside slice 3 on
VSS, and none on the top's own rails.

The top's analysis counts each SRAM at 6.99 mW, above the 4 mW that the
requirements count per SRAM (its sign-off configuration adds 4 mW to the
SRAM's Liberty power, which is typical-only and an estimate). The slices
count with their own runs' power. Full load is 161.0 mW at TT in sign-off
(each slice 30.10 mW; release 1.2: 177.6 and 34.28 mW); with every
regional clock gate closed it falls to 2.79% of the standard cells' full
load, 3.58 of 128.50 mW (zero-delay activity; an estimate).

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

