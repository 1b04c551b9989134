#!/usr/bin/env bash
# Continuous integration checks
set -euo pipefail

passed=0
failed=0
failures=()

# Run one named step and keep going, so that every failure is listed
step() {
  local name="$1"
  shift
  echo "ci: === $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Check that a sign-off run ended with an accepted verdict
verdict() {
  local log="$1"
  tail -n 1 "$log" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"
}

signoff_step() {
  local log="$1"
  shift
  signoff run "$@" 2>&1 | tee "$log"
  verdict "$log"
}

mkdir -p build/ci

step "model and script tests" python3 -m pytest -q tests
step "crossing and reset bounds at 6.25 and 7.27 ns" make bounds-check
step "regional clock gates" make gate-check
step "bench of epc_top at 6.25 ns" signoff_step build/ci/bench_top_160.log signoff/epc_top_160.toml --only lock,design,bench,coverage,mutants --out build/signoff/epc_top_160.ci
step "bench of epc_pin at 6.25 ns" signoff_step build/ci/bench_pin_160.log signoff/epc_pin_160.toml --only lock,design,bench,mutants --out build/signoff/epc_pin_160.ci
step "bench of epc_top at 7.27 ns" signoff_step build/ci/bench_top.log signoff/epc_top.toml --only lock,design,bench --out build/signoff/epc_top.ci
step "bench of epc_pin at 7.27 ns" signoff_step build/ci/bench_pin.log signoff/epc_pin.toml --only lock,design,bench --out build/signoff/epc_pin.ci
step "epc_pin through global placement at 6.25 ns" make pin-place
step "equivalence of the placed epc_pin" make eq-pin-placed
step "floorplan and scan targets of epc_pin" make pin-check
step "reset safety of epc_pin" make reset-safety-pin
step "early sign-off of epc_pin at 6.25 ns" signoff_step build/ci/early_pin_160.log signoff/epc_pin_160.toml --early build/pin/results/ihp-sg13g2/epc_pin/base/3_place.def --out build/signoff/epc_pin_160.early
step "early sign-off of epc_pin at 7.27 ns" signoff_step build/ci/early_pin.log signoff/epc_pin.toml --early build/pin/results/ihp-sg13g2/epc_pin/base/3_place.def --out build/signoff/epc_pin.early
step "synthesis of epc_top" make synth-top
step "reset safety of epc_top" make reset-safety-top
step "gated share" make gated-share
step "early sign-off of epc_top at 6.25 ns" signoff_step build/ci/early_top_160.log signoff/epc_top_160.toml --early build/synth/epc_top/epc_top.v --out build/signoff/epc_top_160.early
step "early sign-off of epc_top at 7.27 ns" signoff_step build/ci/early_top.log signoff/epc_top.toml --early build/synth/epc_top/epc_top.v --out build/signoff/epc_top.early

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  printf 'ci: failed step: %s\n' "${failures[@]}"
  exit 1
fi
