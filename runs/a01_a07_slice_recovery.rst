Slice area recovery, trials a01 to a07
======================================

Release 2.0 recovers area and power in walnut_slice without changing what
it does (the specification, Slice arithmetic and registers). Release 1.2's
slice gives every Booth product its own carry-propagate adder and registers
the products and their partial sums. The plan sums all products of an output
in one adder tree with one carry-propagate adder and moves the pipeline
registers to narrower points, with every path keeping its count of
registers. Trials a01 to a06 ran the slice flow at 8 threads from an empty
slice folder, a01 to placement, a02 to a04 to global routing and a05 and
a06 to GDS and sign-off, and were judged against release 1.2's clean run
r22 at the same stages. a07 placed the top around a06's slice. Each trial's figures
come from the flow's reports (``reports/placed.txt`` and
``reports/global_route.txt``) and from an OpenSTA session on the saved
databases that took the worst setup slack of each stage's endpoints.

a01: one tree and adder per sum
-------------------------------

Commit 7f024e7. The FFE summed all 24 Booth rows of an output component with
the rounding constant in stage 4 and kept bits 18:7, the rotator its 10 rows
in stage 7, and the gradient rotated back in one cycle (stage 10), carried
the error through stages 11 and 12 and summed both positions' 12 rows in
stage 13. Synthesis gave 42,751 cells and 3,196 flops (r22: 47,518 and
4,548), but took 893 s against 44 s, and the placed slice missed setup:

::

   default setup worst   -150.7 ps, total   -23634.8 ps

   stage endpoints                                   worst (ps)
   lane.u_ffe (stage 4 sums)                           -150.7
   lane.u_rotator (stage 7 sums)                       -122.3
   gradient (stage 13)                                 -116.7
   u_gradient.rotate_back (stage 10)                    -95.3
   u_accumulator                                        -55.1

The accumulators did not change, yet missed by 55 ps. Their 24-bit adders
were mapped as ripple chains of seven MAJ cells: ABC relaxes its delay
target to the deepest path it cannot meet, so the 24-row FFE sum let it
trade every other path for area. The trial stopped after placement.

a02: carry-save cuts
--------------------

Commit 8086352. The FFE, rotator and rotate-back reduce their rows in a
carry-save tree (``walnut_slice_compressor``), register the kept bits of the
sum and carry words with the carry out of the dropped bits, and add and
saturate in the next stage. 42,852 cells, 3,476 flops and 44 s of synthesis.
Before repair (global placement) the worst setup was -150.3 ps with -16,589
ps in all (r22: -57.6 and -3,489), now in stage 13 of the gradient (-150.3
ps, 108 endpoints) and stage 4 of the FFE (-83.7 ps, 176 endpoints).
Placement repaired it to +4.7 ps, but with 7.9% SLVT cells, and after global
routing the share reached 13.6% (r22: 5.6%).

a03: a02 at 66% utilization
---------------------------

a02's RTL with the floorplan at 66%, to see the routing room of the smaller
outline: 148.9 by 63.7 um (9,490 um2). Global routing had no overflow, with
more of M2 and M3 full than in r22, and setup fell to -1.0 ps with 15.1%
SLVT cells.

a04: the gradient over two stages
---------------------------------

Commit 26ad0d5. Stage 12 registers position 0's two products of each real
tap component (208 bits) with position 1's error and tap inputs (72 bits),
and stage 13 adds position 1's two products to that sum. 43,042 cells and
3,636 flops. Before repair the worst setup was -66.7 ps with -4,903 ps in all,
close to r22, and the gradient's stages were -31.4 and -23.7 ps. After
placement +4.1 ps with 1.5% SLVT cells, and after global routing +17.0 ps at
SS with 7.7%.

a05: a04 at 66% utilization
---------------------------

