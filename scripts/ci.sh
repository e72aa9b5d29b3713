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

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage, mutants
# ----------------------------------------------------------------------------
step slice_function signoff run signoff/llc_slice.toml --only lock,design,bench,coverage,mutants
step bank_function  signoff run signoff/llc_bank.toml --only lock,design

# ----------------------------------------------------------------------------
# Bank flow through placement with its checks, top synthesis
# ----------------------------------------------------------------------------
make platform >build/ci/platform.log 2>&1
step bank_place     make llc_bank-place
step slice_synth    make llc_slice-synth

# ----------------------------------------------------------------------------
# Early sign-off on each level
# ----------------------------------------------------------------------------
step bank_early     signoff run signoff/llc_bank.toml --early build/llc_bank/3_place.odb
step slice_early    signoff run signoff/llc_slice.toml --early build/llc_slice/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan and scan targets, each checker also shown failing on a bad input
# ----------------------------------------------------------------------------
step floorplan      make llc_bank-check
step floorplan_bad  make llc_bank-check-bad
step scan_check_bad make llc_bank-check-scan-bad
step scan_shift     make llc_bank-scan-shift SCAN_BANK_STAGE=3_place
step scan_shift_bad make scan-shift-bad
step scan_ports     make llc_bank-scan-ports SCAN_BANK_STAGE=3_place
step scan_ports_bad make scan-ports-bad
step xcheck         make xcheck
step xcheck_bad     make xcheck-bad
step flat_bad       make flat-timing-bad flat-levels-bad flat-budgets-bad
step liberty_bad    make timing-liberty-bad
step access_bad     make access-bad

# ----------------------------------------------------------------------------
# Documents build without warnings
# ----------------------------------------------------------------------------
docs() {
  local file
  for file in doc/*.rst runs/*.rst README.rst; do
    [ -f "$file" ] || continue
    python3 -m docutils --halt=2 --report=2 "$file" /dev/null || return 1
  done
}
step docs docs

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
