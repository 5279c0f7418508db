#!/usr/bin/env bash
# Checks run on every landing, counted into one closing line
cd "$(dirname "$0")/.."

passed=0
failed=0
logs=build/ci
mkdir -p "$logs"

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (log: $logs/$name.log)"
        tail -20 "$logs/$name.log"
    fi
}

# Sign-off of the sources, beside the slice flow
# The bench, its mutants and the flow share the 15 cores: 8 for the flow,
# 3 for each level's sign-off run.
signoff run signoff/walnut_rx.toml --only lock,design,bench,coverage,mutants -j 3 -D slice_views=build/walnut_slice \
    --out build/signoff/ci-walnut_rx > "$logs/signoff-walnut_rx.log" 2>&1 &
rx_job=$!
signoff run signoff/walnut_slice.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci-walnut_slice > "$logs/signoff-walnut_slice.log" 2>&1 &
slice_job=$!

# Proofs that the mutant survivors change nothing at the ports, and the
# variants that must fail (one core, beside the rest)
bash tests/formal/run.sh > "$logs/formal.log" 2>&1 &
formal_job=$!

# Four-state reset check of the control outputs
bash tests/xcheck/run.sh > "$logs/xcheck.log" 2>&1
record xcheck $?

# The clock path rule of the own clock checks, on good and bad made-up paths
tclsh targets/clock_paths_test.tcl > "$logs/clock-path-rule.log" 2>&1
record clock-path-rule $?

# Slice through global placement, with its design and floorplan checks
make ci-flow > "$logs/flow-slice.log" 2>&1
record flow-slice $?

# The rail via check on the slice's grid, and on a copy with one rail's vias removed
GRID=build/walnut_slice/pdn.odb openroad -no_init -no_splash -exit tests/rail_vias_test.tcl > "$logs/rail-vias.log" 2>&1
record rail-vias $?

# Top synthesis, which needs the slice's views
make synth-top > "$logs/flow-top-synth.log" 2>&1
record flow-top-synth $?

# Formal equivalence of the slice and its rewritten units with release 1.2
make equivalence > "$logs/equivalence.log" 2>&1
record equivalence $?

# Constraints and taps before routing
signoff run signoff/walnut_slice.toml --early build/walnut_slice/global_place.odb -j 4 \
    --out build/signoff/ci-early-walnut_slice > "$logs/early-walnut_slice.log" 2>&1
record early-walnut_slice $?
signoff run signoff/walnut_rx.toml --early build/walnut_rx/synth.v -j 4 -D slice_views=build/walnut_slice \
    --out build/signoff/ci-early-walnut_rx > "$logs/early-walnut_rx.log" 2>&1
record early-walnut_rx $?

wait "$rx_job"
record signoff-walnut_rx $?

# Release 1.2's patched copy of the sources, and its configuration's lock,
# design and bench checks
make eco-source > "$logs/eco-source.log" 2>&1
record eco-source $?
signoff run signoff/walnut_rx_eco.toml --only lock,design,bench -j 3 -D slice_views=build/walnut_slice \
    --out build/signoff/ci-walnut_rx_eco > "$logs/signoff-walnut_rx_eco.log" 2>&1
record signoff-walnut_rx_eco $?
wait "$slice_job"
record signoff-walnut_slice $?
wait "$formal_job"
record formal $?

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
