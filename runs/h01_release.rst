Hand-off views and release 1.0
==============================

Everything here was run on the build of run r18 (record "Electrical ECO and
clean sign-off run r18"), the clean ``make signoff`` at commit 69d530f, in
its own worktree. The new scripts were copied into that worktree beside the
commit's files; no flow stage's script changed, and every database was
newer than its inputs, so ``make`` rebuilt nothing (``make -n handoff``
listed only the hand-off steps).

Run h01: make handoff
---------------------

``make handoff`` (commit 0c29424's ``mk/handoff.mk``, ``flow/handoff.tcl``
and ``targets/handoff_read.tcl``) wrote ``build/handoff/walnut_slice/`` and
``build/handoff/walnut_rx/``: GDS, LEF, Liberty at SS, TT and FF, the final
netlist, SPEF for each corner (one extraction: the kit's rules have one RC
corner) and the resolved SDC of each mode. The slice's LEF and Liberty are
copies of the views that the top was built and signed off against; the
top's models were written by ``write_timing_model``, one corner a session,
from the routed database with its SPEF and the functional constraints
without ``set_driving_cell``, and its LEF by ``write_abstract_lef
-bloat_occupied_layers``. The top's LEF has its VDD and VSS pins on the M9
straps and every routing layer up to M9 as obstruction.

The hand-off files were read back in plain OpenSTA (``sta``, the kit's
Liberty at SS, the SRAM's Liberty and the slice's hand-off model, no file of
the sign-off installation), and ``make handoff`` fails on any warning or
error there. The worst slacks at SS::

    walnut_slice func: setup 31.4 ps, hold 21.3 ps
    walnut_slice shift: setup 5767.1 ps, hold 21.3 ps
    walnut_rx func: setup 11.6 ps, hold 31.0 ps
    walnut_rx shift: setup 747.6 ps, hold 39.6 ps

Setup matches sign-off's at SS at both levels. The top's shift-mode hold
at SS (39.6 ps) is above the flow's shift report (31.0 ps). Read as it is,
the shift SDC holds test_mode at 1, and OpenSTA passes no clock through a
clock gate whose test enable is held at 1 (record "Clean sign-off runs,
east strip tree and hold causes", Shift mode in the flow), so the registers
behind the seven regional gates go untimed in this session; that would
explain the difference, which was not traced further.

The read-back step was seen to fail once: with the slice's resolved
functional SDC naming ``tap_dta[21]`` in place of ``tap_data[21]``, the
session printed ``Warning 366: ... port 'tap_dta[21]' not found`` three
times, which the rule turns into a failure.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``targets/model_ports.tcl`` (as ``make model-ports`` runs it) timed the
port groups of walnut_rx through its model, as the one cell of a wrapper
with the same ports, and in flat timing of the hand-off netlists and SPEF,
with the same plain constraints: clocks at their ports, propagated, every
input and output delay 0, functional mode. The flat session also had the
functional constraints' derates (0.95 early, 1.05 late, 0.90 and 1.10 on the
SRAM), and the model session none. Worst slack of each group, in ps
(``runs/h01_model_ports.txt``):

=============== ====== ============ ============ ============ ============
port group      corner setup model  setup flat   hold model   hold flat
=============== ====== ============ ============ ============ ============
adc_data        SS           1059.4       1032.0       -207.8       -232.2
adc_data        FF           1040.4       1022.7       -160.8       -175.8
ovl_south_data  SS           1064.8       1038.5       -200.2       -224.8
ovl_south_data  FF           1062.2       1046.7       -159.4       -174.6
axi_in          SS           1580.9       1532.4       -216.6       -242.2
axi_in          FF           1733.9       1703.6       -168.3       -185.2
ovl_north_data  SS            344.5        329.6        532.0        473.8
ovl_north_data  FF            590.3        579.6        323.3        290.5
dec_data        SS            446.0        434.8        458.3        405.0
dec_data        FF            634.7        626.4        290.4        259.1
axi_out         SS           1126.2       1101.3        473.6        420.6
axi_out         FF           1422.2       1406.1        301.5        270.1
=============== ====== ============ ============ ============ ============

The same ports bind in both views. Through the model every group reads 8 to
49 ps more setup slack and 15 to 58 ps more hold slack than flat timing.
The inputs' hold misses with an input delay of 0 are expected: their
budgets count from the registers' mean clock arrival, not from the port.
A first try timed the model with ideal clocks, which OpenSTA reads as
taking the model's own clock tree delay (381 ps at SS) out of its arcs: the
outputs then read 827 ps of setup slack against 435 ps flat. The script
propagates the clocks in both views.

How much of the difference is the derate and how much the model's single
table per arc was not separated. The integration notes ask the chip team to
derate the models' early delays (the top uses 0.80 on the slice's views) or
to time the copies flat.

Clock figures per gated region
------------------------------

``targets/clock_regions.tcl`` (``make clock-regions``, commit 367ecf2) read
both levels' final netlists and SPEF flat, one mode and corner a session,
and gave the late arrival at every register's clock pin by the regional
gate on its clock path (``runs/r18_clock_regions.txt``; the tables are in
the integration notes). Its functional figures at SS equal those of the
clock targets in r18's own checks line for line. The clock targets script
now takes its clock-path procedures from ``targets/clock_paths.tcl``, which
the new report shares; run on r18's databases, its output was unchanged
line for line.

Release runs
------------

The line ``macro_mw.fakeram_256x64 = 4.0`` went into walnut_rx's sign-off
configuration (commit 24816f8), after a reading of the requirements'
IR-drop limit, which counts 4 mW per SRAM. The power and IR checks were run
again with it and ``--record`` (``--only power,ir``): each SRAM counted
6.99 mW in the IR analysis, as in r18's run without the line, so the
sign-off had counted it already; the drop (2.25% and 2.09%) and power
(178.6 mW) did not move, and the figure record did not change.

``signoff run --release`` on r18's build:

run v1, with the release bars (nothing may be open; the figure record is
compared, here with every item within its 2%)::

    SIGNOFF PASS walnut_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS walnut_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

walnut_slice ran from 00:12 to 00:21, and walnut_rx from 00:24 to 00:48
together with the record run of power and IR ahead of it, 8 cores each. walnut_rx's figures: setup +11.6 ps at
SS, hold +1.6 ps at FF, power 178.6 mW, as in r18. The release's record
check passed 20 of 20 items at the slice and 21 of 21 at the top.

The own IR check, which adds the two levels' drops from their sign-off
reports, was run again on the release runs' reports: ``PASS ir_sum_VDD 2.5364%`` and ``PASS ir_sum_VSS 2.3516%``,
as in r18.
