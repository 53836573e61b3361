#!/bin/sh
# Run one model, or one broken variant of it that must fail with the given message
set -eu

model=$1
fault=${2:-0}
expect=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/murphi}
threads=${THREADS:-2}
limit=${LIMIT:-300}

command -v rumur >/dev/null || { echo "rumur not installed (apt package rumur)"; exit 1; }
mkdir -p "$build"

name=$model
if [ "$fault" != 0 ]; then
  name=$model-fault$fault
fi

# variant source
sed "s/^\(  FAULT *: *\)0;/\1$fault;/" "$here/$model.m" > "$build/$name.m"
grep -q "^  FAULT *: *$fault;" "$build/$name.m" || { echo "$name: FAULT constant not found"; exit 1; }

# verifier
rumur --quiet --threads "$threads" --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# check
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
if [ "$status" = 124 ]; then
  echo "$name: did not finish in $limit s"
  exit 1
fi

summary=$(grep -E "states, .* rules fired" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
if [ -z "$expect" ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: pass, $summary"
    exit 0
  fi
  grep -A3 "error trace for" "$build/$name.log" || tail -20 "$build/$name.log"
  echo "$name: FAIL, trace in $build/$name.log"
  exit 1
fi

# a broken variant passes this check only by failing with its own message
if [ "$status" != 0 ] && grep -A3 "error trace for\|violated" "$build/$name.log" | grep -q "$expect"; then
  echo "$name: counterexample found as expected ($expect), $summary"
  exit 0
fi
echo "$name: expected counterexample \"$expect\" not found, see $build/$name.log"
exit 1
