#!/usr/bin/env bash
# Landing checks; each one runs even when an earlier one failed
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-22s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL %-22s %5d s\n' "$name" $((SECONDS - start))
    tail -n 25 "$log" | sed 's/^/     /'
  fi
}

check model          make model-test
check bench-dish     make -s bench-dish
check signoff-top    make -s signoff-quick-top
check signoff-dish   make -s signoff-quick-dish
check place-dish     make dish-through-place
check spares-dish    make -s check-spares-dish-placed
check equivalence    make equivalence-dish
check early-dish     make -s early-dish
check early-top      make -s early-top

# Square derivative: each level placed and held to its floorplan, and its constraints and
# taps judged early. The top is placed on the partition's early views.
check floorplan-dish-sq make check-dish-sq-floorplan
check spares-dish-sq make -s check-spares-dish-sq-placed
check early-dish-sq  make -s early-dish-sq
check floorplan-top-sq make check-top-sq-floorplan TOP_SQ_VIEWS=build/dbf_dish_sq/views-early
check early-top-sq   make -s early-top-sq

echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
