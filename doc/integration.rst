Integration notes
=================

These notes are for the chip team that places the 28 copies of Walnut-RX.
Figures are those of run r18, the clean ``make signoff`` at commit 69d530f
that gave SIGNOFF PASS at both levels, unless another run is named.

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
LEVEL_SS.lib, _TT, Liberty timing models at each corner, from the routed
_FF                database with its extracted parasitics, one corner a
                   session. Each arc carries its latest delay only
LEVEL.v            the final netlist, scan flops and chains included
LEVEL_SS.spef, _TT the extracted parasitics. The kit's extraction rules have
_FF                one RC corner, so the three files are one extraction
LEVEL.func.sdc,    the constraints of each mode as sign-off read them, with
LEVEL.shift.sdc    every figure resolved; they read in plain OpenSTA with
                   the kit's Liberty and these files alone
================== ========================================================

The slice's LEF and Liberty are the views that the top was built and signed
off against (its Liberty also has arcs for the scan ports). The top's
models are written from its functional constraints without the drivers'
cells, so they hold no arcs for the scan ports, which the functional mode
holds constant. The resolved SDCs name, as the reference of every port
budget, the register nearest the mean clock arrival at SS; sign-off picks
that register again at each corner.

The models are optimistic. Run h01 compared walnut_rx's model with flat
timing of the same files, with every port delay 0 and propagated clocks
(record "Hand-off views and release 1.0"): through the model, the port
groups read 8 to 49 ps more setup slack and 15 to 58 ps more hold slack
than in flat timing, at SS and FF. The flat session applied the functional
constraints' derates (0.95 early, 1.05 late) and the model session none,
which accounts for part of the difference; the rest is the model's one
table per arc. Time the copies at the chip level with the models' early
delays derated (the top uses 0.80 on the slice's views) and late delays
derated by at least 1.05, or read the netlists and SPEF flat.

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
as this block's registers. Sign-off reads the mean clock arrival at the
registers that it times, from which the budgets count, as 357, 280 and
240 ps for dsp_clk and 360, 283 and 242 ps for cfg_clk at SS, TT and FF on
the signed-off layout of run r18. The earlier signed-off layout of run r13
had a shallower tree: 299, 231 and 195 ps for dsp_clk and 302, 238 and
204 ps for cfg_clk.

Every gated region's registers are clocked at these latencies, in flat
timing of both levels' final netlists and SPEF (``make clock-regions``;
``runs/r18_clock_regions.txt``). Each region is the set of registers behind
one regional clock gate; registers with no gate are always-on, and the
SRAMs' clock pins, one spine stage above their taps, are the earliest of
the capture region.

Late arrival from the clock port, functional mode (dsp_clk, and cfg_clk for its region), min to max (skew), ps:

============== ====================== ====================== ======================
region         SS                     TT                     FF
============== ====================== ====================== ======================
always-on      367.6 to 389.7 (22.0)  282.7 to 304.4 (21.7)  235.3 to 258.8 (23.4)
io             368.8 to 391.8 (23.0)  284.9 to 303.2 (18.3)  240.1 to 257.6 (17.5)
loop           371.9 to 402.7 (30.8)  291.7 to 319.0 (27.3)  249.1 to 276.5 (27.5)
capture, SRAMs 336.2 to 393.3 (57.2)  260.1 to 307.4 (47.4)  219.2 to 262.5 (43.3)
slice 0        372.0 to 388.2 (16.2)  287.3 to 301.2 (13.9)  241.5 to 254.2 (12.7)
slice 1        370.5 to 386.7 (16.2)  285.7 to 299.6 (13.9)  239.9 to 252.6 (12.7)
slice 2        373.3 to 389.5 (16.2)  287.1 to 301.0 (13.9)  240.4 to 253.2 (12.7)
slice 3        373.5 to 389.7 (16.2)  287.6 to 301.5 (13.9)  241.0 to 253.7 (12.7)
cfg_clk        379.7 to 395.4 (15.7)  297.5 to 310.2 (12.7)  253.9 to 264.9 (10.9)
============== ====================== ====================== ======================

Late arrival from the clock port, shift mode (scan_clk), min to max (skew), ps:

============== ====================== ====================== ======================
region         SS                     TT                     FF
============== ====================== ====================== ======================
always-on      567.2 to 589.3 (22.0)  433.4 to 455.1 (21.7)  358.9 to 382.3 (23.4)
io             568.4 to 591.4 (23.0)  435.6 to 453.9 (18.3)  363.7 to 381.2 (17.5)
loop           571.5 to 602.3 (30.8)  442.4 to 469.7 (27.3)  372.6 to 400.1 (27.5)
capture, SRAMs 535.8 to 592.9 (57.2)  410.8 to 458.1 (47.4)  342.8 to 386.1 (43.3)
slice 0        571.6 to 587.8 (16.2)  438.0 to 451.9 (13.9)  365.1 to 377.8 (12.7)
slice 1        570.1 to 586.3 (16.2)  436.4 to 450.3 (13.9)  363.5 to 376.2 (12.7)
slice 2        572.9 to 589.1 (16.2)  437.8 to 451.7 (13.9)  364.0 to 376.8 (12.7)
slice 3        573.1 to 589.4 (16.2)  438.3 to 452.2 (13.9)  364.6 to 377.3 (12.7)
cfg_clk        579.1 to 594.8 (15.7)  448.0 to 460.7 (12.7)  377.4 to 388.3 (10.9)
============== ====================== ====================== ======================

In the shift mode scan_clk reaches every register through both clock
muxes, about 200 ps later than dsp_clk at SS; its mean arrival at the
registers, from which the shift-mode budgets count, is 546, 422 and 356 ps
at SS, TT and FF. Sign-off's mean arrivals are taken midway between the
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
scan_clk's 10 ns, with hold at FF of +1.6 ps at worst inside a copy.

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
VDD       2.25%        0.29%        2.54%     
VSS       2.09%        0.26%        2.35%     
limit     2.5%         0.5%         3%
========= ============ ============ ==========

The top's analysis counts each SRAM at 6.99 mW, above the 4 mW that the
requirements count per SRAM (its sign-off configuration adds 4 mW to the
SRAM's Liberty power, which is typical-only and an estimate). The slices count with their own runs' power. Full
load is 178.6 mW at TT in sign-off (each slice 34.28 mW); with every
regional clock gate closed it falls to 2.60% of the standard cells' full
load (zero-delay activity; an estimate).

What was not checked, and what is an estimate
---------------------------------------------

- The SRAM has only a typical Liberty view and no layout: paths through it
  carry a 10% derate each way, its power is Liberty's plus 4 mW, and its
  cell is empty in the GDS.
- Power and idle power come from zero-delay activity, so glitch power is
  left out.
- The hand-off models carry one table per arc, from the latest delay (see
  Views).
- The kit has no LVS deck: sign-off traced the GDS's metal to the cells'
  pins, and extracted no device.
- Scan was simulated at zero delay; shift timing rests on static timing at
  scan_clk.
- Timing between copies (the overlap links, the chain links and the
  chip-level register from copy 6 to copy 0) is not checked here: it rests
  on the port budgets and on neighbours clocked at the latencies above.

