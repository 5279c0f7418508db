# Walnut-RX

Walnut-RX is the dual-polarization duobinary receiver block of an 800G O-band
coherent-lite DSP, in ASAP7. In every cycle of dsp_clk (1.0625 GHz) it takes 8
symbols of 6-bit I and Q samples per polarization, equalizes them with a 2x2
butterfly FFE adapted by LMS to a 1+D target, removes the carrier phase,
slices and decodes the precoded duobinary, and delivers 32 bits. It is built
as a top, `walnut_rx`, over four copies of one hardened partition,
`walnut_slice`, with four 256x64 capture SRAMs and AXI4-Lite registers.

<img src="runs/r15_walnut_rx_final.png" width="260" alt="walnut_rx routed, run r15">

*walnut_rx routed (run r15): the four slices in a column, slice 0 at the
south, and the SRAMs and the top's logic in the east strip.*

## Status

The design is **not signed off at the current commit**. Two clean runs of
`make signoff` (fresh checkout, empty `build/`) were made:

- Run r13, at commit cc54609, gave SIGNOFF PASS at walnut_slice and at
  walnut_rx, and every own check passed (`OWN CHECKS PASS`). Its layouts are
  exactly those of runs r07 and r11.
- Run r15, at commit cd4f731, with the east strip clock structure, the
  shift-mode sessions and the ECO changes of the record "Clean sign-off runs,
  east strip tree and hold causes", gave SIGNOFF PASS at walnut_slice and
  SIGNOFF FAIL at walnut_rx (hold, clock slew and one data slew).

The fixes since were tried on r15's placed top in trials t6 to t9 (record
"Top trials t6 to t9: long nets, slice views and hold after routing"): long
nets split after global routing, shift-mode hold of the data inputs, an
early derate on the slice's timing views (whose arcs carry only the latest
delay), and a hold margin on the paths from the slices for the capture
clocks' move in routing. Trial t9, built by the current flow, failed two of
walnut_rx's sign-off checks: electrical (48 pins up to 445 ps of slew against
320 ps) and the figure record (the trial ran without `--record`). Every own
check passed on its layout, and the slice's sign-off passed on the current
commit. No clean run has been made at the current commit, and the
electrical miss stands in `signoff/pending`.

The figures below are those of r13 (the last layout signed off), of r15
(the last clean run) and of trial t9 (the current flow, not a clean run).

| target | limit | measured | run |
|---|---|---|---|
| throughput (sustained workload) | 32 bits per cycle | 32.00 | r13 and r15 sign-off |
| latency, adc_data to dec_data | fixed, 11 cycles | 11, checked in every bench run | s05 |
| mutants caught | 85% of all, 70% of control | slice 30 of 30 (control 20 of 20) with its own bench, 29 of 30 (19 of 20) by the top's bench alone; top 29 of 30 (19 of 20), whose two survivors are unreachable at its ports (proofs) | s08, s09, f01 |
| line and branch coverage | 90% | slice 100% and 100%, top 99.4% and 99.3% | s07 |
| slice sign-off | SIGNOFF PASS | r13: PASS (setup +30.8 ps at SS, hold +3.5 ps at FF); r15: PASS (+31.4 ps, +5.1 ps) | r13, r15 |
| top sign-off | SIGNOFF PASS | r13: PASS (setup +13.0 ps, hold +3.2 ps); r15: FAIL (setup +19.8 ps, hold -2.3 ps, slews); t9: every check but electrical and the figure record (setup +11.9 ps, hold +2.3 ps) | r13, r15, t9 |
| flat timing, both levels | no violation | r13: setup +13.0 ps at SS, hold +3.1 ps at FF, func and shift; t9: +14.7 ps, +2.3 ps | r13, t9 |
| dsp_clk insertion delay | at most 595 ps | r13: 351.6 ps; r15: 428.4 ps; t9: 402.2 ps (flat, SS) | r13, r15, t9 |
| skew in a slice, block-wide | 80 ps, 100 ps | r13: 16.6 ps, 61.5 ps; r15: 16.2 ps, 81.4 ps; t9: 16.2 ps, 65.8 ps (flat, SS) | r13, r15, t9 |
| slice clock pins | within 20 ps | r13: 1.2 ps; r15: 0.5 ps (flat, SS) | r13, r15 |
| cfg_clk insertion, skew, skew to dsp_clk at crossings | 595, 100, 100 ps | r13: 328.2, 8.3, 33.1 ps; r15: 414.6, 16.3, 59.1 ps (flat, SS) | r13, r15 |
| idle power, all regional gates closed | at most 15% of full load | r13: 2.1% (3.03 of 142.48 mW, zero-delay activity of the final netlists, TT, SRAMs apart; an estimate); t9: 2.60% of 157.05 mW | r13, t9 |
| slice utilization | 62% | 67.9% after routing (62.3% at floorplan) | r13 |
| channels between slices | at most 12 um | 10.02 um | r13 |
| SLVT share | at most 32% per level | slice 5.9%, top 2.3% (t9: 5.6%, 3.1%) | r13, t9 |
| static IR drop | 3% per rail, 2.5% top and 0.5% slice | slice 0.29% and 0.26%, top 2.25% and 2.09%, sum 2.53% and 2.35% (VDD, VSS) | r13 |
| outline | 11,380 um2 slice, 67,800 um2 top | 11,371 um2 and 67,791 um2 | r13, r15 |
| slice size | 29,000 cells planned | 47,518 after synthesis (TAPS = 2) | r13 |
| top size | 13,000 cells planned | 13,695 after synthesis | r13 |

