# Walnut-RX

Walnut-RX is the dual-polarization duobinary receiver block of an 800G O-band
coherent-lite DSP, in ASAP7. In every cycle of dsp_clk (1.0625 GHz) it takes 8
symbols of 6-bit I and Q samples per polarization, equalizes them with a 2x2
butterfly FFE adapted by LMS to a 1+D target, removes the carrier phase,
slices and decodes the precoded duobinary, and delivers 32 bits. It is built
as a top, `walnut_rx`, over four copies of one hardened partition,
`walnut_slice`, with four 256x64 capture SRAMs and AXI4-Lite registers.

<img src="runs/r18_walnut_rx_final.png" width="260" alt="walnut_rx routed, run r18">

*walnut_rx routed (run r18): the four slices in a column, slice 0 at the
south, and the SRAMs and the top's logic in the east strip.*

## Status

**Release 1.0.** `signoff run --release` gave SIGNOFF PASS at walnut_slice
and at walnut_rx (run v1, record "Hand-off views and release 1.0") on the
build of run r18, the clean `make signoff` at commit 69d530f that rebuilt
both levels to GDS and gave SIGNOFF PASS at walnut_slice (27 checks passed)
and at walnut_rx (29 passed), with every own check passing (`OWN CHECKS
PASS`; record "Electrical ECO and clean sign-off run r18"). The figures
below come from that build. `make handoff` built the views of both levels
from it (run h01).

