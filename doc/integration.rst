Integration notes
=================

These notes are for the chip team that places the 28 copies of Walnut-RX. The
block is delivered as GDS, LEF, Liberty for the slow, typical and fast
corners, the netlist, SPEF and one SDC per mode (func and shift).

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

The layouts clock their registers at these latencies from the dsp_clk port,
in flat timing of both levels at SS (ps):

============ ============= ============= ============= =============
region       r13 mean      r13 latest    r18 mean      r18 latest
============ ============= ============= ============= =============
always-on    320           352           379           390
io           324           350           376           392
loop         320           346           386           403
capture      327           346           383           393
slice 0 to 3 322 to 323    331 to 332    379 to 382    387 to 390
cfg_clk      324           328           384           395
============ ============= ============= ============= =============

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