Run records and the table of runs are in `runs/`. The documents are in
`doc/`: the Walnut-RX specification (function, arithmetic, clocking,
floorplan and RTL freeze), the Walnut-RX interface (ports, registers and their
outcomes), the Design review of the plan, and the Integration notes.

## Open items and known weaknesses

- Not signed off at the current commit, and no clean `make signoff` has
  run on the fixes since r15. Trial t9 of the current flow misses only the
  slew limit (48 pins, up to 445 ps, on scan-enable fanout nets in the tap
  engine).
- Some nets route far longer than estimated: the two nets behind the slew
  misses of r17 and t9 had 2.0 and 2.4 times the estimated wire capacitance
  once routed, while a sample of 514 east strip nets of t9 had 1.16 times,
  so these are single nets rather than a scale error. The builder's leaf
  trees below the strip taps also came up to 29 ps later at FF than
  estimated (t8), which the hold margin on the slices' paths covers at the
  cost of 2,138 hold buffers. A slew and hold repair on the routed database
  with an incremental route would meet both at the cause.
- The strip structures (every clock over the same trunk and spine to a
  tap per eighth, east and now west) keep stages and wires equal to the
  taps, but the trees that the builder makes below the loop's and capture's
  heaviest taps came out of routing 15 to 25 ps after the slices' registers
  in r15, and the whole tree was 70 ps deeper than r13's (121 pads against
  52). The block-wide skew rose from 61.5 ps to 81.4 ps, within 100 ps.
- The top has 5,979 hold buffers in t9 (2,463 in r15), a quarter of its
  cells: the input ports' budgets and scan links across branches (as in
  r15), the slices' earliest clock-to-output now seen through the view
  derate, the shift-mode repair of the data inputs, and the margin on the
  slices' paths.
- The slice has 47,518 cells against the planned 29,000, even with two taps
  (see the Sizes section of the specification). The sign-off limits of the
  slice give 58,000 as its planned size, twice the specification's figure.
- The carrier loop's spine path, from the slices' `perr_data` into the
  four-way sum, has +49.6 ps at SS in r13 and +62.2 ps in r15, with no spare
  stage for an arrival register; its widest stage is a MAJ cell with 155 ps
  of slew on a 26 fF load, which would be upsized first.
- The top's two surviving mutants cannot be seen at walnut_rx's ports with
  two taps (run s08, proofs in `tests/formal`). The slice's two are caught by
  its own bench (run s09), which counts for its mutants and coverage checks
  but not at a release.
