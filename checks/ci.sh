#!/usr/bin/env bash
# Landing checks: function, flow through global placement, equivalence, early sign-off, floorplan targets
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
threads=${CI_THREADS:-8}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# signoff prints SIGNOFF PARTIAL for --only and --early; anything else is a failure
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q "SIGNOFF PARTIAL"
}

mkdir -p build/ci

step model-test python3 model/test_model.py
step tech make tech
step function signoff_partial build/ci/function.log signoff/cabac_dec.toml -j "$threads" \
  --only lock,design,bench,mutants --out build/ci/signoff-function
step flow make NUM_THREADS="$threads" global_place
step flow-check make flow-check
step equivalence make equivalence
step early signoff_partial build/ci/early.log signoff/cabac_dec.toml -j "$threads" \
  --early build/flow/global_place/cabac_dec.def --out build/ci/signoff-early

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