Since 69d530f the commits change no design, constraint or flow stage: they
add run records, documents, the worst-path listing, the clock report per
gated region (`make clock-regions`, which shares its clock-path procedures
with the clock targets, whose output on r18 is unchanged line for line),
the hand-off views (`make handoff`, `make model-ports`), and a line in
walnut_rx's sign-off configuration that sets the 4 mW per SRAM that the IR
analysis already counted (each SRAM at 6.99 mW in r18's run and in v1).

Closed: sign-off of both levels at their targets, from one clean run; the
hand-off views; clock figures per gated region; the integration notes.
Open (see the list below): thin timing margins at the top, the number of
hold buffers, timing models that carry only the latest delay, and the
slice's size against the plan.

Earlier clean runs: r13 (commit cc54609) passed at both levels; r15
(commit cd4f731) passed at walnut_slice and failed at walnut_rx (hold, clock
slew and one data slew). The fixes after r15 were tried on r15's placed top
in trials t6 to t10 (records "Top trials t6 to t9: long nets, slice views
and hold after routing" and r18's); r18 rebuilt exactly t10's layout.

The figures below are those of r18 unless a run is named.

| target | limit | measured | run |
|---|---|---|---|
| throughput (sustained workload) | 32 bits per cycle | 32.00 | r18 sign-off |
| latency, adc_data to dec_data | fixed, 11 cycles | 11, checked in every bench run | s05 |
| mutants caught | 85% of all, 70% of control | slice 30 of 30 (control 20 of 20) with its own bench, 29 of 30 (19 of 20) by the top's bench alone; top 29 of 30 (19 of 20), whose two survivors are unreachable at its ports (proofs) | s08, s09, f01 |
| line and branch coverage | 90% | slice 100% and 100%, top 99.4% and 99.3% | s07 |
| slice sign-off | SIGNOFF PASS | PASS (setup +31.4 ps at SS, hold +5.1 ps at FF) | r18 |
| top sign-off | SIGNOFF PASS | PASS (setup +11.6 ps at SS, hold +1.6 ps at FF; worst slew 310.8 ps at SS against 320) | r18 |
| flat timing, both levels | no violation | setup +14.7 ps at SS, hold +1.6 ps at FF, func and shift (48 of 48) | r18 |
| dsp_clk insertion delay | at most 595 ps | 402.7 ps (flat, SS) | r18 |
| skew in a slice, block-wide | 80 ps, 100 ps | 16.2 ps, 66.5 ps (flat, SS) | r18 |
| slice clock pins | within 20 ps | 2.8 ps (flat, SS) | r18 |
| cfg_clk insertion, skew, skew to dsp_clk at crossings | 595, 100, 100 ps | 395.4, 15.7, 52.7 ps (flat, SS) | r18 |
| clock-gate enable timing (flat, propagated clocks, no exception on an enable) | no violation | setup +42.7 ps at SS, hold +429.7 ps at FF (func); shift setup over 9 ns, hold +429.7 ps | r18 |
| idle power, all regional gates closed | at most 15% of full load | 2.60% (3.78 of 145.48 mW at TT, activity of the sustained workload on the final netlists without delays, SRAMs apart; an estimate) | r18 |
| full-load power (sign-off, TT, workload) | none | 178.6 mW at the top with 34.28 mW for each slice (zero-delay activity; the SRAMs' from their typical-only Liberty; an estimate) | r18 |
| slice utilization | 62% | 67.9% after routing (62.3% at floorplan) | r18 |
| channels between slices | at most 12 um | 10.02 um | r18 |
| SLVT share | at most 32% per level | slice 5.60%, top 3.17% | r18 |
| static IR drop | 3% per rail, 2.5% top and 0.5% slice | slice 0.29% and 0.26%, top 2.25% and 2.09%, sum 2.54% and 2.35% (VDD, VSS; each SRAM counted at 6.99 mW, an estimate) | r18 |
| outline | 11,380 um2 slice, 67,800 um2 top | 11,371 um2 and 67,791 um2 | r18 |
| slice size | 29,000 cells planned | 47,518 after synthesis (TAPS = 2) | r18 |
| top size | 13,000 cells planned | 13,695 after synthesis, 23,399 placed (5,979 hold buffers) | r18 |

Run records and the table of runs are in `runs/`. The documents are in
`doc/`: the Walnut-RX specification (function, arithmetic, clocking,
floorplan and RTL freeze), the Walnut-RX interface (ports, registers and their
outcomes), the Design review of the plan, and the Integration notes.

## Open items and known weaknesses

- The top's margins are thin: setup +11.6 ps at SS (the slices' `dec_valid`
  into SRAM 0's write enable, 615 um of nets) and hold +1.6 ps at FF (a scan
  link from `dec_data` into the tap engine). The loop's spine path, from the
  slices' `perr_data` into the four-way sum, has +12.5 ps at SS (r15:
  +62.2 ps) with no spare stage for an arrival register; the record of r18
  gives what would be tried if it failed.
- The top has 5,979 hold buffers (r15: 2,463), a quarter of its placed
  cells. Most delay paths from the slices (SRAM inputs 1,205, tap engine
  inputs 2,306): the slice's timing view carries only its latest delay, so
  the top derates its early delays to 0.80 (the slice's earliest
  clock-to-output is 0.851 of the latest at SS), and the repair after global
  routing gives those paths a 45 ps margin for the capture trees' move in
  routing. Early views per arc and a hold repair on the routed database
  (the electrical ECO already routes incrementally) would give most of them
  back; neither was tried.
- The hand-off timing models carry one table per arc, from the latest
  delay: through walnut_rx's model its port groups read 8 to 49 ps more
  setup slack and 15 to 58 ps more hold slack than flat timing of the same
  files (run h01; the flat session had the functional derates, the model
  session none). The integration notes ask for derated early delays or
  flat timing at the chip level.
- Some nets route far longer than estimated (t9: a scan-enable net at 2.4
  times its estimated wire capacitance, against 1.16 on a sample of 514 east
  strip nets). The electrical ECO repairs them after routing, at the cost of
  a second detailed route of about 24 minutes, since the router works
  through the whole die however few nets changed.
- The strip structures keep stages and wires equal to the taps, but the
  whole tree is about 50 ps deeper than r13's (insertion 402.7 ps against
  351.6 ps), and the block-wide skew is 66.5 ps (r13: 61.5 ps), within
  100 ps.
- The slice has 47,518 cells against the planned 29,000, even with two taps
  (see the Sizes section of the specification). The sign-off limits of the
  slice give 58,000 as its planned size, twice the specification's figure.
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
make handoff                      # after make signoff: build/handoff/LEVEL/ with GDS, LEF, Liberty, netlist, SPEF, SDC
make clock-regions                # insertion and skew per gated region, SS, TT and FF, both modes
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
routes again only the nets that changed. `make signoff` takes about three hours on 15 cores. After a change of the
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
