First placement of both levels
==============================

Run r03 was the first placement of walnut_rx, with the four slices as placed
blocks. Run r04 rebuilt both levels from a clean build with the committed
flow (commit da6164f).

Run r03 missed setup by 523 ps in the tap engine. The row of master taps
being updated was picked by the sweep step through a wide mux, and the
subtraction behind it was a 27-bit ripple::

    Startpoint: u_tap_engine.step[1]_reg
    Endpoint: u_tap_engine.master[564]_reg
        59   52.6   62.5   45.8  155.4 v place8416/Y (BUFx10_ASAP7_75t_L)
                                 -523.2   slack (VIOLATED)

The engine now picks the row and its write enable one step ahead, so the
update path is only the subtraction and the saturation. Run r04 then showed
the next four causes at the top, each an adder after a long wire or a
register of the other clock:

================================================ ============ =======================================
path                                             slack (ps)   fix
================================================ ============ =======================================
slice grad_data into the four-way gradient sum   -303         arrival register (28284b6)
tap engine step size into the master rows        -175         parallel-prefix adders (flow, next run)
cfg ki register into the loop filter             -165         three terms in one sum
slice perr_data into the four-way error sum      -118         parallel-prefix adders (flow, next run)
================================================ ============ =======================================

The slice in r04 is as in r02 (-97.8 ps, the FFE). Its utilization is 62.3%
at floorplan and 68.2% after placement.

=========================== ============== ==============
figure                      slice (r04)    top (r04)
=========================== ============== ==============
cells after synthesis       45,374         12,072
cells after placement       52,154         14,795
LVT, RVT, SLVT (placed)     99.2, 0.8, 0%  97.8, 2.2, 0%
scan flops, chains          4,548 in 4     2,052 in 4
outline (um)                160.3 x 69.1   211.1 x 316.7
utilization                 62.3%, 68.2%   75.2% (macros)
WNS, TNS (ps)               -97.8, -9,027  -302.7, -64,366
runtime, synthesis to place 237 s          111 s
=========================== ============== ==============

The pictures of r04 are beside this record (``r04_walnut_slice_placed.png``
and ``r04_walnut_rx_placed.png``). The loop filter and the tap engine landed
in the east strip around SRAMs 1 and 2 without a fence.

Not run: timing repair after placement, hold, the shift mode at the top
(OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, so the top's gated registers show as unclocked there), and any corner
but SS.
