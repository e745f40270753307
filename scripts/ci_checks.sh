#!/usr/bin/env bash
# Checks of every landing, one line each, then the count of passed and failed checks
set -u
cd "$(dirname "$0")/.."

jobs=4
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 20 "$logs/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# Function: lock, design and testbench at both levels, and coverage at the top, whose design
# holds the RTL of both levels
check top-function signoff run signoff/gather_cache.toml --only lock,design,bench,coverage -j $jobs --out $logs/top_function
check bank-function signoff run signoff/cache_bank.toml --only lock,design,bench -j $jobs --out $logs/bank_function

# Mutants over the whole RTL, drawn at the top, where every bank copy is tested
check top-mutants signoff run signoff/gather_cache.toml --only mutants -j $jobs --out $logs/top_mutants

# Bank through global placement, with its stage checks, and equivalence with the RTL
check bank-flow make bank-global-place
check bank-equivalence make bank-equiv

# Top through placement on the routed bank's views
check top-flow make bank-views top-place

# Constraints and taps before routing, at both levels
check bank-early signoff run signoff/cache_bank.toml -j $jobs --early build/cache_bank/4_global_place.def --out $logs/bank_early
check top-early signoff run signoff/gather_cache.toml -j $jobs --early build/gather_cache/4_global_place.def --out $logs/top_early

# Floorplan and scan targets that the sign-off command does not measure
check bank-floorplan python3 scripts/check_floorplan.py --level bank
check top-floorplan python3 scripts/check_floorplan.py --level top --top-def build/gather_cache/5_place.def

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
