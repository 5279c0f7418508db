# Walnut-RX

Walnut-RX is the dual-polarization duobinary receiver block of an 800G O-band
coherent-lite DSP, in ASAP7. In every cycle of dsp_clk (1.0625 GHz) it takes 8
symbols of 6-bit I and Q samples per polarization, equalizes them with a 2x2
butterfly FFE adapted by LMS to a 1+D target, removes the carrier phase,
slices and decodes the precoded duobinary, and delivers 32 bits. It is built
as a top, `walnut_rx`, over four copies of one hardened partition,
`walnut_slice`, with four 256x64 capture SRAMs and AXI4-Lite registers.

<img src="runs/r05_walnut_rx_placed.png" width="260" alt="walnut_rx after placement, run r05">

*walnut_rx after placement (run r05): the four slices in a column, slice 0 at
the south, and the SRAMs in the east strip.*

## Status

The design is **not signed off**. Both levels are placed at 941 ps on the
planned floorplan and meet setup at the slow corner after placement, the
testbench passes on the RTL with its mutants at both levels, and the
constraints pass the early sign-off checks. The slice has been taken through
its clock tree and routing to GDS once (run r06), where it misses setup by
2.7 ps and the slew limit on one net, and its sign-off run has not finished.
The top's clock tree and routing are not done, and RTL freeze has not been
declared.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (sustained workload) | 32 bits per cycle | 32.00 | s05, a86c5ab |
| latency, adc_data to dec_data | fixed, 11 cycles | 11, checked in every bench run | s05, a86c5ab |
| mutants caught | 85% of all, 70% of control | pass at both levels | s05, s06, a86c5ab |
| setup at SS after placement (dsp_clk 941 ps) | WNS no worse than -47 ps | slice +4.5 ps, top +8.4 ps | r05, 579ec59 |
| slice utilization | 62% | 62.3% at floorplan, 66.9% placed | r05, 579ec59 |
| channels between slices | at most 12 um | 10.0 um | r05, 579ec59 |
| SLVT share | at most 32% per level | slice 0.6%, top 0.0% (placed) | r05, 579ec59 |
| slice size | 29,000 cells planned | 47,518 after synthesis (TAPS = 2) | r05, 579ec59 |
| top size | 13,000 cells planned | 13,695 after synthesis | r05, 579ec59 |
| dsp_clk insertion delay | at most 595 ps | inside the slice 154 to 192 ps at SS (250 budgeted); top not built | r06 |
| setup and hold after routing, slice | no violation | setup -2.7 ps at SS, hold +1.7 ps at FF (functional mode) | r06 |
| skew in a slice, block-wide, slice pins | 80, 100, 20 ps | 38 ps in the slice at SS; block-wide not built | r06 |
| cfg_clk insertion and skew to dsp_clk | same limits | not built yet | |
| clock-gate enables at SS and FF | no violation | not built yet | |
| idle power, all regional gates closed | at most 15% of full load | not measured yet | |
| static IR drop | 2.5% top, 0.5% slice | not run yet | |

Run records and the table of runs are in `runs/`. The documents are in
`doc/`: the Walnut-RX specification (function, arithmetic, clocking and
floorplan), the Walnut-RX interface (ports, registers and their outcomes),
the Design review of the plan, and the Integration notes.

## Open items and known weaknesses

- The top's clock tree, routing and GDS and a finished sign-off run at either
  level are not done, so block-wide skew, idle power, IR drop and DRC are not
  measured yet. The routed slice misses setup by 2.7 ps and the slew limit on
  one net driving 55 loads, has no buffers on 50 ports, and misses hold in the
  shift mode from scan_in[0] (run r06).
- The slice has 47,518 cells against the planned 29,000, even with two taps
  (see the Sizes section of the specification). The sign-off limits of the
  slice give 58,000 as its planned size, twice the specification's figure.
- The carrier loop's spine path, from the slices' ``perr_data`` into the
  four-way sum, has 8.4 ps of setup slack after placement with ideal clocks,
  and the loop has no spare stage for an arrival register there.
- Hold is not repaired yet. Before the clock tree the slice shows -7.1 ps from
  ``smp_data`` into its first registers.
- The slice's Liberty and LEF views come from the placed database with ideal
  clocks, so the top is timed against an untimed clock path of the slice.
- In the shift mode OpenSTA passes no clock edge through a clock gate whose
  test enable is held at 1, so the flow's own check of the top runs the
  functional mode only.
- The bump positions in the top's sign-off configuration were computed for an
  outline of 211.1 by 316.7 um and must be recomputed for the current one.
- Five mutants survive the two levels' draws, each explained in the record of
  the mutation runs. Four cannot be reached from the block's ports. The fifth
  (the rotator's low saturation) needs a stronger input step than any case has.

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
lock,design,bench,mutants` at both levels, a four-state reset check of the
control outputs in Icarus (`tests/xcheck/run.sh`), the slice flow through global
placement with its design and floorplan checks, the top's synthesis, and
`signoff run --early` on each level, and closes with a line `N passed, N
failed`.

## Building

```
make place-slice     # synthesis, floorplan, power grid, placement of walnut_slice
make place-top       # the same for walnut_rx, with the slice's views
```

Results go to `build/walnut_slice/` and `build/walnut_rx/`. The reference
model and its stimulus are rebuilt with `python3 model/gen_cases.py`, which
writes `tests/cases/`.

Every simulation uses the project's own model of the SRAM macro,
`tb/fakeram_256x64.v`, because the kit's behavioural model ORs each write into
the old word. The SRAM's Liberty view is typical-only, so figures that rest on
it are estimates.
