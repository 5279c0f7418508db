LOOP_FREQ by functional ECO, trials e01 to e03
==============================================

Release 1.2 adds the read-only register ``LOOP_FREQ`` (0x0018) to the
signed-off top of release 1.1 as a functional ECO, and not by a new build.
The three trials below ran the ECO's stages on a copy of the build of clean
run r21 (commit 96dddb2), whose top is release 1.1's, at 8 threads. The
clean ``make signoff`` of release 1.2 and its ``--release`` runs have not
been run yet.

The patch
---------

The RTL change is ``eco/loop_freq_rtl.patch``: a 24-bit output of
``walnut_rx_loop`` (the integral, 0 while the loop's reset is high) and one
entry of the read selection in ``walnut_rx_axi``. Synthesis of the patched
copy with the frozen script gave 13,777 cells (release 1.1: 13,695 for the
frozen RTL), with the state machine of the AXI port coded as before.

``flow/func_eco.tcl`` writes the patch into the routed top by hand, as the
specification's section Release 1.2 as an ECO derives it. In e03:

=========================== ===== ============== ===================================
cells                       count kind           place
=========================== ===== ============== ===================================
``loop_freq_zero0..2``          3 NOR3x1         beside ``u_axi.state[2]_reg``
``loop_freq_qualify``           1 AND5x1         the three above, not ACCESS, not
                                                 READ_RESPONSE
``loop_freq_state``             1 NOR2x1         READ_ACCEPT and not araddr[2]
``loop_freq_select``            1 AND5x1         with the cfg reset, araddr[3:4]
``loop_freq_load_n``            1 NAND2x2        beside the integral, with the dsp
                                                 reset
``loop_freq_load_buffer``       1 BUFx6f         drives the 24 gates below
``loop_freq_term0..23``        24 NOR2x2         each beside its integral register
``loop_freq_data0..31``        32 OR2x2          each beside its ``axi_rdata``
                                                 register
=========================== ===== ============== ===================================

64 cells, all LVT, 7.4 um2. The repair stage added none: no repeater and
no hold buffer.

Trial e01: a netlist that sign-off could not read
-------------------------------------------------

The first patch had 63 cells and named each net after the cell that drives
it. Sign-off's netlist reader stopped::

    ERROR: Cannot add cell `\loop_freq_data0' because a signal with the same
    name was already created

Two more faults showed in the same trial. The NAND2x2 that drove the 24
integral gates missed the slew limit on the extraction, so the repair stage
added three BUFx6f and a second detailed route (20 minutes). And the flow's
final report read the new path's hold at FF as +5.0 ps, with the NOR2 and
OR2 at 5.4 and 11.9 ps. e02 read the same gates at 13.3 and 24.8 ps and the
path at +26.1 ps, so the patch's nets most likely lost their parasitics
through the clash of names in e01 (the hand-off below confirms it). Nets
are now named
``CELL_out``, and a BUFx6f drives the 24 gates from the start.

Trial e02: equivalence failed
-----------------------------

e02's patch routed in one pass. Its repair stage found nothing to change
once a hold repair at 10 ps over every endpoint was replaced by a margin on
the LOOP_FREQ paths alone (the resizer stopped on a start path that it was
not allowed to change, ``RSZ-3009 insert_buffer failed on drvr_pin
'axi_rready'``). Sign-off passed 29 checks and failed equivalence, one
fault (the patched copy of the sources was rebuilt with a revised RTL patch
while that check ran) and the missing record row::

    FAIL  equiv   78 of 2827 registers' next states differ from the synthesised
                  netlist: axi_rdata[10]_reg, ...
          note: 2 registers of the synthesised netlist have no partner:
                loop_frequency[22]_reg, loop_frequency[23]_reg

With the estimate passed to the AXI port as a plain alias of the integral,
synthesis had named all 24 integral registers ``loop_frequency[k]_reg``
after the top-level wire. The RTL patch now masks the estimate inside
``walnut_rx_loop`` (``reset ? 0 : integral``), which is the specified read
and keeps the names. Equivalence then failed on the 32 ``axi_rdata``
registers alone, while ``rtl`` passed on the same layout.

An own miter of the two netlists in Yosys, with every register cut at its
output, gave the reason. Where the port's state register holds READ_ACCEPT
together with ACCESS or READ_RESPONSE, a code that the one-hot state machine
never reaches, the resynthesized netlist keeps ``axi_rdata`` and the patch
loaded the estimate. Synthesis lets the other two branches that load
``axi_rdata`` take precedence over READ_ACCEPT's. An enumeration of the
resynthesized netlist over the six state bits, the AXI ready and the access
handshake showed the estimate passing exactly when the READ_ACCEPT bit is
set and the ACCESS and READ_RESPONSE bits are clear. The patch now takes
READ_ACCEPT that way (``loop_freq_qualify``). Equivalence then passed on
a copy of e02's layout with the two state bits added by hand, and in e03.

The first run of that miter reported the netlists equal, because it let
undefined values mask the difference (``miter -ignore_gold_x`` with free
undefined inputs). Only the run with defined inputs showed the case above.
The miter and the enumeration were diagnosis and are not part of the
project.

Trial e03
---------

e03 ran ``make eco-top`` from the start database, 20 min 8 s at 8 threads
from ``func_eco`` to the ECO'd GDS:

================== ============ ===========================================
stage              time         result
================== ============ ===========================================
func_eco           36 s         64 cells placed (displacement at most
                                1.6 um), 137 nets globally routed
func_eco_route     17 min 25 s  0 violations
extraction         11 s
func_eco_repair    32 s         nothing to repair, nothing routed again
final, shift mode  1 min 11 s   fill placed again, extraction, reports
GDS                13 s
================== ============ ===========================================

``signoff run signoff/walnut_rx_eco.toml --record`` on e03 gave SIGNOFF
PASS with 31 checks passed (antenna, rebuilt and the first record not
applicable) and 3 of 3 faults caught. The frozen check found no change to
ports, pins, pin order, outline, clock tree, placement of any start cell,
or the V7, M8, V8 and M9 layers::

    frozen    cells_added 64, cells_removed 0, cells_resized 0, cells_moved 0,
              nets_rerouted 218
    goals     cells_added 64 (at most 200), nets_rerouted 218 (at most 407)

Fill was removed before the patch and placed again after it. The 218
rerouted nets are the 137 that the ECO routed and 81 neighbours that the
detailed router moved.

=========================== ================= =================
figure (sign-off)           release 1.1 (r21) release 1.2 (e03)
=========================== ================= =================
placed cells                19,292            19,356
cell area                   2,877.95 um2      2,885.34 um2
wire length                 287,538 um        289,524 um
setup at SS                 +20.5 ps          +20.4 ps
hold at FF (func, shift)    +4.7 ps           +4.5, +3.3 ps
full-load power (TT)        177.56 mW         177.63 mW
synthesized cells           13,695            13,777
=========================== ================= =================

The worst hold path at FF is the same in both releases,
``access_word[2]_reg`` into SRAM 3's ``addr_in[2]``, and lost 1.4 ps in the
shift mode. Its cells and wires are unchanged; its neighbour is not.
Comparing the start and final DEFs that sign-off's frozen check writes, net
by net: the patch's address decode (``loop_freq_state``) joins
``axi_araddr[2]``'s buffered net ``net2997``, which the ECO removes and
routes again whole. Its old route had an M3 run of 14.8 um on the next
track beside ``u_capture.address[2]``, the net from ``_15796_`` to
``addr_in[2]``; its new route leaves that track. The address net's load at
FF fell from 8.98 to 8.21 fF of coupling and wire, so ``_15796_`` is 1.0 ps
faster and its wire 0.3 ps, and the path 1.4 ps. Of the other changed
nets, one more runs within 0.5 um of it on its layers (``net2998``, also an
address input's net that the decode joins): it keeps its one adjacent run of
1.85 um and adds 6.6 um three tracks away. The rerouted net is one that the patch must touch, so
the loss is the price of the decode's connection, not of the router's
freedom.

The new paths (``make loop-freq-paths``, one corner a session)::

    LOOP_FREQ setup at SS: 32 endpoints, worst slack 627.4 ps
        (u_loop.integral[9]_reg/QN to axi_rdata[9]_reg/D)
    LOOP_FREQ hold at FF: 32 endpoints, worst slack 26.1 ps
        (u_loop.integral[0]_reg/QN to axi_rdata[0]_reg/D)
    Skew dsp_clk to cfg_clk at SS, launch minus capture: -3.9 to 16.3 ps
    Skew dsp_clk to cfg_clk at FF, launch minus capture: -2.8 to 9.5 ps

The skew is within the 100 ps block-wide limit. The own checks on the ECO'd
top (``make own-checks-eco``) gave OWN CHECKS PASS: scan shift at both
levels, the four-state reset check of the patched RTL, flat timing (setup
+20.4 ps at SS, hold +3.7 ps at FF in the functional mode and +3.3 ps in
shift), the clock targets (widest skew at a crossing 45.3 ps, as in release
1.1), power, area and IR drop (sum 2.53% on VDD and 2.35% on VSS). Their
first run failed the IR sum, as it should, because it ran beside sign-off
and found no report of the top yet.

.. image:: e03_walnut_rx_eco_patch.png
   :width: 260

.. image:: e03_walnut_rx_eco_patch_detail.png
   :width: 260

*The ECO'd top of e03, with the 64 patch cells in red, whole and around
the east strip (``make eco-images``): the decode and OR gates beside the
``axi_rdata`` registers in the north-east corner, the integral gates beside
the loop at mid-height, and the OR gates of ``axi_rdata[15]`` and ``[25]``,
whose registers sit by the loop.*

Hand-off on e03's top (run h04)
-------------------------------

``make handoff``, ``model-ports``, ``view-hold``, ``clock-regions`` and
``worst-paths`` take ``TOP_DESIGN=walnut_rx_eco`` for the ECO'd top, whose
views keep the cell name ``walnut_rx``; release 1.1's hand-off on r21's build
came out byte for byte as before (70 files). On a copy of e03's top all five
passed:

- The views read back in plain OpenSTA with sign-off's worst slacks (func
  SS +20.4 / +20.7 ps, func FF +4.5 ps hold, shift FF +3.3 ps hold), every
  register clocked and every endpoint constrained.
- ``model-ports``: 40 of 40 groups within +2.4 / -3.3 ps of flat timing
  (scan_in 10036.3 against 10033.9 ps, scan_out 8862.9 against 8866.2 ps);
  the slice's rows equal release 1.1's.
- ``view-hold``: no violation hidden or added in either mode; the top's
  registers fed from its ports read 6.81 ps (func) and 6.80 ps (shift) more
  slack through the views.
- ``clock-regions``: within 0.7 ps of release 1.1 in every region, mode and
  corner (the loop region's latest arrival 405.6 against 405.3 ps at SS).
- ``worst-paths``: setup +20.4 ps at SS, the loop spine +68.4 ps, hold +4.5
  and +3.3 ps at FF, all as in the sign-off run.

An earlier copy of e01's top failed the read-back with 4,543 warnings of a
missing pin ``loop_freq_data31:8``, the same clash of a cell's and a net's
name, and ``clock-regions`` found 61 of its 63 patch nets without full
parasitics. That confirms the cause given for e01 above.

Not run
-------

- Nothing in this record ran on a clean build. The clean run r22, the
  release runs v9 and v10 and the hand-off h05 on r22's build are in the
  record "Clean run r22 and release 1.2": r22's ECO'd top is e03's byte for
  byte. Before them, ``signoff run signoff/walnut_rx_eco.toml --release`` on
  e03's build (run v8, a preview) gave SIGNOFF PASS with 32 checks passed.
- The DRT-1231 retry did not run; e03's route did not stop.
