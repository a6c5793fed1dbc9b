#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist
#
# Usage: tests/scan_shift/run.sh [-w WORK_DIR] NETLIST [NETLIST...]
#
# The module that no other netlist instantiates is simulated, so the top runs with the engine's
# netlist given after its own.

set -uo pipefail
cd "$(dirname "$0")/../.."

here=tests/scan_shift
kit=/opt/orfs/flow/platforms/asap7
time_limit=${SCAN_SIM_TIME_LIMIT:-3600}
seed=${SCAN_SIM_SEED:-1}
jobs=4

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

# Run a step under the time limit, and stop its whole process group if this script is stopped
step_pid=""
trap '[ -n "$step_pid" ] && kill -- -"$step_pid" 2> /dev/null; exit 1' INT TERM
limited() {
  timeout "$time_limit" "$@" &
  step_pid=$!
  wait "$step_pid"
  local status=$?
  step_pid=""
  return $status
}

# Read the arguments
work=""
if [ "${1:-}" = "-w" ]; then
  work=${2:-}
  shift 2 || fail "-w needs a folder"
fi
[ $# -ge 1 ] || fail "usage: tests/scan_shift/run.sh [-w WORK_DIR] NETLIST [NETLIST...]"
netlists=("$@")
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "netlist $netlist not found"
done

# Find the tools and the kit
for tool in verilator yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
libraries=()
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libraries+=("$(ls "$kit"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz 2> /dev/null | head -1)")
  done
  libraries+=("$kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "a Liberty file of the kit is missing (${library:-AO, INVBUF, OA or SIMPLE})"
done
sram_models=(tests/models/fakeram_256x64.sv sim/fakeram7_64x256.sv)
for model in "${sram_models[@]}" "$here/clock_gate.sv" "$here/scan_bench.sv" "$here/chains.py"; do
  [ -f "$model" ] || fail "$model not found"
done

# Clear the work folder's outputs from an earlier run
work=${work:-build/scan_sim/$(basename "${netlists[0]}" .v)}
case "$work" in
  build/*) ;;
  *) fail "the work folder must be under build/" ;;
esac
rm -rf "$work/models" "$work/obj" "$work/run.log"
mkdir -p "$work/models"

# Make the cell models from the slow corner's Liberty
# read_liberty leaves out the clock gates, whose function is a state table, so they get the
# hand-written model under each of their names.
echo "scan: cell models from ${#libraries[@]} Liberty files"
script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $library; "
done
limited yosys -q -p "${script}write_verilog -noattr $work/models/cells.v" \
  > "$work/models/yosys.log" 2>&1 || fail "yosys failed, see $work/models/yosys.log"
sequential=("$kit"/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib)
gates=$(grep -ho "cell (ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*)" "${sequential[@]}" | sed 's/cell (\(.*\))/\1/' | sort -u)
[ -n "$gates" ] || fail "no clock gate cells in the kit's Liberty"
for gate in $gates; do
  sed "s/\bICG_CELL\b/$gate/" "$here/clock_gate.sv"
done > "$work/models/clock_gates.sv"
echo "scan: $(grep -c '^module' "$work/models/cells.v") cells and $(echo "$gates" | wc -w) clock gates modelled"
models=("$work/models/cells.v" "$work/models/clock_gates.sv" "${sram_models[@]}")

# Trace the chains and write the bench's tables
start=$SECONDS
limited python3 "$here/chains.py" --models "${models[@]}" --netlists "${netlists[@]}" --output "$work" \
  > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
[ $status -eq 124 ] && fail "chain tracing timed out after $time_limit s"
[ $status -eq 0 ] || fail "chain tracing failed"
echo "scan: traced in $((SECONDS - start)) s"

# Build the bench
# Loops stay loops, because unrolling the bench's loops over 48 chains made one function of 1.1 million
# lines that the compiler could not finish.
start=$SECONDS
echo "scan: verilator in $work/obj ($jobs jobs)"
limited verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-MULTIDRIVEN -Wno-LATCH --x-initial unique --x-assign unique --unroll-count 1 --top-module scan_bench \
  -j "$jobs" -CFLAGS -O1 --Mdir "$work/obj" -o scan_bench -I"$work" \
  "$here/scan_bench.sv" "${netlists[@]}" "$work/physical_cells.v" "${models[@]}" \
  > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m 5 "%Error" "$work/build.log"
  [ $status -eq 124 ] && fail "build timed out after $time_limit s"
  fail "build failed, see $work/build.log"
fi
echo "scan: built in $((SECONDS - start)) s"

# Simulate, and name the flop behind each capture mismatch
start=$SECONDS
limited "$work/obj/scan_bench" +seed="$seed" +verilator+seed+"$seed" +enable_setup="${SCAN_SIM_ENABLE_SETUP:-2500}" > "$work/run.log" 2>&1
status=$?
awk -v chains="$work/chains.txt" '
  BEGIN {
    while ((getline line < chains) > 0) {
      split(line, field, " ")
      if (field[1] == "chain") { chain = field[2] } else { name[chain " " field[1]] = field[2] }
    }
  }
  /^scan: capture mismatch/ { print $0 " " name[$5 " " $7]; next }
  { print }
' "$work/run.log"
echo "scan: simulated in $((SECONDS - start)) s"
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q "^SCAN FAIL" "$work/run.log" && exit 1
grep -q "^SCAN PASS" "$work/run.log" || fail "no verdict, see $work/run.log"
