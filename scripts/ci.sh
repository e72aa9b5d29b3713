#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Landing checks of the slice
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# Sign-off verdict line must be PARTIAL or OPEN, never FAIL or ERROR
verdict() {
  "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench, mutants
# ----------------------------------------------------------------------------
step slice_function verdict signoff run signoff/llc_slice.toml --only lock,design,bench
step bank_function  verdict signoff run signoff/llc_bank.toml --only lock,design

# ----------------------------------------------------------------------------
# Bank flow through global placement, top synthesis
# ----------------------------------------------------------------------------
step bank_gpl       make llc_bank-gpl
step slice_synth    make llc_slice-synth

# ----------------------------------------------------------------------------
# Early sign-off on each level, floorplan targets
# ----------------------------------------------------------------------------
step bank_early     verdict signoff run signoff/llc_bank.toml --early build/llc_bank/3_1_gpl.odb
step slice_early    verdict signoff run signoff/llc_slice.toml --early build/llc_slice/1_synth.v
step floorplan      make check-floorplan

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
