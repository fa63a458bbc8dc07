#!/usr/bin/env bash
# Runs every CI step, the slow ones side by side, and prints one closing count
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
bench_checks=${BENCH_CHECKS:-lock,design,bench,coverage,mutants}

# STEPS
model_tests() {
    python3 -m pytest -q model/tests
}

cases_current() {
    python3 -m model.gen_cases
    git diff --exit-code --stat -- tests/cases && test -z "$(git status --porcelain -- tests/cases)"
}

bench_ttd_part() {
    signoff run signoff/ttd_part.toml --only "$bench_checks" --out "$out/signoff_ttd_part" -j 4
}

bench_mesquite_ttd() {
    signoff run signoff/mesquite_ttd.toml --only "$bench_checks" --out "$out/signoff_mesquite_ttd" -j 4
}

place_partition() {
    make ci-place
}

four_state() {
    scripts/four_state.sh && ! scripts/four_state.sh --fault
}

floorplan_fault() {
    make check-floorplan-fault
}

early() {
    make early
}

# RUN
declare -A status
for name in model_tests cases_current; do
    $name > "$out/$name.log" 2>&1
    status[$name]=$?
done

declare -A pids
for name in bench_ttd_part bench_mesquite_ttd place_partition four_state; do
    $name > "$out/$name.log" 2>&1 &
    pids[$name]=$!
done
for name in "${!pids[@]}"; do
    wait "${pids[$name]}"
    status[$name]=$?
done

# These read the placed partition
for name in floorplan_fault early; do
    $name > "$out/$name.log" 2>&1
    status[$name]=$?
done

# REPORT
passed=0
failed=0
for name in model_tests cases_current bench_ttd_part bench_mesquite_ttd place_partition four_state floorplan_fault early; do
    if [ "${status[$name]}" -eq 0 ]; then
        passed=$((passed + 1))
        echo "pass  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (log: $out/$name.log)"
        tail -n 30 "$out/$name.log"
    fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
