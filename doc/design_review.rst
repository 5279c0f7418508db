Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. They worked concrete
cases through it by hand and reported only faults they could show. A second
round of cases, also found by reading, followed later. The table keeps each
fault with its failing case, its severity, the fix that is now in the
specification, and the testbench run (``+test=NAME``) or flow run that covers
it. No requirement was eased by any fix.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's fakeram_256x64 model ORs each write into the old word and
       drives its output unknown in idle cycles. A second capture reads back
       the OR of both, and a word read at one dsp edge is unknown before the
       cfg side samples it.
     - serious
     - The SRAM wrapper registers the read word and holds it. Every
       simulation uses the project's write-replace model of the macro.
     - ``capture`` (two captures with different data read back)
   * - R2
     - A per-axis decision-directed phase detector locks at 45 degrees from
       any start phase between 30 and 60 degrees, with a bit error ratio of
       0.375.
     - serious
     - Ring-classified phase detector (Phase detector section), so only
       multiples of 90 degrees are stable.
     - ``phase`` (start phase stepped from 0 to 90 degrees)
   * - R3
     - A neighbour that is stopped or in reset freezes the overlap, and this
       block decodes and adapts on stale symbols -2 and -1 with dec_valid
       high.
     - serious
     - in_reg data bits are always clocked with no reset, and a word is
       qualified only when its own and the previous word's valid were set.
     - ``gaps`` (valid gaps, overlap frozen and restarted)
   * - R4
     - A reset of one domain alone clears one side of a cfg-dsp handshake, so
       an AXI read completes with OKAY and stale data, or a transfer that
       nobody issued is performed.
     - serious
     - Every handshake register is cleared by either reset. During a dsp
       reset the AXI port serves the registers, holds new dsp-side accesses
       and ends an accepted one with SLVERR.
     - ``reset_dsp``, ``reset_cfg``, ``resets``
   * - R5
     - With RUN clear the capture gate is closed and a memory read never
       completes. During a capture a read collides with the writes on the
       single-port SRAM.
     - serious
     - The request logic is always on and a read opens the capture gate
       while RUN is clear. A read during a capture is answered with SLVERR
       (see case 4 below), and an arm waits for a read.
     - ``capture``, ``workload`` (reads with RUN clear)
   * - R6
     - Gate-enable registers on the early root clock see 360 to 460 ps of
       skew to the leaves, against the 100 ps block-wide limit.
     - serious
     - Enable registers and the sequencer are on an always-on branch balanced
       to the leaves.
     - clock tree run and the skew script (first full pass)
   * - R7
     - Stacked copies that abut leave the north-edge AXI pins and the
       south-edge scan pins of six copies unreachable.
     - serious
     - Copies do not abut. A chip-level channel carries the AXI bus and the
       scan controls, and the overlap wires cross it straight.
     - floorplan check in CI, integration notes
   * - R8
     - A tap period of 0 or 2 lets a new snapshot overwrite the one being
       swept, so a commit mixes two windows or never happens.
     - moderate
     - A snapshot is taken only when the engine is idle, and the period
       resets to 64.
     - ``period`` (periods 0, 1 and 18)
   * - R9
     - A capture stores invalid words, or resumes after a stop and reports
       done with two segments in memory.
     - moderate
     - Only qualified words are written. A capture ended by RUN or a reset
       reports CUT with its word count.
     - ``capture``
   * - R10
     - The planned split of 2% top and 1% slice does not match where the
       drop falls. A bump cell with an SRAM carries about 1.45 times the
       current.
     - moderate
     - 2.5% for the top and 0.5% for a slice, bumps modelled as points
       across the pad, and an M5 macro grid over the SRAMs.
     - sign-off ir at both levels and the project's sum per rail
   * - R11
     - With TAPS = 2 an identity on tap 0 shifts the bit alignment by one
       symbol between the two accepted builds.
     - minor
     - The identity is on the ``x[n-1]`` tap for both values.
     - model and testbench, built for the chosen TAPS
   * - R12
     - The floorplan figures (8 + 117 + 27 um by four 48 um slices and three
       12 um channels) do not add up to the stated outline.
     - minor
     - The outline is derived from the first synthesis (Sizes section).
     - floorplan check in CI

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A lock at 90 or 270 degrees exchanges the I and Q bits of both
       polarizations, independently in each copy of the stack, while the
       reference model locks the same way and agrees.
     - serious
     - ``CTRL.IQ_SWAP`` exchanges the I and Q bits in the output register,
       set by software from the FEC's frame alignment. The start-phase run
       compares the bits with the transmitted bits, not only with the model.
     - ``phase``
   * - 2
     - An asynchronously asserted synchronizer output reaches registers that
       keep running, so some registers of a live handshake see the reset a
       cycle before others and an AXI read is never answered.
     - serious
     - Two more plain flops follow each synchronizer, so assertion is
       synchronous too. The minimum reset lengths include them.
     - ``reset_dsp``, ``reset_cfg``, ``resets``
   * - 3
     - With RUN clear, the dsp side of the memory-read handshake sits behind
       the closed capture gate, so a cfg reset alone cannot clear it and the
       next read returns the old word with OKAY.
     - serious
     - The dsp side of every handshake is in the always-on region.
     - ``reset_cfg`` (cfg reset with RUN clear, then a new read)
   * - 4
     - With no valid samples an armed capture never ends, and a memory read
       that waits for it hangs the bus.
     - serious
     - A memory read while a capture is busy is answered at once with
       SLVERR. An arm with RUN clear ends at once as CUT, and clearing RUN
       ends a capture.
     - ``capture``
   * - 5
     - Port delays taken from the port clock cannot be met with 550 ps of
       insertion. The budgets only work if the neighbours' registers are
       clocked at the same latency, which the plan never stated.
     - moderate
     - Port budgets count from the mean clock arrival at the registers, and
       the integration notes state that latency per corner as a requirement
       on the neighbours.
     - sign-off timing (port budgets), integration notes

