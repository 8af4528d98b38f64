#!/usr/bin/env bash
# Runs each integration step in turn and counts passes and failures
set -u

threads=${THREADS:-8}
passed=0
failed=0
failures=()

run_step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Sources
run_step model make model-check
run_step signoff-sources make signoff-ci THREADS=$threads

# Project simulations and their self-tests
run_step latency make latency
run_step latency-selftest make latency-selftest
run_step xcheck make xcheck
run_step xcheck-selftest make xcheck-selftest

# Release 2.0's flow through placement, on the twice patched sources. Release
# 1.0's placement and its early sign-off moved to make signoff, which builds
# every release.
run_step eco12-sources make eco-eco-sources
run_step synthesis make eco-eco-new-synth THREADS=$threads
run_step equivalence-synth make eco-eco-new-equivalence THREADS=$threads
run_step place make eco-eco-new-place THREADS=$threads
run_step floorplan-targets make eco-eco-new-check-floorplan THREADS=$threads
run_step equivalence-place make eco-eco-new-equivalence-place THREADS=$threads
run_step signoff-early make eco-eco-new-early-place THREADS=$threads
run_step signoff-20-sources make eco-eco-new-signoff-ci SIGNOFF_CI_CHECKS=lock,design,bench THREADS=$threads

# Release 2.1: the thrice patched sources and their sign-off checks. Its
# synthesis, ECO and the reset listing run in make signoff.
run_step eco21-sources make eco-eco-new-eco-sources
run_step signoff-21-sources make eco-eco-new-eco-signoff-ci SIGNOFF_CI_CHECKS=lock,design,bench THREADS=$threads

# Release 1.1: the patched sources, and the bus-reset case on 1.0's and
# 1.1's RTL with its monitor. The sign-off checks of 1.1's sources moved to
# make signoff, where the whole sign-off of 1.1 runs them.
run_step eco-sources make eco-sources
run_step bus-reset-case make bus-reset-case
run_step bus-reset-monitor make bus-reset-monitor
run_step bus-reset-monitor-selftest make bus-reset-monitor-selftest

# Release 1.2: the core_clk stop case on 1.1's and 1.2's RTL. The sign-off
# checks of 1.2's sources moved to make signoff.
run_step core-clk-stop-case make core-clk-stop-case

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
