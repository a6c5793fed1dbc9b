#!/usr/bin/env bash
# Four-state reset simulation of the top in Icarus
#
# Usage: tests/run_four_state.sh [RTL_DIR [BUILD_DIR [PLUSARG...]]]

set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
build=${2:-build/four_state}
shift $(($# > 2 ? 2 : $#))
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
# Wall-clock guard against a hung compile or simulation, each timed on its own. The bench bounds the
# simulated cycles itself; the simulation of the 8-position RTL took 144 s on one core of a 2.0 GHz Xeon.
time_limit=${FOUR_STATE_TIME_LIMIT:-600}

fail() {
  echo "four-state: $1"
  echo "FOUR-STATE FAIL"
  exit 1
}

# Find the tools
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Require Icarus 13, because Icarus 12 rejects the package's field functions as constant
# functions (each calls gf_multiply inside a loop)
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ "${version:-0}" -ge 13 ] || fail "Icarus 13 or later is needed, found $(iverilog -V 2>&1 | head -1)"

# Find the kit's and-or cells and the RTL
[ -f "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" ] || fail "kit cell models not found in $kit"
[ -f "$rtl/pcse_pkg.sv" ] || fail "no pcse_pkg.sv in $rtl"
mkdir -p "$build"

# Collect the package, the RTL and the models
source tests/sources.sh
collect_sources "$rtl"

# Compile, with the kit's and-or cells as a library for the clock multiplexer
echo "four-state: iverilog on $rtl (${#sources[@]} files)"
start=$SECONDS
timeout "$time_limit" iverilog -g2012 -s pcse_top_four_state_tb -o "$build/four_state.vvp" \
  "${sources[@]}" tb/pcse_top_four_state_tb.sv -l "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" \
  > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry: constant selects" "$build/compile.log" | head -20
  [ $status -eq 124 ] && fail "compile timed out after $time_limit s"
  fail "compile failed, see $build/compile.log"
fi

# Icarus makes an always_comb with a constant part-select sensitive to the whole vector, which is
# harmless, so only count those notes
notes=$(grep -c "sorry: constant selects" "$build/compile.log")
grep -v "sorry: constant selects" "$build/compile.log" | sort -u
echo "four-state: compiled in $((SECONDS - start)) s ($notes notes on whole-vector sensitivity)"

# Simulate
start=$SECONDS
timeout "$time_limit" vvp -n "$build/four_state.vvp" "$@" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
echo "four-state: simulated in $((SECONDS - start)) s"
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -ne 0 ] && fail "vvp exited with status $status"

# Count the RTL's own assertions, which Icarus reports as ERROR without stopping
if grep -q "^ERROR" "$build/run.log"; then
  fail "$(grep -c '^ERROR' "$build/run.log") errors from the checks or the RTL's assertions, see $build/run.log"
fi
grep -q "^four-state checks: pass" "$build/run.log" || fail "no verdict, see $build/run.log"
echo "FOUR-STATE PASS"
