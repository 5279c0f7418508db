Integration notes
=================

These notes are for the chip team that places the 28 copies of Walnut-RX.
Figures are those of run r19, the clean ``make signoff`` of commit 9179adf
that gave SIGNOFF PASS at both levels (release 1.1), unless another run is
named.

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
derate is needed. Run h02 timed every port group of both levels and modes
through these views and flat, with the same files, constraints and derates
(``make model-ports``; record "Early timing views, hold after routing and
release 1.1"): the slice's groups lay within 4.4 ps above and 2.4 ps below
flat timing, and the top's within 1.0 ps, except the top's scan_in in the
shift mode, whose setup at 10 ns read 20.2 ps above flat through the
slices' scan inputs. A view times each clock-to-output into the whole
capacitance of the net it drives, so on a long net it reads later than
flat timing: read hold on long nets from these ports flat.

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
r19, 235.7 ps for dsp_clk and 239.7 ps for cfg_clk. The tables below give
the arrivals at every corner. Release 1.0's layout (run r18) read 357, 280
and 240 ps for dsp_clk at SS, TT and FF.

Every gated region's registers are clocked at these latencies, in flat
timing of both levels' final netlists and SPEF (``make clock-regions``;
``runs/r19_clock_regions.txt``). Each region is the set of registers behind
one regional clock gate; registers with no gate are always-on, and the
SRAMs' clock pins, one spine stage above their taps, are the earliest of
the capture region.

Late arrival from the clock port, functional mode (dsp_clk, and cfg_clk for its region), min to max (skew), ps:

============== ====================== ====================== ======================
region         SS                     TT                     FF
============== ====================== ====================== ======================
always-on      361.0 to 390.0 (29.0)  277.6 to 304.8 (27.1)  231.9 to 259.0 (27.1)
io             362.2 to 391.1 (28.8)  279.8 to 304.8 (25.0)  235.8 to 260.1 (24.3)
loop           352.8 to 402.7 (50.0)  275.4 to 314.3 (38.9)  234.7 to 267.7 (33.0)
capture, SRAMs 325.6 to 388.4 (62.8)  251.8 to 304.8 (53.0)  212.2 to 261.5 (49.3)
slice 0        364.7 to 380.9 (16.2)  282.3 to 296.1 (13.9)  237.9 to 250.6 (12.7)
slice 1        363.4 to 379.6 (16.2)  281.4 to 295.2 (13.9)  236.7 to 249.4 (12.7)
slice 2        364.5 to 380.7 (16.2)  282.2 to 296.1 (13.9)  237.5 to 250.2 (12.7)
slice 3        365.8 to 382.0 (16.2)  283.2 to 297.1 (13.9)  238.8 to 251.6 (12.7)
cfg_clk        376.8 to 389.8 (13.0)  295.1 to 305.1 (10.1)  251.8 to 260.2 (8.4)
============== ====================== ====================== ======================

Late arrival from the clock port, shift mode (scan_clk), min to max (skew), ps:

============== ====================== ====================== ======================
region         SS                     TT                     FF
============== ====================== ====================== ======================
always-on      556.4 to 585.3 (29.0)  424.6 to 451.7 (27.1)  351.4 to 378.6 (27.1)
io             557.6 to 586.4 (28.8)  426.8 to 451.8 (25.0)  355.3 to 379.7 (24.3)
loop           548.1 to 598.1 (50.0)  422.4 to 461.3 (38.9)  354.2 to 387.2 (33.0)
capture, SRAMs 520.9 to 583.8 (62.8)  398.7 to 451.8 (53.0)  331.7 to 381.0 (49.3)
slice 0        560.1 to 576.3 (16.2)  429.2 to 443.1 (13.9)  357.4 to 370.2 (12.7)
slice 1        558.8 to 575.0 (16.2)  428.3 to 442.2 (13.9)  356.2 to 369.0 (12.7)
slice 2        559.8 to 576.1 (16.2)  429.2 to 443.1 (13.9)  357.0 to 369.8 (12.7)
slice 3        561.2 to 577.4 (16.2)  430.2 to 444.0 (13.9)  358.3 to 371.1 (12.7)
cfg_clk        571.9 to 584.9 (13.0)  441.9 to 451.9 (10.1)  371.3 to 379.6 (8.4)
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
are the slices' own chains, four a slice of 1,137 flops each (slice ``k``
takes ``scan_in[4k+4]`` to ``scan_in[4k+7]``), 21,012 scan flops in all. Every
flop is ASAP7's SDFHx1, whose only output is QN, so each flop inverts; the
stitch record of each level (``build/LEVEL/scan_chains.txt``) gives every
chain's flops in order and whether it inverts as a whole, and none of the
20 does. Copies chain through the channel: copy ``b``'s ``scan_out[i]``
feeds copy ``b + 1``'s ``scan_in[i]``, so a stack of seven has 20 chains of
4,935 (top) and 7,959 (slice) flops. ``scan_out`` is held low unless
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

