#!/usr/bin/env bash
# Run the testbench at every accepted number of positions per visit

set -uo pipefail
cd "$(dirname "$0")/.."

committed=$(sed -n -E 's/^\s*localparam int POSITIONS = ([0-9]+);.*/\1/p' rtl/pcse_pkg.sv)
if [ -z "$committed" ]; then
  echo "POSITIONS not found in rtl/pcse_pkg.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

# Refuse a committed value outside the accepted range, which no run below would cover
if ! [[ "$committed" =~ ^[0-9]+$ ]] || [ "$committed" -lt 6 ] || [ "$committed" -gt 10 ]; then
  echo "FAIL  committed P = $committed is outside 6 to 10"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "committed P = $committed, runs at P = 6 to 10"

values="6 7 8 9 10"
runs=("+test=positions +seed=1" "+test=workload +seed=1")
passed=0
failed=0

for value in $values; do
  build=build/positions/p$value
  echo "P = $value: copy rtl/ to $build/rtl"
  rm -rf "$build"
  mkdir -p "$build"
  cp -r rtl "$build/rtl"
  sed -i -E "s/^(\s*localparam int POSITIONS = )[0-9]+;/\1$value;/" "$build/rtl/pcse_pkg.sv"
  if ! grep -q -E "^\s*localparam int POSITIONS = $value;" "$build/rtl/pcse_pkg.sv"; then
    echo "FAIL  P = $value: POSITIONS not set in the copy"
    failed=$((failed + ${#runs[@]}))
    continue
  fi

  if ! tests/build_bench.sh "$build/rtl" "$build"; then
    echo "FAIL  P = $value: build"
    failed=$((failed + ${#runs[@]}))
    continue
  fi

  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$build/run.$name.log"
    # shellcheck disable=SC2086
    "$build/obj/bench" $run +verilator+seed+1 +period_ns=0.909 > "$log" 2>&1
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    if grep -q "P = $value," "$log" && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      echo "pass  P = $value $name"
    else
      failed=$((failed + 1))
      echo "FAIL  P = $value $name: ${verdict:-no verdict, see $log}"
    fi
    grep "^FIGURE throughput" "$log" | sed 's/^/      /'
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