Release 1.2: LOOP_FREQ and its ECO
----------------------------------

The change and its ECO plan (the specification's Frequency estimate,
Clocks and Release 1.2 as an ECO sections, and the interface's Frequency
estimate) were reviewed in the same way, by a reviewer with no part in them
who read only the requirements and the specification. Cases C1 to C3 were
found by reading the plan against the project before that review, and E1 to
E5 are the review's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With RUN clear and a non-zero estimate, a read whose sample falls in
       the first one or two dsp cycles after DSP_RESET rises returns the old
       integral while DSP_RESET reads 1. The loop's synchronous reset only
       acts once the sequencer's registered enable has opened its gate.
     - serious
     - The read path selects 0 while the synchronized dsp reset is
       asserted.
     - ``reset_dsp`` (a read in the first cfg cycle after DSP_RESET rises,
       RUN clear, estimate non-zero); fault ``loop_freq_reset_mask_removed``
   * - C2
     - The bench includes its parts by a path from the project's root, where
       it runs, so a patched copy in ``build/eco`` could compile the frozen
       parts. Those read 0x0018 as an unmapped address while the loop is
       idle, and pass.
     - serious
     - The patched bench's includes resolve to the patched parts, the
       unmapped-address loop moves past 0x0018, and the checks of
       ``LOOP_FREQ`` go into the existing runs.
     - faults ``loop_freq_decode_removed`` and ``bench_parts_from_frozen_tb``
   * - C3
     - A first build of release 1.1 takes about 2 h 24 min and a clean run
       with the ECO about 4 h, so one working session cannot hold both with
       room to debug.
     - moderate
     - The ECO is developed and signed off on an existing build of release
       1.1 and lands. The clean run and the release runs follow in a
       session of their own, started at its beginning.
     - run records of the ECO and of the clean run
   * - E1
     - With ``cfg_rst_n`` held for the minimum 4 cfg cycles in mid-traffic,
       a read presented in the first cycle after the pin rises has its
       handshake while the loop still drains the last qualified words, so
       it does not return the held value that the interface then promised.
     - moderate
     - The interface gives ``I`` of the sampled dsp cycle in every case,
       says that a cfg reset also resets KP and KI for the words still
       draining, and says when ``I`` settles.
     - ``reset_cfg`` and ``resets`` (reads checked against the model to
       their dsp cycle)
   * - E2
     - "Resets at the ports" held every access presented in the first cycle
       after ``dsp_rst_n`` rises, while the outcome table serves register
       accesses during a dsp reset at once. The port sees only the
       synchronized reset, so it cannot do both.
     - minor
     - The rule in Resets at the ports holds only memory reads and arms
       after ``dsp_rst_n``. Register accesses are served at once, as the
       RTL of release 1.1 already does.
     - ``reset_dsp``, ``resets``
   * - E3
     - Fill is removed and placed again, so a literal count of removed and
       added cells fails a correct ECO.
     - minor
     - The budgets count logic cells, with fill and tap cells named as not
       counted. The frozen placement check does not count fill.
     - sign-off ``frozen`` and its figures
   * - E4
     - The ECO's own budgets (200 cells, 2% of the nets) were not in its
       sign-off configuration, and a rerouted net was not defined.
     - minor
     - Both are goals of ``walnut_rx_eco``. A net counts as rerouted when
       it is new or its wires differ from the start's.
     - sign-off ``goals``
   * - E5
     - The specification put every crossing in the north-east corner, but
       the new path starts at the integral registers at mid-height. A skew
       measurement that took its registers from that corner would leave it
       out.
     - minor
     - The Clocks section names the exception. The crossing skew target
       takes its register pairs from the timing graph, every path between
       dsp_clk and cfg_clk.
     - own check ``clock_targets`` (crossing skew)

