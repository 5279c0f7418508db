#!/usr/bin/env bash
# Equivalence of the working slice with release 1.2, and the variants that must fail
set -u
cd "$(dirname "$0")"
out=../../build/equivalence
mkdir -p "$out"
for tool in sby yosys yosys-smtbmc yices-smt2; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; echo "EQUIVALENCE FAIL"; exit 1; }
done
[ -f release_1_2/release_walnut_slice.v ] || { echo "missing release_1_2, see reference.sh"; echo "EQUIVALENCE FAIL"; exit 1; }

# Each run may take up to limit seconds, and jobs of them run at once
limit=${EQUIVALENCE_LIMIT:-3600}
jobs=${EQUIVALENCE_JOBS:-4}

# sby file, task and the status it must end with, the longest runs first
expected=(
    ffe x_im PASS
    ffe y_im PASS
    ffe x_re PASS
    ffe y_re PASS
    slice proof PASS
    gradient rotate PASS
    gradient correlate PASS
    rotator proof PASS
    lemmas tree_ffe PASS
    lemmas tree_rotator PASS
    lemmas tree_rotate_back PASS
    lemmas booth_ffe_17 PASS
    lemmas booth_ffe_19 PASS
    lemmas booth_rotator_19 PASS
    lemmas booth_rotator_20 PASS
    lemmas booth_rotate_back_15 PASS
    lemmas booth_rotate_back_16 PASS
    lemmas booth_correlation_13 PASS
    lemmas booth_correlation_14 PASS
    ffe x_re_sanity FAIL
    ffe x_im_sanity FAIL
    ffe y_re_sanity FAIL
    ffe y_im_sanity FAIL
    slice sanity FAIL
    gradient rotate_sanity FAIL
    gradient correlate_sanity FAIL
    rotator sanity FAIL
    lemmas tree_sanity FAIL
    lemmas booth_sanity FAIL
)

for ((index = 0; index < ${#expected[@]}; index += 3)); do
    name=${expected[index]}_${expected[index + 1]}
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    (
        timeout -k 60 "$limit" sby -f -d "$out/$name" "${expected[index]}.sby" "${expected[index + 1]}" \
            > "$out/$name.log" 2>&1
        echo $? > "$out/$name.status"
    ) &
done
wait

failed=0
for ((index = 0; index < ${#expected[@]}; index += 3)); do
    name=${expected[index]}_${expected[index + 1]}
    want=${expected[index + 2]}
    got=$(grep -aoE 'DONE \((PASS|FAIL|UNKNOWN|ERROR)' "$out/$name.log" | tail -1 | awk -F'(' '{print $2}')
    [ "$(cat "$out/$name.status" 2> /dev/null)" = 124 ] && got="time-out after $limit s"
    seconds=$(grep -aoE 'Elapsed clock time \[H:MM:SS \(secs\)\]: [0-9:]+ \([0-9]+\)' "$out/$name.log" \
        | tail -1 | sed -E 's/.*\(([0-9]+)\)$/\1/')
    if [ "$got" = "$want" ]; then
        echo "ok    ${expected[index]} ${expected[index + 1]}: $got as expected (${seconds:-?} s)"
    else
        echo "MISS  ${expected[index]} ${expected[index + 1]}: ${got:-no verdict}, expected $want (log: $out/$name.log)"
        failed=$((failed + 1))
    fi
done
[ $failed = 0 ] && echo "EQUIVALENCE PASS" || { echo "EQUIVALENCE FAIL"; exit 1; }
