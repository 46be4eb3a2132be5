#!/usr/bin/env bash
# Landing checks: function at both levels, the bank's flow through placement, early sign-off
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
jobs=${CI_THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Reference model
step model python3 model/test_model.py

# Bench, coverage and mutants at both levels
# Mutants are drawn at the slice, over the bank's modules too, so the bank runs without them
step bank-function signoff run signoff/slc_bank.toml -j "$jobs" --only lock,design,bench,coverage --out build/ci/bank_function
step slice-function signoff run signoff/slc_slice.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/slice_function

# Bank with twelve ways against its victim choice, and the same bench on a bad case
step bank-twelve-ways make ways-sim ways-sim-bad

# Bank through global placement, floorplan check, equivalence of the placed netlist
step bank-flow make ci-flow THREADS="$jobs"

# Constraints and taps before routing
step bank-early signoff run signoff/slc_bank.toml -j "$jobs" --early build/slc_bank/place.def --out build/ci/bank_early
# The top is built on views of the placed bank here, since CI does not route
step bank-views make slc_bank-abstract THREADS="$jobs" ABSTRACT_FROM=place
step slice-synth make slc_slice-synth THREADS="$jobs" ABSTRACT_FROM=place
step slice-early signoff run signoff/slc_slice.toml -j "$jobs" --early build/slc_slice/synth/slc_slice.v --out build/ci/slice_early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