Release 2.0: area and power recovery of the slice
-------------------------------------------------

The recovery plan (the specification's Slice arithmetic and registers, the
stage tables of Data flow and pipeline and Carrier-phase loop, and the
release 2.0 part of Sizes) was reviewed in the same way, by a reviewer with
no part in it who read only the requirements and the specification. Cases
A1 to A5 were found by reading the plan against the project before that
review, and B1 to B9 are the review's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The top's hold margins (5 ps, and 10 ps on paths from the slices)
       come from the spread measured on release 1.1's layouts, and a smaller
       slice moves every path that leaves it. A margin fitted to the old
       layout can leave hold misses after extraction or waste buffers.
     - serious
     - The spread is measured again on the trial build's top, and the
       margins are taken from it.
     - trial build: hold-endpoint tables and hold-buffer count (at most
       3,000, at most 800 launched by the slices)
   * - A2
     - A slice of 9,660 um2 in today's shape gives a die of about 198 by
       297 um, where the bump grid has 12 rows instead of 13, so 24 VDD
       bumps instead of 28 and about 8% more current per bump, against a
       top drop of 2.25% of its 2.5% share.
     - serious
     - The bumps are generated again from the trial's power grid, and the
       drop map is read before routing. The grid or the outline changes if
       the share is at risk.
     - own check ``ir_targets`` on the trial and the clean run, both rails
   * - A3
     - The functional ECO was developed on release 1.1's top. It places its
       cells beside start cells that now sit elsewhere, and its net budget
       counts release 1.1's 20,355 signal nets.
     - serious
     - Every object is found by query, the budget is 2% of the new base
       top's signal nets, the ``[frozen]`` start is the new base top, and
       the top's netlists stay those of release 1.2.
     - sign-off of ``walnut_rx_eco`` on the trial build, with its three
       faults and equivalence
   * - A4
     - A retimed register that leaves its path moves the output by a cycle.
       Dropping a stage on the rotator's side, for example, makes the
       rotator use an older phase.
     - serious
     - The rule of Slice arithmetic and registers: every path from a port
       or loop register keeps its count of registers, and a register moves
       only to a narrower point.
     - testbench, every run; with the FFE's stage-6 copy left out, 6 of
       the 15 runs fail on ``dec_data`` from the first word, and with the
       gradient's stage-12 copy of the error left out, 5 of them fail once
       the taps adapt
   * - A5
     - A proof by k-induction of a unit with accumulators or taps starts
       from states in which the two versions hold different totals. With
       the snapshot low no output differs for any k, so induction only
       bounds the check.
     - serious
     - Held registers keep their names so that the equivalence check
       matches them, or the proof runs on PDR, or it asserts the mapping
       between the two versions' states.
     - equivalence proofs of the slice and its units
   * - B1
     - The placed area of about 5,890 um2 at 62% utilization gives an
       outline of about 9,970 um2 (88%), so the outline target is missed
       unless utilization rises, and the plan gave no test for raising it.
     - serious
     - Utilization rises above 62% only where global routing at the higher
       figure has no overflow and no hot spot along the sample bus, with
       setup nearly met. Otherwise it stays at the highest figure that
       passes and the miss is stated with its best figure.
     - the slice's placement and global-route trials
   * - B2
     - A slice smaller in both directions leaves channels of about 16 um in
       release 1.2's die, against the 12 um limit.
     - serious
     - The top is floorplanned again around the new slice by the same
       rules, so the die, bumps, power grid and clock trunks are laid out
       again.
     - trial build of both levels, floorplan checks of the top
   * - B3
     - The units of the size table do not add up to the slice rows, and
       release 1.2's slice row differs from run r05 by 33 cells.
     - minor
     - The specification says that units alone lose the sharing across
       units and that the flow adds 33 buffers and tie cells, and the saving
       rests on the slice rows.
     - ``make unit-report``
   * - B4
     - Power from zero-delay activity counts no glitches, and the deeper
       trees glitch more than release 1.2's registered products.
     - minor
     - Both releases are measured in the same way by sign-off, and the
       specification states that the silicon saving may be smaller.
     - sign-off ``power`` at TT on both releases
   * - B5
     - Stage 4 holds a 24-row tree and a 19-bit adder in one cycle, and the
       plan gave no timing for it.
     - serious
     - The slice's placement and global route are judged on the worst
       paths of each stage and on the SLVT share before the block is built.
     - the slice's placement and global-route trials
   * - B6
     - The plan did not say whether release 2.0 is a new build from
       ``rtl/`` and where ``LOOP_FREQ`` comes from.
     - minor
     - Release 2.0 changes the slice's RTL alone, the top's RTL and its
       patch stay those of release 1.2, and the ECO is applied to the new
       top. Release 1.2 is rebuilt by ``make signoff`` at its commit.
     - trial build with the ECO
   * - B7
     - A miter from a free state fails at once where registers have no
       counterpart, and the plan gave no start state, depth or matching.
     - minor
     - The specification gives the fill depth of each unit and the
       registers matched by name in the slice's proof.
     - equivalence proofs
   * - B8
     - The plan did not say whether the moved registers are reset.
     - minor
     - They have no reset, like the registers they replace. Every output
       they reach is masked by ``v``, or written only for qualified words.
     - four-state reset check, testbench
   * - B9
     - The tables give TAPS = 2 figures only, and at TAPS = 3 the stage-4
       sum has 36 rows.
     - minor
     - The specification gives the TAPS = 3 sizes of the sums and states
       that the block is built with two taps.
     - Verilator lint of the slice at TAPS = 3, run by hand

