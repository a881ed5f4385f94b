#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Lane word counter against a 32-bit reference, both revisions, and two
# broken copies that the bench must reject
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

work=${WORK:-build/word_counter}
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# One simulation of a copy of lane_status; expected is PASS or FAIL
simulate() {
    local name=$1 source=$2 expected=$3 defines=$4
    local dir=$work/$name
    mkdir -p "$dir"
    local verdict
    if ! iverilog -g2012 $defines -o "$dir/sim" tests/word_counter/word_counter_tb.sv "$source" \
            > "$dir/build.log" 2>&1; then
        verdict="no build (see $dir/build.log)"
    else
        timeout 600 vvp -n "$dir/sim" > "$dir/sim.log" 2>&1
        verdict=$(grep -Eo '^TEST (PASS|FAIL)' "$dir/sim.log" | tail -n 1 | cut -d' ' -f2)
        [ -n "$verdict" ] || verdict="no verdict (see $dir/sim.log)"
    fi
    if [ "$verdict" = "$expected" ]; then
        passed=$((passed + 1))
        echo "PASS  $name: $verdict, $(grep -E 'edges compared' "$dir/sim.log")"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: $verdict, expected $expected"
    fi
}

# A copy of the block with one edit, which the bench must reject
broken() {
    local name=$1 pattern=$2 replacement=$3
    local copy=$work/$name.sv
    sed "s/$pattern/$replacement/" rtl/lane/lane_status.sv > "$copy"
    if cmp -s "$copy" rtl/lane/lane_status.sv; then
        failed=$((failed + 1))
        echo "FAIL  $name: the edit matches nothing"
        return
    fi
    simulate "$name" "$copy" FAIL ""
}

simulate base rtl/lane/lane_status.sv PASS ""
simulate final rtl/lane/lane_status.sv PASS "-DREVISION_FINAL"
broken carry_one_early "16'hfffe" "16'hfffd"
broken carry_never "16'(word_low_ones)" "16'd0"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
