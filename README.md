# Walnut-RX

Walnut-RX is the dual-polarization duobinary receiver block of an 800G O-band
coherent-lite DSP, in ASAP7. In every cycle of dsp_clk (1.0625 GHz) it takes 8
symbols of 6-bit I and Q samples per polarization, equalizes them with a 2x2
butterfly FFE adapted by LMS to a 1+D target, removes the carrier phase,
slices and decodes the precoded duobinary, and delivers 32 bits. It is built
as a top, `walnut_rx`, over four copies of one hardened partition,
`walnut_slice`, with four 256x64 capture SRAMs and AXI4-Lite registers.

<img src="runs/r24_walnut_rx_eco_final.png" width="260" alt="walnut_rx of release 2.0, routed, run r24">

*walnut_rx of release 2.0, routed (run r24): the four slices in a column,
slice 0 at the south, and the SRAMs and the top's logic in the east strip.*

## Status

**Release 2.0** is the current release: `signoff run --release` gave
SIGNOFF PASS at walnut_slice (run v13, 28 checks passed) and at
walnut_rx_eco, the ECO'd top (run v14, 32 passed), on the build of the
clean run r24, `make signoff` of commit c23a153, with every own check
passing (record "Clean run r23 and trial t10: the top's drop along the
slices"). `make signoff` at commit c23a153 rebuilds it. Release 2.0
rebuilds the slice's arithmetic to recover area and power with its
function unchanged (the specification, Slice arithmetic and registers):
the slice is 9,493 um2 at 30.10 mW against the release's targets of 9,660
um2 and 30.85 mW (release 1.2: 11,371 um2 and 34.28 mW), and the top's die
58,071 um2 at 161.0 mW (67,791 um2 and 177.63 mW). The first clean run,
r23, failed the top's drop on a grid fault that is now fixed (design
review, D4). The clean run r25, `make signoff` at commit 8699273 (whose
design sources, scripts and constraints are c23a153's), repeated r24
byte for byte in one piece, hand-off targets included, and its release
runs v15 and v16 passed too. Release 1.2 stays buildable: `make signoff` at its commit
368a8f3 rebuilds it, as its clean run r22 did. The releases, their commits
and runs are in the Releases document in `doc/`.

**Since release 2.0** two faults of the AXI port were repaired. The port
acts on a write, an arm or a memory read only at its handshake, so a request
that a master withdraws as its cfg reset falls is not served (record "AXI
port: requests withdrawn by a cfg reset, and clean run r26"). And no memory
read or arm is accepted at an edge at which the logic behind it is in
reset: the crossing and the capture controller with its memories take the
dsp reset one dsp edge after the rest of the dsp side, and the port holds
such an access while that reset, seen two dsp edges ahead, is asserted at
the edge at which it chooses the access (record "AXI port: memory reads and
arms around a dsp reset, and run r27"). The top's RTL changed, so run r27
ran the steps of `make signoff` at commit a4b373a, with the slice's build
taken over from r26, whose inputs were unchanged: the slice's sign-off gave
SIGNOFF PASS (27 passed) on the new top RTL, and the new top, with the same
outline, took the `LOOP_FREQ` ECO with 65 cells. Sign-off of walnut_rx_eco
gave SIGNOFF PASS (31 passed, the faults 6 of 6): +31.0 ps of setup at SS
and +2.5 ps of hold at FF, 161.0 mW, and drops of 2.08% and 2.04%.
Its own checks passed (flat timing +17.4 ps of setup at SS, and +4.4 and
+2.5 ps of hold at FF in the functional and shift modes), its views lie
within +2.4 and -2.4 ps of flat timing, and no hold violation is hidden or
added by them. No release has been declared on r26 or r27.

The figures below are those of release 2.0, run r24 and its release runs
v13 and v14, unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| throughput (sustained workload) | 32 bits per cycle | 32.00 | r24 sign-off |
| latency, adc_data to dec_data | fixed, 11 cycles | 11, checked in every bench run | r24 sign-off |
| mutants caught | 85% of all, 70% of control | slice 29 of 30 (control 18 of 20) by the top's bench; top 28 of 30 (18 of 20), on the patched RTL | v13, v14 |
| line and branch coverage | 90% | slice 100% and 100%; top 535 of 538 lines, 277 of 279 branches (patched RTL) | v13, v14 |
| slice sign-off | SIGNOFF PASS | PASS (setup +17.4 ps at SS, hold +2.4 ps at FF) | r24, v13 |
| top sign-off | SIGNOFF PASS | PASS at walnut_rx_eco (setup +17.6 ps at SS, hold +4.9 ps at FF) | r24, v14 |
| top setup margin | at least +10 ps at SS | +17.6 ps (release 1.2: +20.4 ps) | r24 |
| flat timing, both levels | no violation | setup +17.4 ps at SS, hold +4.9 ps at FF in both modes, 48 of 48 | r24 |
| dsp_clk insertion delay | at most 595 ps | 376.2 ps (flat, SS) | r24 |
| skew in a slice, block-wide | 80 ps, 100 ps | 28.4 ps, 62.2 ps (flat, SS) | r24 |
| slice clock pins | within 20 ps | 1.8 ps (flat, SS) | r24 |
| cfg_clk insertion, skew, skew to dsp_clk at crossings | 595, 100, 100 ps | 365.0, 17.4, 49.0 ps (flat, SS) | r24 |
| clock-gate enable timing (flat, propagated clocks, no exception on an enable) | no violation | setup +54.2 ps at SS, hold +118.7 ps at FF (func); shift setup over 9 ns, hold +118.7 ps | r24 |
| idle power, all regional gates closed | at most 15% of full load | 2.79% (3.58 of 128.50 mW at TT, activity of the sustained workload on the final netlists without delays, SRAMs apart; an estimate) | r24 |
| full-load power (sign-off, TT, workload) | none | 161.0 mW at the top (release 1.2: 177.63 mW) with 30.10 mW for each slice (34.28 mW; zero-delay activity, the SRAMs' from their typical-only Liberty; an estimate) | r24 |
| slice outline and power (release 2.0's own targets) | 9,660 um2, 30.85 mW | 9,493 um2, 30.10 mW | r24 |
| top hold buffers | at most 3,000, at most 800 launched by the slices | 2,491; 567 launched by the slices | r24 |
| hand-off views against flat timing | 5 ps above to 25 ps below, every port group | top +2.4 to -4.4 ps, slice +0.7 to -0.5 ps, 40 of 40 groups; at FF no hold violation hidden or added by the views | r24 (h06) |
| slice utilization | 62%, and 66% for release 2.0 (the specification, Sizes) | 74.2% after routing (66% at floorplan) | r24 |
| channels between slices | at most 12 um | 10.008 um | r24 |
| SLVT share | at most 32% per level | slice 9.10%, top 3.60% | r24 |
| static IR drop | 3% per rail, 2.5% top and 0.5% slice | slice 0.29% and 0.29%, top 2.08% and 2.04%, sum 2.37% and 2.33% (VDD, VSS) | r24 |
| outline | 11,380 um2 slice, 67,800 um2 top | 9,493 um2 and 58,071 um2 | r24 |
| slice size | 29,000 cells planned | 42,518 after synthesis (TAPS = 2) | r24 |
| top size | 13,000 cells planned | 13,777 after synthesis of the patched RTL | r24 |

Run records and the table of runs are in `runs/`. The documents are in
`doc/`: the Walnut-RX specification (function, arithmetic, clocking,
floorplan and RTL freeze), the Walnut-RX interface (ports, registers and their
outcomes), the Design review of the plan, the Integration notes, Flow and
checks, and Releases.

## Open items and known weaknesses

Release 2.0:

- r23 was killed by the end of a working session in the top's electrical
  ECO and resumed from that stage in the same build. r24, on which the
  release stands, ran in one piece up to its hand-off views, where the end
  of a working session stopped it after every sign-off and own check had
  ended; its hand-off steps ran again in its build in the next session
  (run h06) and passed, and r25 then repeated all of r24 in one piece.
- The equivalence proofs are compositional: the slice's proof cuts out
  the FFE, rotator and gradient and ties them by what their own proofs
  show, the unit proofs assert at the edge at which the pipeline has
  filled from a free start, and the tree lemmas' chaining of level steps
  is argued, not run. The slice is proved with `test_mode` low only; in
  test mode the new clock gates load the taps and snapshots every cycle,
  where release 1.2 held them.
- The repaired RTL draws different top mutants: r26's and r27's sign-offs
  at walnut_rx_eco leave 15, 26, 101, 105 (release 2.0's 15, 26, 101 and
  107) and a new one, 109: the dsp reset inverted in the io gate's enable. From
  a power-up state in which the reset is seen from the first edge with that
  enable register low, the io region is never clocked during the reset and
  `dec_data` and `dec_valid` keep their power-up values. The bench starts
  from zeros and cannot set that state, and the four-state reset check
  passes on it too, so the bench misses it. A formal rule in
  `tests/formal` (outputs zero from the third dsp edge of a dsp reset,
  from any state) passes on the design and fails on the mutant.
- The port cannot hold every memory read or arm that meets a dsp reset.
  It chooses an access one cfg cycle before the handshake and registers its
  readies there, so a `dsp_rst_n` that falls in the dsp cycle that ends at
  the choosing edge, or later, is not seen in time: the access is accepted
  at the third dsp edge after the fall at the latest, one edge before the
  logic behind it takes the reset, and is answered SLVERR, while
  `STATUS.DSP_RESET` may already read 1 at that handshake. Holding such an
  access would need a ready lowered at the dsp edge between two cfg edges,
  which leaves 1 ps of the 941 ps beside the AXI budget's 940 ps outside.
  So the rule that no memory read or arm is accepted while the logic behind
  it is in reset is met against that logic's own reset, which now starts at
  the fourth dsp edge after the fall; accepting none from the third edge,
  where the rest of the dsp side takes the reset, is not met.
- By reading the RTL, not by a test: since the capture controller takes the
  dsp reset one edge after the rest of the dsp side, a capture that a dsp
  reset cuts can write one more word, one that arrives at the edge at which
  the rest of the dsp side takes the reset. The bench's checks of a capture cut by a reset
  (`COUNT` against the words written, and no word beyond it) pass.
- The held-access test runs at the minimum reset length, with RUN set, on
  one memory word per case; shorter resets are outside the specification
  and only the proof of SRAM 3's survivor covers them.
- Mutant survivors of release 2.0's release runs, with the testbench
  locked as release 1.2 has it (record "Mutant survivors", run f05): a
  stuck bit in slice 0's rotator Booth digit that only inputs `y` of
  magnitude 128 or more reach (top 26) is a miss of the bench, for which no
  test was added. The other six change nothing at walnut_rx's ports, by
  proofs in `tests/formal` that CI runs: shadow tap 1's gate opening at
  either load (slice 95 and 107) or in every cycle (top 101), SRAM 3's
  wrapper taking the macro's output in every cycle (top 15), the io
  region's gate enable stuck open (top 107) and `grad_index_q[1]` stuck
  at 0 (slice 8). The proofs cover the functional mode only. Both levels
  pass their mutant bars.
- The patch takes READ_ACCEPT as the resynthesized netlist does, clear of
  the ACCESS and READ_RESPONSE state bits, so that equivalence holds in
  every code of the one-hot state machine. A patch on the state bit alone
  is the same design in every reachable state, and failed equivalence
  (trial e02).
- In release 1.2 the top's worst hold path at FF, `access_word[2]_reg`
  into SRAM 3, lost 1.4 ps in the shift mode in e03 (+3.3 ps); in r24 the
  worst is `dec_data[31]_reg` into a tap engine scan input (+4.9 ps). Its cells and wires are
  unchanged, but `axi_araddr[2]`'s buffered net, which the patch's address
  decode joins and the ECO routes again whole, no longer runs on the next
  M3 track beside it, so its load fell by 0.77 fF (record "LOOP_FREQ by
  functional ECO").

- The top's worst setup paths are in the tap engine: in r24,
  `g_component[3].arrived[51]_reg` into its `gradient[24]_reg`, 22 stages
  (+17.6 ps; r22 +20.4 ps on the same kind of path). The loop's spine
  path, from the slices' `perr_data` into the four-way sum, has +35.6 ps
  in r24 (r22 +68.4 ps) with no spare stage for an arrival register.
- The electrical ECO times the nets that it changes on their old
  extracted networks, which hid a hold miss of -4.3 ps in trial t12. A
  second pass now repairs on the extraction of the first pass's routed
  database (commit 0ea6bb6). In r20 it found 4.8 ps against its 5 ps margin
  and added one buffer, but each pass that changes anything costs a full
  detailed route of about 21 minutes.
- The electrical ECO's detailed route stopped in trial t11 on an untouched
  cell's pin with no access point beside a new hold buffer (DRT-1231),
  which ends the session. The flow keeps the database from before that
  route and routes it again with that cell's wires removed
  (`flow/eco_route_again.tcl`), which routed t11 and t12 with no violation.
  r19 to r22 did not meet the stop, nor did the functional ECO's routes
  in e03 and r22, which use the same retry, so no clean run has used it.
- The top's port budgets count from the register nearest the mean clock
  arrival at the registers that a session times. Through the slices'
  views those are the top's own, and flat they include the slices', so the
  two pick references 6.7 ps (functional mode) and 7.8 ps (shift mode)
  apart at FF, and hold from the input ports reads that much more slack
  through the views (`make view-hold`, r20; r19 6.2 and 6.5 ps). In trial
  a08 around the new slice the gap was 7.2 and 8.4 ps, and flat timing
  missed hold at FF on two slice scan inputs (-6.9 ps) that the views
  passed. The top now repairs its dsp_clk data inputs and the slices' scan
  inputs to 15 ps first, and since commit f3d7345 its own chains' first
  flops too (design review, D2). Flat timing of r23, built before that
  commit, passed at +4.9 ps (functional) and +4.5 ps (shift) at FF, and
  r24's at +4.9 ps in both, with gaps of 9.5 and 7.9 ps (run h06). The
  margin covers the gaps measured so far, and nothing bounds them in
  general.
- Sign-off reads one Liberty a corner, so through the slices it reads hold
  at SS and TT and setup at FF with one-sided views. Flat timing of both
  levels covers every mode and corner.
- The views' clock-pin correction assumes the constraints' BUFx4 driver,
  while the top drives the slices' clock pins with BUFx12f buffers. Timed
  with BUFx12f, the slice's port groups read up to 2.7 ps above and 3.5 ps
  below flat timing (0.4 and 0.2 ps with BUFx4), and most of the top's
  +2.4 / -4.4 ps band in release 2.0 (h06) comes from it (integration
  notes, Views).
- Some nets route far longer than estimated, which the electrical ECO
  repairs at the cost of another detailed route of about 21 minutes.
- The block-wide skew is 62.2 ps in r24 (release 1.2: 74.5 ps), within
  100 ps, and the skew inside a slice 28.4 ps (16.2 ps), within 80 ps,
  since the slice's own clock gates put gated branches in its tree.
- The slice has 42,518 cells after synthesis (release 1.2: 47,518) against
  the planned 29,000, even with two taps (see the Sizes section of the
  specification). The sign-off limits of the slice give 58,000 as its
  planned size, twice the specification's figure.
- Release 1.2's surviving mutants cannot be seen at walnut_rx's ports with
  two taps (run s08, proofs in `tests/formal`). The slice's two are caught by
  its own bench (run s09), which counts for its mutants and coverage checks
  but not at a release.
- The scan simulation has zero delay, so it checks connectivity, clocking and
  the mode controls, not shift timing.
- Repeated code: the io reset rule's harness (`tests/formal/proof_io.sv`)
  copies the sequencer's gate state for its mutant variant, and the functional ECO's route and repair scripts
  (`flow/func_eco_route.tcl`, `flow/func_eco_repair.tcl`) repeat the
  wire-removal steps of the electrical ECO's `flow/eco_route.tcl`, which is
  left as release 1.1 built it, and the picture scripts repeat the KLayout
  reader settings. The equivalence miters repeat the slice's port lists
  for both versions, and `tests/equivalence/release_1_2/` holds generated
  copies of release 1.2's slice sources (`tests/equivalence/reference.sh`).

## Tools

The project needs these installed tools: `signoff` (the sign-off command of
this machine), Yosys with read_slang, SymbiYosys with Yices, OpenROAD with
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the
ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off is `signoff run
signoff/walnut_slice.toml`, then `signoff run signoff/walnut_rx_eco.toml` for
the ECO'd top of releases 1.2 and 2.0 (`signoff/walnut_rx.toml` for the top before the ECO); only SIGNOFF
PASS counts as signed off.

## Test command

```
make ci
```

`.ci/run` installs what is missing and calls it. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, a four-state reset check
of the control outputs in Icarus (`tests/xcheck/run.sh`), the own clock
checks' path rule on good and bad made-up paths
(`targets/clock_paths_test.tcl`), the formal
equivalence of the slice with release 1.2 (`make equivalence`), the proofs
that the mutant survivors change nothing at walnut_rx's ports with the
variants that must fail (`tests/formal/run.sh`), the slice flow
through global placement with its design and floorplan checks, the grid's
rail via check on the slice's grid and on a copy with one rail's vias
removed, which must fail (`tests/rail_vias_test.tcl`), the top's
synthesis, `signoff run --early` on each level, and the lock, design and
bench checks of the ECO's configuration on the patched copy of the sources
(`make eco-source`), and closes with a line `N passed, N failed`. It takes
about 15 minutes on 15 cores (10 min 23 s at commit 9c6c32b, 13 passed).

## Building and sign-off

```
make final-slice abstract-slice   # walnut_slice to GDS, with its timing views
make final-top                    # walnut_rx to GDS, against the slice's views
make signoff                      # both levels from clean, the ECO, signoff at the slice and the ECO'd top, own checks, hand-off views and their reports
make unit-report                  # each slice unit synthesized alone, release 1.2 against the working tree
make unit-power                   # a routed slice's sign-off power split by unit
make eco-source                   # the patched copy of the sources in build/eco
make eco-top                      # the ECO on build/walnut_rx/final.odb: build/walnut_rx_eco/final.gds and its pictures
make signoff-eco                  # signoff run signoff/walnut_rx_eco.toml on the ECO'd top
make own-checks-eco               # the own checks on the ECO'd top and the patched RTL
make loop-freq-paths              # slack and clock skew of the LOOP_FREQ read path, SS and FF
make handoff                      # after make signoff: build/handoff/LEVEL/ with GDS, LEF, late and early Liberty, netlist, SPEF, SDC
make model-ports                  # after make handoff: every port group through the views against flat timing
make clock-regions                # insertion and skew per gated region, SS, TT and FF, both modes
make view-hold                    # hold at FF through the slices' views against flat timing, endpoint by endpoint
make handoff TOP_DESIGN=walnut_rx_eco   # the same five for the ECO'd top, into build/handoff_eco and build/targets_eco
```

`make signoff` took 3 h 22 min on 15 cores in r25, hand-off views and
their reports included. The withdrawn-request test and the held-access
test are in `eco/reset_withdraw_bench.patch` and
`eco/resets_held_access_bench.patch`, and the faults that undo each repair
in `signoff/walnut_rx_eco.toml`. How each level is
built, the own checks that `make signoff` runs besides the sign-off command,
and the scripts that serve the run records are described in the Flow and
checks document in `doc/`.