The plan was amended after placement trials (carry-save cuts, the gradient
over two stages, clock gates on the held registers, 66% utilization and
centred straps) and reviewed again in the same way. C1 to C17 are that
review's cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A slice miter from a free state feeds different values from the
       unmatched pipeline registers into matched accumulators, and a free
       gate latch can load taps that release 1.2 never loads.
     - serious
     - The slice as a whole is proved from the same reset in both
       versions, with outputs compared once the pipelines have filled.
     - equivalence proofs
   * - C2
     - The requirements set 62% utilization and the freeze names release
       1.1's outline, while release 2.0 aims at 66% and a smaller slice.
     - serious
     - The locked limits bound the outline from above and are unchanged.
       Release 2.0's freeze commit is its clean run's, and the Sizes section
       gives the utilization rule that allows 66%.
     - sign-off ``goals`` (die area), floorplan checks
   * - C3
     - The section Release 1.2 as an ECO counts release 1.1's nets and
       layouts, which a rebuilt top no longer has.
     - minor
     - That section describes the build at release 1.2's commit, and the
       ECO on a new top takes its budget from that top (case A3).
     - sign-off of ``walnut_rx_eco`` on the trial build
   * - C4
     - The text counted three gated sets and four gates, and TAPS = 3 has
       five.
     - minor
     - A table lists each gate, its flops and its enable, and the TAPS = 3
       count is given.
     - testbench, ``make unit-report``
   * - C5
     - Stage labels called carry-save registers rounded sums and the
       stage-12 sums products.
     - minor
     - Labels name the carry-save form, the adder and saturation stages and
       the sums of position 0's products.
     - specification
   * - C6
     - The gradient's sum is closed twice and its stage-13 tree has 7 rows,
       against the text.
     - minor
     - The text states the exception and the table gives 7 rows.
     - specification
   * - C7
     - The unit table came from RTL without the clock gates.
     - minor
     - ``make unit-report`` ran again with the gates (slice 5,687.4 um2).
     - ``make unit-report``
   * - C8
     - The shadow taps of index 1 change nothing that the top's engine
       makes visible at TAPS = 2.
     - minor
     - Kept: a slice can see ``tap_data`` change between the last load and
       the commit at its own ports, so removing the row changes the
       slice's function (the slice's own bench covers that case).
     - testbench of the slice alone
   * - C9
     - A make target that synthesizes release 1.2 beside the new RTL was
       read as a comparison study.
     - minor
     - Kept: the release's targets ask for cells, flops and area by unit
       before and after, and the target rebuilds those figures.
     - ``make unit-report``
   * - C10
     - The glitch caveat named stages 4 and 7 only.
     - minor
     - It names stages 4, 7, 10, 12 and 13.
     - specification
   * - C11
     - The source of each gate enable was not given.
     - minor
     - Every enable comes from the slice's boundary registers and is timed
       like any path between two slice registers.
     - sign-off ``slack`` and ``clocks`` of the slice
   * - C12
     - The gated subtrees' insertion and skew were not covered.
     - minor
     - The gated flops are held to the slice's insertion and skew budgets
       with the others.
     - sign-off ``clocks`` of the slice, own check ``clock_targets``
   * - C13
     - Where release 1.2's RTL for the proofs comes from was not given.
     - minor
     - Copies generated from its commit with renamed modules, used only by
       the proofs and the unit figures.
     - equivalence proofs
   * - C14
     - The utilization rule had no measured figures.
     - minor
     - The Sizes section gives the global-routing figures at 66% against
       release 1.2's and the clean detailed route.
     - trial a05
   * - C15
     - The strap pitch and pairing were not stated.
     - minor
     - A VDD and a VSS strap repeat every 5.4 um as a pair, centred on the
       core.
     - sign-off ``ir`` of the slice
   * - C16
     - The standing of the outline and power targets and of the glitch
       caveat was not given.
     - minor
     - They are the release's own targets, not sign-off limits, read from
       sign-off's figures, with the caveat stated.
     - sign-off ``power`` and figures
   * - C17
     - TAPS = 3 gate count, stage-12 width and timing were not given.
     - minor
     - Given (five gates, 408 bits), with the timing at TAPS = 3 stated as
       not closed.
     - Verilator lint at TAPS = 3, run by hand

