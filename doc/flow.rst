Flow and checks
===============

Both levels are built by the Makefile from the RTL with Yosys and OpenROAD,
and ``make signoff`` rebuilds them from a clean checkout, applies the
``LOOP_FREQ`` ECO to the top, runs the sign-off command at the slice and at
the ECO'd top, and then the project's own checks and the hand-off. Results go
to ``build/walnut_slice/``, ``build/walnut_rx/`` (the top before the ECO) and
``build/walnut_rx_eco/``.

Levels
------

Each level's flow repairs and reports the functional mode. After the clock
tree and after the final stage a session of its own (``flow/shift.tcl``)
repairs the hold of the scan paths and reports the shift mode on its own
constraints at scan_clk. A routed level's timing views are written one corner
a session: ``flow/abstract.tcl`` writes the Liberty model and the LEF, and
``flow/timing_view.tcl`` turns the model into a late view and an early view
with the input checks timed again with the level's derates. The slice's LEF
obstructs every metal layer that it routes over its whole outline.

The power grid stage fails where a point of an M2 rail lies more than
8 um from a via (``flow/rail_vias.tcl``), since pdngen drops a rail's vias
without an error where the straps stop short of it. The top's grid keeps
0.6 um from the slices' outlines for that reason.

The top's stages from the clock tree on read the routed slice's late views
for setup and its early views for hold. After the tree the top repairs the
hold of its dsp_clk data inputs to 15 ps before the other endpoints, and its
shift session repairs every endpoint of the scan_in ports (the slices' scan
inputs and the first flops of its own chains) to 15 ps before the other scan
paths, because flat timing takes the port budgets' reference register among
the slices' registers, several picoseconds earlier than the top's own. The
top's last stage is a timing ECO of Vt swaps on the routed database: a clock
balance, setup repair and hold repair on the functional constraints
(``flow/eco.tcl``), then hold of the data inputs on the shift constraints
(``flow/eco_shift.tcl``), and then an electrical ECO (``flow/eco_route.tcl``)
that repairs slew, capacitance and hold on the ECO's extracted wires, upsizes
the drivers of any pin still over the limit and routes again only the nets
that changed. It runs twice, since the second pass repairs on the extraction
of the first pass's routed database (``flow/extract.tcl``) and routes nothing
where nothing changed.

The ``LOOP_FREQ`` ECO (``flow/func_eco.tcl`` and the stages after it) runs on
the top's final database, as the specification's Release 1.2 as an ECO
describes. After a change of the top's outline or M9 straps,
``openroad -exit flow/bumps.tcl`` prints the bump points for the top's
sign-off configurations. The reference model and its stimulus are rebuilt
with ``python3 model/gen_cases.py``, which writes ``tests/cases/``.

Own checks
----------

The sign-off command judges each level alone. The project's own checks
(``targets/own_checks.sh``, run by ``make signoff``) cover the rest, and each
fails where its target is missed. A miss stands in ``signoff/pending`` under
a key without a colon.

================ ========================= ==================================================
check            make target               what it judges
================ ========================= ==================================================
scan shift       ``scan-slice``,           a flush of every chain in Icarus on the final
                 ``scan-top``              netlists, with each chain's length and polarity
                                           from the stitch record
four-state reset ``tests/xcheck/run.sh``   no control output unknown after reset (RTL)
flat timing      ``flat-timing``           both netlists with each slice's SPEF by
                                           instance, both modes, SS, TT and FF
clock targets    ``clock-targets``         insertion per clock and region, skew per slice
                                           and block-wide, slice pins, cfg-to-dsp skew at
                                           crossings, and every clock path through one
                                           mux, at most one of the top's gates and at most
                                           one of a slice's
power            ``power-targets``         idle power with every regional gate closed
                                           against full load (TT, workload activity)
area             ``area-targets``          slice utilization, channel widths, SLVT share
                                           per level, clock-path slew
IR drop          ``ir-targets``            the drops of both levels added per rail, from
                                           the two sign-off reports
================ ========================= ==================================================

``targets/clock_paths_test.tcl`` tries the clock path rule on good and bad
made-up paths in CI, and ``make equivalence`` (also in CI) proves the slice
and its rewritten units equal to release 1.2's. ``tests/formal/run.sh``
(in CI, about 8 minutes on one core) proves that the mutant survivors of
releases 1.2 and 2.0 that no test can catch change nothing at walnut_rx's
ports in the functional mode, and expects five variants of its harnesses,
each with a fault that does show, to fail (record "Mutant survivors"). It
also proves that a dsp reset zeroes ``dec_data`` and ``dec_valid`` from its
third edge whatever the power-up state, and expects the survivor that
breaks this rule (top 109 of the repaired RTL's draw) to fail it. The
harness of SRAM 3's survivor wires the reset synchronizers as the top
does, with the crossing and the capture controller on the later dsp reset
that the specification's Resets section describes, and puts no bound on
the length of a reset pulse.

Report scripts
--------------

These serve the run records and are not checks. ``make worst-paths`` lists
the ten worst setup paths at SS and hold paths at FF of each level and mode.
``targets/hold_buffers.tcl`` counts the top's hold buffers by the endpoints
that they delay, and ``targets/hold_endpoints.tcl`` with
``targets/hold_tables.tcl`` compares each endpoint's hold at global routing
and after extraction. ``make view-hold`` and
``make model-ports`` fail where views and flat timing part by more than their
bands. ``make unit-report`` and ``make unit-power`` give the slice's area and
power by unit.

Limits of the checks
--------------------

The scan simulation has zero delay, so it checks connectivity, clocking and
the mode controls, but not shift timing, capture mode or the links between
copies. Every simulation uses the project's own model of the SRAM macro,
``tb/fakeram_256x64.v``, because the kit's behavioural model ORs each write
into the old word. The SRAM's Liberty view is typical-only, so figures that
rest on it are estimates. The kit has no layout for the SRAM, so its cell is
empty in the top's GDS, as in the stock flow.
