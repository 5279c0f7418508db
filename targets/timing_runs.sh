#!/bin/bash
# OpenSTA sessions of the flat timing (flat) or the clock targets (clock), and their results
set -u
cd "$(dirname "$0")/.."

what=${1:-}
out=${OUT_DIR:-build/targets}
export OUT_DIR=$out
mkdir -p "$out"

# One corner a session, since OpenSTA mixes generated clocks and views when
# several corners are loaded. Four sessions at most run at once, on one thread
# each.
case $what in
    flat)
        sessions=()
        for mode in func shift; do
            for corner in SS TT FF; do
                sessions+=("flat_${mode}_$corner targets/flat_timing.tcl 1 MODE=$mode CORNER=$corner")
            done
        done
        required=(flat_setup flat_hold flat_unclocked flat_parasitics flat_constraints)
        ;;
    clock)
        sessions=("clock_targets_SS targets/clock_targets.tcl 4" "clock_targets_FF targets/clock_targets.tcl 4 CORNER=FF")
        required=(clocked_registers sram_clocks clock_paths insertion_dsp_clk insertion_cfg_clk skew_dsp_clk skew_cfg_clk
            skew_slice0 skew_slice1 skew_slice2 skew_slice3 slice_gates slice_pin_skew crossing_skew
            insertion_slice0 insertion_slice1 insertion_slice2 insertion_slice3 insertion_io insertion_loop
            insertion_capture insertion_always_on)
        ;;
    *)
        echo "usage: $0 flat|clock" >&2
        exit 2
        ;;
esac

run_session() {
    local name=$1 script=$2 threads=$3
    shift 3
    rm -f "$out/$name.txt" "$out/$name.rc"
    env "$@" sta -no_init -no_splash -exit -threads "$threads" "$script" > "$out/$name.log" 2>&1
    echo $? > "$out/$name.rc"
}

for session in "${sessions[@]}"; do
    while (( $(jobs -rp | wc -l) >= 4 )); do
        wait -n
    done
    run_session $session &
done
wait

# Results
# A session that left no summary, exited with an error, or lacks a result
# line that it owes has failed, whatever its other lines say.
summary=$out/flat_timing.txt
[ "$what" = clock ] && summary=$out/clock_targets.txt
: > "$summary"
for session in "${sessions[@]}"; do
    read -r name script threads settings <<< "$session"
    suffix=${name#flat}
    [ "$what" = clock ] && suffix=
    rc=$(cat "$out/$name.rc" 2>/dev/null || echo none)
    if [ ! -s "$out/$name.txt" ]; then
        echo "FAIL ${name}_run none (no summary, exit code $rc, see $out/$name.log)" >> "$summary"
        continue
    fi
    lines=$(grep -E '^(PASS|FAIL) ' "$out/$name.txt")
    [ -n "$lines" ] && echo "$lines" >> "$summary"
    if [ "$rc" != 0 ] && ! grep -q '^FAIL ' <<< "$lines"; then
        echo "FAIL ${name}_run none (exit code $rc with no failed target)" >> "$summary"
    fi
    owed=("${required[@]}")
    [ "$name" = clock_targets_FF ] && owed=(flat_parasitics_func_FF flat_constraints_func_FF)
    for key in "${owed[@]}"; do
        if ! grep -qE "^(PASS|FAIL) $key$suffix " <<< "$lines"; then
            echo "FAIL $key$suffix none (missing from $out/$name.txt)" >> "$summary"
        fi
    done
done

cat "$summary"
passed=$(grep -c '^PASS ' "$summary")
failed=$(grep -c '^FAIL ' "$summary")
echo "$what: $passed passed, $failed failed ($summary)"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