Found by the trial build
~~~~~~~~~~~~~~~~~~~~~~~~

Trial a08 built both levels around the new slice with the ECO. Its
sign-off of ``walnut_rx_eco`` and its own checks found three faults that no
review had named.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The slice's abstract obstructs M1 to M5 only over the bounding box
       of its cells and pins, which stops 0.6 to 0.8 um short of its south
       and north edges. The slice's router runs wires in those strips, and
       the top's router, which reads the abstract, ran its own wires there
       too: in a08 an M2 wire of the top touched slice 3's ``grad_data[42]``
       near the slice's south edge. Release 1.2's abstracts had the same
       strips and no wire of the top happened to fall on one.
     - serious
     - Every metal layer of the abstract's obstructions covers the slice's
       whole outline (``flow/abstract.tcl``), in the placed views that the
       top is floorplanned and routed with and in the final ones.
     - sign-off ``lvs`` of ``walnut_rx_eco`` (failed on a08: one short,
       ``grad_data[618]`` to a repeater net of the top); the clean run
   * - D2
     - In the shift mode every input port counts from the register nearest
       the mean clock arrival. Flat timing picks it among all registers,
       the slices' included, and the top's timing with the slices' views
       among the top's own, and with the slices' new clock trees the two
       stood 8.6 ps apart at FF. The top repaired the slices' scan inputs
       to 5 ps through the views, and flat timing read scan_in[6] into
       slice 0 at -6.9 ps where sign-off read +3.7 ps. In the functional
       mode flat timing read ``ovl_south_data[21]`` at +1.0 ps, where the
       repair had aimed at 5 ps.
     - serious
     - After the tree the top repairs its dsp_clk data inputs (``adc_*``,
       ``ovl_south_*``) to 15 ps of hold first (``input_hold_margin``),
       and its shift session every endpoint of the scan_in ports, the
       slices' scan inputs and the first flops of its own chains
       (``scan_input_hold_margin``); the scan inputs have nearly the whole
       10 ns period of setup. The chain heads were added after a08, where
       two of them read +1.55 and +2.50 ps flat.
     - own check ``flat_timing`` (``flat_hold_shift_FF``, failed on a08);
       the clean run
   * - D3
     - The own clock checks required every register's clock path to pass
       one clock mux and at most one gate, and took a register's region
       from the gate on its path. The slice's own gates of its held
       registers (the specification, Slice arithmetic and registers) put
       2,816 registers behind two gates and broke every slice's region.
     - minor
     - A path may pass one of the top's gates and, inside a slice, one of
       the slice's; regions follow the top's gates alone
       (``targets/clock_paths.tcl``). ``targets/clock_paths_test.tcl``
       tries the rule on four good and seven bad made-up paths in CI.
     - own check ``clock_targets`` (``clock_paths`` and ``slice_gates``,
       failed on a08 and passed on its layouts with the rule corrected);
       the clean run

