#!/usr/bin/env bash
# Build the top-level testbench and run every bench run once

set -uo pipefail
cd "$(dirname "$0")/.."

build=build/bench
period_ns=0.909
runs=(
  "+test=workload +seed=1"
  "+test=basic +seed=1"
  "+test=positions +seed=1"
  "+test=malformed +seed=1"
  "+test=config +seed=1"
  "+test=pending +seed=1"
  "+test=alias +seed=1"
  "+test=uncorrectable +seed=1"
  "+test=backpressure +seed=1"
  "+test=backpressure +seed=2"
  "+test=reset +seed=1"
  "+test=reset +seed=2"
  "+test=threshold_equal +seed=1"
  "+test=stalled_delivery +seed=1"
  "+test=reset_ready +seed=1"
)

if ! tests/build_bench.sh rtl "$build"; then
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" $run +verilator+seed+1 +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "pass  %-32s %6.2f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-32s %6.2f s  %s\n" "$name" "$seconds" "${verdict:-no verdict, see $log}"
  fi
  grep "^FIGURE" "$log" | sed 's/^/      /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
