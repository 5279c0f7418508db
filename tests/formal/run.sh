#!/usr/bin/env bash
# Proofs that the mutant survivors of releases 1.2 and 2.0 change nothing
# at walnut_rx's ports (record "Mutant survivors"), the io region's reset
# rule, and the variants that must fail
set -u
cd "$(dirname "$0")"
out=../../build/formal
mkdir -p "$out"
command -v sby > /dev/null || { echo "missing tool: sby"; echo "FORMAL FAIL"; exit 1; }

# name and the status it must end with
expected=(proof_sram PASS proof_taps PASS proof_taps_101 PASS proof_io PASS
    taps3_base PASS sanity_sram FAIL stretch_sram FAIL sanity_taps FAIL taps3_run FAIL taps3_run_101 FAIL
    proof_io_109 FAIL)
failed=0
for ((index = 0; index < ${#expected[@]}; index += 2)); do
    name=${expected[index]}
    want=${expected[index + 1]}
    sby -f -d "$out/$name" "$name.sby" > "$out/$name.log" 2>&1
    got=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR)' "$out/$name.log" | tail -1 | awk -F'(' '{print $2}')
    if [ "$got" = "$want" ]; then
        echo "ok    $name: $got as expected"
    else
        echo "MISS  $name: ${got:-no verdict}, expected $want (log: $out/$name.log)"
        failed=$((failed + 1))
    fi
done
[ $failed = 0 ] && echo "FORMAL PASS" || { echo "FORMAL FAIL"; exit 1; }