Found by the clean run
~~~~~~~~~~~~~~~~~~~~~~

The clean run r23 passed ``lvs``, the flat timing and the clock checks on
the fixes above, and failed sign-off ``ir`` at the top on a fault that the
fix of D1 brought in.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D4
     - pdngen keeps the top's grid a halo away from each slice's
       obstructions. Once those covered the whole outline (D1), a 1 um halo
       stopped the M5 straps short of the four rails that lie 1.04 to
       1.07 um off a slice's south or north edge, and those rails had no
       via over the slices' width, 156 um fed only from the strips. r23's
       top dropped 3.07% on VDD and 2.46% on VSS (a08: 2.08% and 2.04%),
       worst in a row of wire buffers between slices 1 and 2. pdngen
       reported 56 of the removed vias as warnings and none of the cut
       straps.
     - serious
     - The slices' grid halo is 0.6 um (``slice_grid_halo``), which gives
       the grid a08's straps and vias back, with no warning. The grid
       stage fails where a point of an M2 rail lies more than 8 um from a
       via (``flow/rail_vias.tcl``).
     - sign-off ``ir`` of ``walnut_rx_eco`` (failed on r23); the rail
       check, which fails on r23's grid and, in CI, on the slice's grid
       with one rail's vias removed

Found after release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

A case worked by hand through the AXI port's reset handling, then run in
the bench, found one fault. Its fix changes which edge of the dsp reset the
logic behind the port takes (the specification, Resets).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The idle port chooses a memory read at cfg edge 402 and registers
       its ready there. ``dsp_rst_n`` falls 283 ps after dsp edge 400. The
       dsp reset is not yet asserted at 402, so the read is not held; the
       dsp side takes the reset at edge 403 and the handshake comes at 404,
       into logic in reset, and is answered SLVERR. An arm behaves the
       same. The port cannot see every such pin in time: one that falls in
       the dsp cycle ending at the choosing edge is first sampled there,
       and a ready lowered at the odd dsp edge between would leave 1 ps of
       the AXI output budget.
     - serious
     - The crossing and the capture controller with its memories take the
       dsp reset one dsp edge after the rest of the dsp side, and the port
       holds a memory read or an arm while the synchronizer's third flop,
       that reset two dsp edges ahead, is asserted at the choosing edge.
       An open access ends with SLVERR on either reset.
     - ``reset_dsp`` (memory reads and arms with the pin falling in each
       cycle from two before the choosing edge to the handshake; fails on
       the unrepaired port); sign-off fault ``access_held_on_dsp_reset``
