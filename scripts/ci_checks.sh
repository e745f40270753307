#!/usr/bin/env bash
# Checks of every landing, one line each, then the count of passed and failed checks
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)" > "$logs/$name.result"
  else
    {
      echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
      tail -n 20 "$logs/$name.log" | sed 's/^/      /'
    } > "$logs/$name.result"
    return 1
  fi
}

# The checks run in two lanes side by side, the simulations in one and the layout in the other,
# so that the mutant run, the longest step, is not waited for. Each lane keeps going after a failure.
# Together they use about 12 of the machine's threads.

# Function: lock, design and testbench at both levels, and coverage at the top, whose design
# holds the RTL of both levels. The mutants are drawn at the top too, over every module, with every
# bank copy tested.
function_lane() {
  check top-function signoff run signoff/gather_cache.toml --only lock,design,bench,coverage -j 4 --out $logs/top_function
  check bank-function signoff run signoff/cache_bank.toml --only lock,design,bench -j 4 --out $logs/bank_function
  check eco-function eco_function
  check top-mutants signoff run signoff/gather_cache.toml --only mutants -j 8 --out $logs/top_mutants
}

# Release 1.2: the patch applied to a copy of the sources, and the changed testbench on the changed
# RTL, with its coverage
eco_function() {
  make eco-source && signoff run signoff/gather_cache_eco.toml --only lock,design,bench,coverage -j 4 --out $logs/eco_function
}

# Layout: the bank through global placement with its stage checks and its equivalence with the RTL,
# the top through placement on the routed bank's views, the constraints and taps of both levels
# before routing, and the floorplan and scan targets that the sign-off command does not measure
layout_lane() {
  check bank-flow make bank-global-place
  check bank-equivalence make bank-equiv
  check top-flow make bank-views top-place
  check bank-early signoff run signoff/cache_bank.toml -j 4 --early build/cache_bank/4_global_place.def --out $logs/bank_early
  check top-early signoff run signoff/gather_cache.toml -j 4 --early build/gather_cache/4_global_place.def --out $logs/top_early
  check bank-floorplan python3 scripts/check_floorplan.py --level bank
  check top-floorplan python3 scripts/check_floorplan.py --level top --top-def build/gather_cache/5_place.def
}

start=$SECONDS
function_lane &
layout_lane &
wait

names="top-function bank-function eco-function top-mutants bank-flow bank-equivalence top-flow bank-early top-early
  bank-floorplan top-floorplan"
passed=0
failed=0
for name in $names; do
  if [ ! -s "$logs/$name.result" ]; then
    echo "FAIL  $name: no result"
    failed=$((failed + 1))
    continue
  fi
  cat "$logs/$name.result"
  if grep -q '^pass' "$logs/$name.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "all checks: $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
