#!/bin/bash
# Hand-off views loaded in the tools that read them
set -u

handoff=$1
kit=$2
work=$3
jobs=${HANDOFF_JOBS:-3}
modes="func shift capture"
corners="slow fast"
failed=0
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL $*"
  failed=1
}

# Find every file and hold it to the manifest
for level in pcse_engine pcse_top; do
  echo "check: $level files"
  expected="$level.gds $level.lef $level.v ${level}_pg.v ${level}_slow.spef ${level}_fast.spef"
  for mode in $modes; do
    for corner in $corners; do
      expected="$expected ${level}_${mode}_$corner.lib ${level}_${mode}_$corner.sdc"
    done
  done
  for name in $expected; do
    [ -s "$handoff/$level/$name" ] || fail "$level/$name is missing or empty"
  done
  run=$HANDOFF_ENGINE_RUN
  [ "$level" = pcse_top ] && run=$HANDOFF_TOP_RUN
  if [ -z "$run" ]; then
    fail "$level: no run named to check the views against (ENGINE_RUN and TOP_RUN)"
  fi
  python3 flow/handoff/manifest.py "$handoff/$level" --level "$level" --verify --run "$run" --expect $expected ||
    failed=1
done

# Each of the engine's constraints counts its port budgets from one register
bash flow/handoff/check_reference.sh "$handoff"/pcse_engine/pcse_engine_*_*.sdc || failed=1

# Time one netlist at one mode and corner in OpenSTA
time_view() {
  local level=$1 mode=$2 corner=$3 netlist=$4 name=$5
  local base=$handoff/$level/$level
  local libs
  libs="$(cat "$kit/$corner.txt")"
  if [ "$level" = pcse_engine ]; then
    libs="$libs $HANDOFF_NLDM/fakeram_256x64.lib"
  else
    libs="$libs $HANDOFF_NLDM/fakeram7_64x256.lib $handoff/pcse_engine/pcse_engine_${mode}_$corner.lib"
  fi
  local view=$base\_${mode}_$corner.lib
  [ "$netlist" = "$base.v" ] || view=""
  CHECK_LIBS="$libs" CHECK_NETLIST=$netlist CHECK_DESIGN=$level CHECK_SPEF=$base\_$corner.spef \
    CHECK_SDC=$base\_${mode}_$corner.sdc CHECK_VIEW=$view \
    timeout 900 sta -no_init -no_splash -threads 1 -exit flow/handoff/check_timing.tcl > "$work/$name.log" 2>&1
  echo "exit $?" >> "$work/$name.log"
  echo "check: $name done"
}
export -f time_view
export handoff kit work

# Run every mode and corner of both levels, and the supply-pin netlists once
sessions=""
for level in pcse_engine pcse_top; do
  for mode in $modes; do
    for corner in $corners; do
      sessions="$sessions$level $mode $corner $handoff/$level/$level.v ${level}_${mode}_$corner"$'\n'
    done
  done
  sessions="$sessions$level func slow $handoff/$level/${level}_pg.v ${level}_pg_func_slow"$'\n'
done
printf '%s' "$sessions" | xargs -P "$jobs" -L 1 bash -c 'time_view "$@"' _

# Read each session's figures, and fail on anything unread
printf '%-30s %10s %10s  %s\n' session "setup ps" "hold ps" "unannotated drivers (no load)"
while read -r level mode corner netlist name; do
  [ -n "$level" ] || continue
  log=$work/$name.log
  if ! grep -q '^exit 0$' "$log"; then
    fail "$name: $(grep -m1 -E '^check: error|^Error' "$log" || tail -n 2 "$log" | head -n 1)"
    continue
  fi
  slack=$(sed -n 's/^check: slack setup \([-0-9.]*\) hold \([-0-9.]*\)$/\1 \2/p' "$log")
  annotation=$(sed -n 's/^check: unannotated drivers \([0-9]*\), of which \([0-9]*\) drive no load$/\1 (\2)/p' "$log")
  if [ -z "$slack" ] || [ -z "$annotation" ]; then
    fail "$name: no slack or annotation line in $log"
    continue
  fi
  if [ "$netlist" = "$handoff/$level/$level.v" ] && ! grep -q '^check: view .* ports and [0-9]* arc sets$' "$log"; then
    fail "$name: no view line in $log"
    continue
  fi
  # The kit's SRAM views have no supply pins, so only the supply-pin netlists may warn, and only of those
  warnings=$(grep -E '^Warning' "$log" | grep -c -v -E '^Warning 201: .* instance \\\S*u_macro +port (VDD|VSS) not found\.$')
  macro_supplies=$(grep -c -E '^Warning 201: .* instance \\\S*u_macro +port (VDD|VSS) not found\.$' "$log")
  if [ "$netlist" = "$handoff/$level/$level.v" ]; then
    warnings=$((warnings + macro_supplies))
  elif [ "$macro_supplies" -ne 0 ]; then
    echo "note $name: $macro_supplies SRAM supply connections have no pin in the kit's SRAM Liberty"
  fi
  if [ "$warnings" -ne 0 ]; then
    fail "$name: $warnings warnings, first: $(grep -m1 -E '^Warning' "$log")"
    continue
  fi
  printf '%-30s %10s %10s  %s\n' "$name" $slack "$annotation"
done <<< "$sessions"

# Hold the supply-pin netlists to the same figures
for level in pcse_engine pcse_top; do
  plain=$(grep '^check: slack' "$work/${level}_func_slow.log" 2>/dev/null)
  powered=$(grep '^check: slack' "$work/${level}_pg_func_slow.log" 2>/dev/null)
  if [ -z "$plain" ] || [ "$plain" != "$powered" ]; then
    fail "$level: the supply-pin netlist times '$powered' against '$plain'"
  else
    echo "ok   $level: the supply-pin netlist gives the same slack"
  fi
done

# Load the stream and abstract of both levels in KLayout
"$PYTHON_EXE" flow/handoff/check_layout.py "$handoff/pcse_engine" pcse_engine --top-layer M6 --supply-layers M6 || failed=1
"$PYTHON_EXE" flow/handoff/check_layout.py "$handoff/pcse_top" pcse_top --top-layer M7 --supply-layers M8 M9 \
  --engine-gds "$handoff/pcse_engine/pcse_engine.gds" || failed=1

if [ "$failed" -ne 0 ]; then
  echo "handoff-check: FAIL"
  exit 1
fi
echo "handoff-check: PASS"