- The scan simulation has zero delay, so it checks connectivity, clocking and
  the mode controls, not shift timing.

## Tools

The project needs these installed tools: `signoff` (the sign-off command of
this machine), Yosys with read_slang, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off is `signoff run
signoff/walnut_slice.toml`, then `signoff run signoff/walnut_rx.toml`; only
SIGNOFF PASS counts as signed off.

## Test command

```
make ci
```

`.ci/run` installs what is missing and calls it. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, a four-state reset check
of the control outputs in Icarus (`tests/xcheck/run.sh`), the slice flow
through global placement with its design and floorplan checks, the top's
synthesis, and `signoff run --early` on each level, and closes with a line
`N passed, N failed`. It takes about 11 minutes on 15 cores.

## Building and sign-off

```
make final-slice abstract-slice   # walnut_slice to GDS, with its timing views
make final-top                    # walnut_rx to GDS, against the slice's views
make signoff                      # both levels from clean, signoff at each, then the own checks
```

Results go to `build/walnut_slice/` and `build/walnut_rx/`. Each level's
flow repairs and reports the functional mode, and after the clock tree and
the final stage a session of its own (`flow/shift.tcl`) repairs the hold of
the scan paths and reports the shift mode on its own constraints at
scan_clk. The top's stages from the clock tree on read the routed slice's
views, and its last stage is a timing ECO of Vt swaps on the routed
database: a clock balance, setup repair and hold repair on the functional
constraints (`flow/eco.tcl`), then hold of the data inputs on the shift
constraints (`flow/eco_shift.tcl`), and then an electrical ECO
(`flow/eco_route.tcl`) that repairs slew and capacitance on the ECO's
extracted wires, upsizes the drivers of any pin still over the limit and
routes again only the nets that changed. `make signoff` takes about two and a
half hours on 15 cores. After a change of the
top's outline or M9 straps, `openroad -exit flow/bumps.tcl` prints the bump
points for `signoff/walnut_rx.toml`. The reference
model and its stimulus are rebuilt with `python3 model/gen_cases.py`, which
writes `tests/cases/`.

The sign-off command judges each level alone. The project's own checks
(`targets/own_checks.sh`, run by `make signoff`) cover the rest, and each
fails where its target is missed:

| check | make target | what it judges |
|---|---|---|
| scan shift | `scan-slice`, `scan-top` | a flush of every chain in Icarus on the final netlists, with each chain's expected length and polarity from the stitch record (the netlist's trace must agree with it) |
| four-state reset | `tests/xcheck/run.sh` | no control output unknown after reset (RTL, Icarus) |
| flat timing | `flat-timing` | both netlists with each slice's SPEF by instance, func and shift, SS, TT and FF |
| clock targets | `clock-targets` | insertion per clock and region, skew per slice and block-wide, slice pins, cfg-to-dsp skew at crossings |
| power | `power-targets` | idle power with every regional gate closed against full load, TT, workload activity from the final netlists |
| area | `area-targets` | slice utilization, channel widths, SLVT share per level, clock-path slew where an SDC limits it |
| IR drop | `ir-targets` | the drops of both levels added per rail, from the two sign-off reports |

A miss of an own check stands in `signoff/pending` under a key without a
colon. Three more scripts serve the run records and are not checks:
`make worst-paths` lists the ten worst setup paths at SS and hold paths at
FF of each level and mode, `targets/hold_buffers.tcl` counts the top's hold
buffers by the endpoints they delay, and `tests/formal/run.sh` runs the
proofs behind the surviving mutants (about 20 minutes). The scan simulation has zero delay, so it checks connectivity,
clocking and the mode controls, but not shift timing, capture mode or the
links between copies.

Every simulation uses the project's own model of the SRAM macro,
`tb/fakeram_256x64.v`, because the kit's behavioural model ORs each write into
the old word. The SRAM's Liberty view is typical-only, so figures that rest on
it are estimates. The kit has no layout for the SRAM, so its cell is empty in
the top's GDS, as in the stock flow.
