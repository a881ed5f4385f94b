#!/usr/bin/env bash
# ==============================================================================
# ci.sh
# Landing checks: function, constraints and the placed lane
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
revision=${revision:-base}
threads=${THREADS:-8}
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
failures=()

# ------------------------------------------------------------------------------
# Step results
# ------------------------------------------------------------------------------

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name (log: $logs/$name.log)"
        tail -n 25 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off verdict of OPEN or PARTIAL exits 0, FAIL and ERROR do not.
signoff_step() {
    local name=$1
    shift
    signoff run "$@" > "$logs/$name.log" 2>&1
    local status=$?
    if ! tail -n 1 "$logs/$name.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'; then
        status=1
    fi
    return $status
}

# ------------------------------------------------------------------------------
# Model and vectors
# ------------------------------------------------------------------------------

python3 model/test_model.py > "$logs/model_selftest.log" 2>&1
record model_selftest $?

python3 model/generate_cases.py > "$logs/vectors_rebuilt.log" 2>&1 \
    && git diff --exit-code --stat -- tests/cases >> "$logs/vectors_rebuilt.log" 2>&1 \
    && [ -z "$(git status --porcelain -- tests/cases)" ]
record vectors_rebuilt $?

bash tests/error_flag/run.sh > "$logs/error_flag_proof.log" 2>&1
record error_flag_proof $?
bash tests/word_counter/run.sh > "$logs/word_counter.log" 2>&1
record word_counter $?
bash tests/view_margins/run.sh > "$logs/view_margins.log" 2>&1
record view_margins $?

# ------------------------------------------------------------------------------
# Physical flow through placement, in the background
# ------------------------------------------------------------------------------

(
    make revision="$revision" THREADS="$threads" VIEW_STAGE=4_place lane-report lane-views > "$logs/lane_flow.log" 2>&1
) &
flow_job=$!

# ------------------------------------------------------------------------------
# Function checks at both levels
# ------------------------------------------------------------------------------

signoff_step lane_function signoff/lane.toml --only lock,design,bench,coverage,mutants -j 3 &
lane_job=$!
signoff_step top_function signoff/top.toml --only lock,design,bench,coverage,mutants -j 3 &
top_job=$!

wait $lane_job
record lane_function $?
wait $top_job
record top_function $?

# The final revision's bench at both levels
signoff_step lane_bench_final signoff/lane.toml -D revision=final --only lock,design,bench -j 3 \
    --out build/signoff-ci/lane-final &
lane_job=$!
signoff_step top_bench_final signoff/top.toml -D revision=final --only lock,design,bench -j 3 \
    --out build/signoff-ci/top-final &
top_job=$!
wait $lane_job
record lane_bench_final $?
wait $top_job
record top_bench_final $?

# ------------------------------------------------------------------------------
# Placed lane, its constraints and the floorplan targets
# ------------------------------------------------------------------------------

wait $flow_job
record lane_flow $?

lane_dir=build/$revision/lane
signoff_step lane_early signoff/lane.toml --early "$lane_dir/4_place.odb"
record lane_early $?

python3 scripts/check_floorplan.py --level lane --revision "$revision" "$lane_dir/4_place.def" \
    > "$logs/lane_floorplan.log" 2>&1
record lane_floorplan $?

# The floorplan check must reject a layout whose ADC pin has left the south edge
python3 scripts/check_floorplan.py --level lane --revision "$revision" --self-test "$lane_dir/4_place.def" \
    > "$logs/floorplan_rejects.log" 2>&1
record floorplan_rejects $?

# ------------------------------------------------------------------------------
# Top constraints on its synthesized netlist
# ------------------------------------------------------------------------------

make revision="$revision" THREADS="$threads" VIEW_STAGE=4_place top-synth > "$logs/top_synth.log" 2>&1
record top_synth $?

signoff_step top_early signoff/top.toml --early "build/$revision/top/1_synth.v"
record top_early $?

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
