#!/bin/bash
# the continuous-integration checks, each one a make target or a sign-off run
set -u
cd "$(dirname "$0")/.."
mkdir -p build/check

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/check/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# sign-off prints its verdict last; OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_step() {
  local name=$1
  local config=$2
  shift 2
  step "$name" signoff run "$config" --out "build/check/$name" "$@"
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^figures' "build/check/$name.log" | sed 's/^/      /'
}

step model-cases make model
step unit-benches make units
step reset-x make reset-x
signoff_step function-mxu signoff/mxu.toml --only lock,design,bench,coverage,mutants -j 8
signoff_step function-mxu_tile signoff/mxu_tile.toml --only lock,design,bench,coverage -j 8
step st-error-mutants make st-error-mutants
step unit-mutants make unit-mutants
step tile-place make tile-place
step tile-equivalence make tile-equivalence
step floorplan-rules-tile make check-floorplan-tile
step synth-top make synth-top
signoff_step early-mxu_tile signoff/mxu_tile.toml --early build/tile/place/mxu_tile.def -j 8
signoff_step early-mxu signoff/mxu.toml --early build/top/synth/mxu.v -j 8

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
