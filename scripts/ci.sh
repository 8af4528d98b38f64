#!/usr/bin/env bash
# Runs the integration steps in lanes side by side and counts passes and failures
set -u

threads=${THREADS:-8}
log_dir=build/ci
order=()

rm -rf "$log_dir"
mkdir -p "$log_dir"
ci_start=$SECONDS

# One step: its log and result go to files, printed in order at the end
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  {
    echo "=== $name: $*"
    "$@"
  } > "$log_dir/$name.log" 2>&1
  local status=$?
  echo "$status $((start - ci_start)) $((SECONDS - start))" > "$log_dir/$name.result"
}

step_names() {
  order+=("$@")
}

# Patched copies first
# Every lane below reads them, and a copy is written by one make only.
step_names eco-sources eco12-sources eco21-sources eco22-sources
run_step eco-sources make eco-sources
run_step eco12-sources make eco-eco-sources
run_step eco21-sources make eco-eco-new-eco-sources
run_step eco22-sources make eco-eco-new-eco-eco-sources

# Release 1.0's sources with mutants and coverage
step_names signoff-sources
lane_sources() {
  run_step signoff-sources make signoff-ci THREADS=$threads
}

# Release 2.0's flow through placement, on the twice patched sources
# The early sign-off and the placed netlist's proof both wait for placement.
step_names synthesis equivalence-synth place floorplan-targets equivalence-place signoff-early
lane_flow() {
  run_step synthesis make eco-eco-new-synth THREADS=$threads
  run_step equivalence-synth make eco-eco-new-equivalence THREADS=$threads &
  {
    run_step place make eco-eco-new-place THREADS=$threads
    run_step floorplan-targets make eco-eco-new-check-floorplan THREADS=$threads
    run_step equivalence-place make eco-eco-new-equivalence-place THREADS=$threads &
    run_step signoff-early make eco-eco-new-early-place THREADS=$threads
    wait
  } &
  wait
}

# Sign-off checks of the sources of releases 2.0, 2.1 and 2.2, and where
# 2.2's resets reach logic untimed, with its self-test on 2.1's netlist
step_names signoff-20-sources signoff-21-sources signoff-22-sources reset-clears-22 synthesis-21 reset-clears-selftest
lane_release_20() {
  run_step signoff-20-sources make eco-eco-new-signoff-ci SIGNOFF_CI_CHECKS=lock,design,bench THREADS=$threads
}

lane_release_21() {
  run_step signoff-21-sources make eco-eco-new-eco-signoff-ci SIGNOFF_CI_CHECKS=lock,design,bench THREADS=$threads
}

lane_release_22() {
  run_step signoff-22-sources make eco-eco-new-eco-eco-signoff-ci SIGNOFF_CI_CHECKS=lock,design,bench THREADS=$threads
  run_step reset-clears-22 make eco-eco-new-eco-eco-reset-clears THREADS=$threads
  run_step synthesis-21 make eco-eco-new-eco-synth THREADS=$threads
  run_step reset-clears-selftest make eco-eco-new-eco-eco-reset-clears-selftest THREADS=$threads
}

# Model, project simulations, the failing cases of 1.1 and 1.2, the review
# cases of 2.1 on 2.2's sources and 2.2's own bench tests
step_names model latency latency-selftest xcheck xcheck-selftest bus-reset-case bus-reset-monitor \
  bus-reset-monitor-selftest core-clk-stop-case review-cases-22 release-tests-22
lane_simulations() {
  run_step model make model-check
  run_step latency make latency
  run_step latency-selftest make latency-selftest
  run_step xcheck make xcheck
  run_step xcheck-selftest make xcheck-selftest
  run_step bus-reset-case make bus-reset-case
  run_step bus-reset-monitor make bus-reset-monitor
  run_step bus-reset-monitor-selftest make bus-reset-monitor-selftest
  run_step core-clk-stop-case make core-clk-stop-case
  run_step review-cases-22 make -k review-cases-22
  run_step release-tests-22 make -k release-tests-22
}

lane_sources &
lane_flow &
lane_release_20 &
lane_release_21 &
lane_release_22 &
lane_simulations &
wait

# Logs and results in order
passed=0
failed=0
failures=()
for name in "${order[@]}"; do
  cat "$log_dir/$name.log"
  if [ ! -f "$log_dir/$name.result" ]; then
    echo "=== $name: FAILED, no result"
    failed=$((failed + 1))
    failures+=("$name")
    continue
  fi
  read -r status offset duration < "$log_dir/$name.result"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed in $duration s, started at $offset s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $duration s, started at $offset s"
  fi
done

echo "step times (s):"
for name in "${order[@]}"; do
  [ -f "$log_dir/$name.result" ] && printf '  %-28s %5s from %5s\n' "$name" \
    "$(cut -d' ' -f3 "$log_dir/$name.result")" "$(cut -d' ' -f2 "$log_dir/$name.result")"
done
echo "wall time: $((SECONDS - ci_start)) s"

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