a04's RTL with the floorplan at 66% (commit 5e63e5e and a trial setting),
149.4 by 64.3 um (9,598 um2, 84% of release 1.2's outline). Global routing
had no overflow, with 13.0% of M2's gcells and 2.9% of M3's full, and +16.0
ps of setup at SS with 7.7% SLVT cells. The congestion map shows M3 fuller
in the west third, over the FFEs and the sample bus, but no gcell over
capacity. The slice went on to detailed routing, which ended with no
violation after five iterations (10,075 after the first, r22: 10,683), and
to sign-off:

::

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 0.54 % (at most 0.5), 3.78 mV at output16341 (148.041, 41.85)
   FAIL  record       13 of 20 items passed
   SIGNOFF FAIL walnut_slice (not signed off): 26 passed; failed: ir, record
   figures: synth_cells=43042 die_area_um2=9598.1 core_area_um2=9141.4 cell_area_um2=6688.3
            power_mw=31.388 setup_slack_ns=0.025577 hold_slack_ns=0.005111

The record check fails because runs/signoff.csv holds release 1.2's
figures, as expected of a trial. The drop is worst at the east edge: the
M5 straps start 1.5 um from the core's west edge at a 5.4 um pitch, so the
last one lies 5.3 um short of the east edge, where the output buffers sit
(3.8 mV there against 1.0 to 1.9 mV elsewhere; r22's gap was 3.0 um).
The power, 31.39 mW, is 91.6% of release 1.2's against the 90% target.
``make unit-power`` splits it (TT, workload activity; r22 by the same
rules):

=================== ========= ======== ========= ======== ========
unit                r22 flops r22 mW   a05 flops a05 mW   a05 um2
=================== ========= ======== ========= ======== ========
FFE, both           912       11.52    360       10.69    2,294.9
rotator, both       368       3.82     256       3.17     783.4
decision, both      92        0.62     92        0.62     127.3
gradient            928       9.42     680       8.83     1,969.8
accumulators        960       2.32     960       2.33     792.2
taps                320       0.43     320       0.43     192.4
boundary and delays 968       2.62     968       2.62     486.7
clock tree          --        3.53     --        2.70     41.3
total               4,548     34.28    3,636     31.39
=================== ========= ======== ========= ======== ========

The taps and the snapshots of the accumulators, 704 flops, change only
once an update period, yet each of their flops draws 1.24 uW for its clock
pin alone.

a06: clock gates and centred straps
-----------------------------------

Commit 2391407, with the floorplan's fix for kit cells in a generate scope
(commit 4cdf869). The shadow and active taps and the snapshots are clocked
through four kit clock gates that open only for a load, a commit, a
snapshot or the reset, and the slice's M5 straps are centred on its core
(0.357 um from each edge of a 146.8 um core). The hold multiplexers of the
704 gated flops go, so the area to place falls to 5,965 um2 and the
outline to 149.0 by 63.7 um (9,493 um2). Global routing had no overflow,
12.5% of M2's and 3.2% of M3's gcells full, and +15.6 ps of setup with
9.1% SLVT cells. Detailed routing ended with no violation, and sign-off
passed every check but the record:

::

   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       13 of 20 items passed
   SIGNOFF FAIL walnut_slice (not signed off): 27 passed; failed: record
   figures: synth_cells=42518 die_area_um2=9493.4 core_area_um2=9038.6 cell_area_um2=6671.8
            power_mw=30.097 setup_slack_ns=0.017405 hold_slack_ns=0.00243

The drop is 0.29% on both rails, as in r22 (a05: 0.54% and 0.45%). The
power falls to 30.10 mW, 87.8% of release 1.2's:

=================== ========= ======== ========= ======== ========
unit                r22 flops r22 mW   a06 flops a06 mW   a06 um2
=================== ========= ======== ========= ======== ========
FFE, both           912       11.52    360       10.60    2,308.1
rotator, both       368       3.82     256       3.16     784.2
decision, both      92        0.62     92        0.63     128.0
gradient            928       9.42     680       8.75     1,943.9
accumulators        960       2.32     960       1.91     783.4
taps                320       0.43     320       0.05     167.4
boundary and delays 968       2.62     968       2.64     499.3
clock tree          --        3.53     --        2.36     57.4
total               4,548     34.28    3,636     30.10
=================== ========= ======== ========= ======== ========

The slice's mutants leave one survivor in control logic, drawn twice (95
and 107): shadow tap 1's gate opening on a load of index 0. Both benches
load index 1 after index 0, as the top's engine does, so the wrong row is
overwritten before any commit. The testbench is locked for release 2.0, so
no test was added; the bars still pass (96.7% of all, 90% of control by
the top's bench alone).

a07: the top placed around a06's slice
---------------------------------------

Commit 070bdff, ``make place-top`` only, against a06's placed slice views.
The top's scripts laid it out again around the smaller slice with no
change: the die is 196.8 by 295.1 um (58,071 um2, 86% of release 1.2's
67,791 um2), the channels 10.008 um, and ``make check-top`` passes (479
pins on their sides, 21 kit cells and macros kept, the top's chains of 705
flops). The top's netlist is release 1.2's byte for byte, and setup after
placement is +12.5 ps at SS (-63.0 ps before repair) with 15,515 placed
cells. Not run: the clock tree, routing, the bumps of the smaller die, the
ECO and sign-off (``runs/a07_walnut_rx_placed.png``).

Equivalence
-----------

``make equivalence`` (run f03 at commit 82c008c) proves the slice and its
three rewritten units equal to release 1.2's, as the specification's Slice
arithmetic and registers describes: 19 proofs pass and the 10 variants with
a rounding constant, a negation, a carry shift, a window bit or the
snapshot left out fail, in 2 min 53 s with four runs at once. Whole miters
did not finish: one FFE output component ran out of 20 minutes on z3,
Yices and PDR, and a carry-save tree against a plain sum out of 10.

What was kept
-------------

a06 is kept: the carry-save cuts of a02, the gradient over two stages of
a04, 66% utilization, the clock gates and the centred straps. It meets
both of the release's targets on the slice alone (9,493 of 9,660 um2, 30.10
of 30.85 mW) with every sign-off check but the record passing. The
single-cycle trees of a01 and the stage-13 tree of a02 were dropped for
their depth. The record check fails on every trial because
``runs/signoff.csv`` holds release 1.2's figures until a clean run records
release 2.0's. Not run beyond a07's placement: the top around the new
slice, the functional ECO on it, the own checks and the hand-off, which
follow in the trial build of both levels.

Figures
-------

============================ ========= ========= ========= ========= ========= ========= =========
figure                       r22       a01       a02       a03       a04       a05       a06
============================ ========= ========= ========= ========= ========= ========= =========
cells after synthesis        47,518    42,751    42,852    42,852    43,042    43,042    42,518
flops                        4,548     3,196     3,476     3,476     3,636     3,636     3,636
cell area with scan (um2)    6,740     5,892     5,962     5,962     6,033     6,033     5,965
utilization at floorplan     62%       62%       62%       66%       62%       66%       66%
outline (um)                 163.2 x   --        153.1 x   148.9 x   154.9 x   149.4 x   149.0 x
                             69.7                65.9      63.7      65.9      64.3      63.7
outline (um2)                11,371    --        10,086    9,490     10,203    9,598     9,493
worst setup before repair    -57.6     -380.1    -150.3    -138.3    -66.7     -90.9     -77.7
setup after placement        +6.0      -150.7    +4.7      +3.6      +4.1      +5.1      +2.3
placed cells (um2)           7,247     --        6,746     6,772     6,581     6,602     6,509
SLVT after placement         0.7%      9.3%      7.9%      6.8%      1.5%      1.6%      1.2%
setup after global route     +14.6     --        +9.0      -1.0      +17.0     +16.0     +15.6
SLVT after global route      5.6%      --        13.6%     15.1%     7.7%      7.7%      9.1%
cells after global route     7,380     --        6,849     6,880     6,690     6,719     6,702
utilization after GR         67.9%     --        71.2%     76.1%     68.8%     73.5%     74.1%
M2 gcells full               10.8%     --        11.1%     13.1%     11.4%     13.0%     12.5%
M3 gcells full               0.8%      --        2.2%      2.5%      2.0%      2.9%      3.2%
overflow                     0         --        0         0         0         0         0
sign-off checks passed       27        --        --        --        --        26        27
sign-off checks failed       none      --        --        --        --        ir,       record
                                                                               record
slice power (mW)             34.28     --        --        --        --        31.39     30.10
============================ ========= ========= ========= ========= ========= ========= =========

Pictures: ``runs/a06_walnut_slice_final.png`` (a06 routed) and
``runs/a06_walnut_slice_congestion.png`` (a06 at global routing, M2 to M5
from the top, red where full).
