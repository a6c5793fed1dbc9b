#!/usr/bin/env bash
# Shift-mode static IR map

set -uo pipefail
cd "$(dirname "$0")/../.."
here=tests/shift_ir

case ${1:-all} in
  engine | top) levels=$1 ;;
  all) levels="engine top" ;;
  *)
    echo "usage: $0 [engine|top|all]"
    exit 2
    ;;
esac

# Final databases of both levels
engine_results=${ENGINE_RESULTS:-build/orfs/results/asap7/pcse_engine/base}
top_results=${TOP_RESULTS:-build/orfs_top/results/asap7/pcse_top/base}
engine_views=${ENGINE_VIEWS:-build/views}
bumps=${BUMPS:-signoff/pcse_top_bumps.toml}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
out=${OUT:-build/shift_ir}
[ -n "${SHIFT_IR_TRIAL:-}" ] && out=${OUT:-build/shift_ir_trial}
image_dir=${IMAGE_DIR:-$out}
threads=${THREADS:-4}
jobs=${JOBS:-4}

# Shift load of the specification, section Power
# Each group's edge is spread over a quarter of the 5 ns shift period, so the active group draws four times
# its average power. The SRAM figures are the requirements' estimates at an access every 909 ps cycle.
period_ns=5
toggle=0.5
factor=4
functional_period_ns=0.909
sram_mw="fakeram_256x64 3 fakeram7_64x256 4"
access_rate=${SRAM_ACCESS_RATE:-1.0}

# Side of the square around each bump source point, the width of an M9 strap
source_size_um=1.6

# Choose the stage that is read
# A trial reads the placed database and estimates its parasitics from the placement, so that the map can be
# drawn before a level is routed. Its figures are a trial estimate and never a sign-off figure.
stage=6_final
trial_note=""
case ${SHIFT_IR_TRIAL:-} in
  "") ;;
  place)
    stage=3_place
    trial_note=", trial estimate from placement, not a sign-off figure"
    echo "shift_ir: TRIAL reads 3_place.odb, builds a quick clock tree and estimates parasitics from the placement"
    echo "shift_ir: TRIAL every figure below is a trial estimate and not a sign-off figure"
    ;;
  *)
    echo "shift_ir: SHIFT_IR_TRIAL=$SHIFT_IR_TRIAL is not known, only place is"
    exit 2
    ;;
esac

if [ "$threads" -gt 4 ] || [ "$jobs" -gt 4 ]; then
  echo "shift_ir: THREADS=$threads and JOBS=$jobs may not pass 4, so that other runs on the machine keep their cores"
  exit 2
fi
if ! awk -v rate="$access_rate" 'BEGIN { exit !(rate > 0 && rate <= 1) }'; then
  echo "shift_ir: SRAM_ACCESS_RATE=$access_rate is not in (0, 1]"
  exit 2
fi
for tool in openroad python3 awk; do
  if ! command -v $tool > /dev/null; then
    echo "shift_ir: FAIL $tool not found"
    exit 1
  fi
done

# List the kit's Liberty of the typical corner
# Sign-off computes power at the typical corner (TT, 0.7 V, 25 C) unless its configuration names another.
# The flow's own list (TC_NLDM_LIB_FILES) is read from the platform with all three Vt flavours, and the
# SRAMs' typical views follow.
libs=$(make --no-print-directory -f - PLATFORM_DIR="$platform" ASAP7_USE_VT="LVT RVT SLVT" print << EOF
include \$(PLATFORM_DIR)/config.mk
print:
	@echo \$(TC_NLDM_LIB_FILES) \$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
EOF
)
if [ $? -ne 0 ] || [ -z "$libs" ]; then
  echo "shift_ir: FAIL could not list the typical Liberty from $platform/config.mk"
  exit 1
fi

# Take the supply from the Liberty's nominal voltage
volts=""
for lib in $libs; do
  if [ ! -f "$lib" ]; then
    echo "shift_ir: FAIL missing Liberty $lib"
    exit 1
  fi
  lib_volts=$(zcat -f "$lib" | sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;.*/\1/p' | head -1)
  if [ -z "$lib_volts" ]; then
    echo "shift_ir: FAIL no nom_voltage in $lib"
    exit 1
  fi
  if [ -n "$volts" ] && [ "$lib_volts" != "$volts" ]; then
    echo "shift_ir: FAIL $lib gives $lib_volts V against $volts V"
    exit 1
  fi
  volts=$lib_volts
done
echo "shift_ir: typical corner, $(echo $libs | wc -w) Liberty files, supply $volts V"

# Read a level's locked share of the IR limit
locked_limit() {
  awk '/^\[/ { section = $0 } section == "[limits]" && $1 == "ir_drop_pct" { print $3 }' "signoff/$1.limits.toml"
}

# Write a rail's bump sources in the solver's format
write_sources() {
  python3 - "$bumps" "$1" "$2" "$source_size_um" > "$3" << 'EOF'
import sys
import tomllib

path, net, volts, size = sys.argv[1:]
with open(path, "rb") as handle:
    points = tomllib.load(handle)["power"]["sources"][net]
if not points:
    sys.exit(f"{path} gives no sources for {net}")
for layer, x, y in points:
    if layer != "M9":
        sys.exit(f"{path} has a {net} source on {layer}, and only M9 points are read")
    print(f"{x},{y},{size},{volts}")
EOF
}

# Keep at most a given number of background jobs running
wait_for_slot() {
  while [ "$(jobs -rp | wc -l)" -ge "$1" ]; do
    wait -n
  done
}

# Find the worst cell and the worst engine pin in a solver's voltage file
# The file holds one node for each supply pin of each instance, and an engine's node joins all its pin shapes.
worst_nodes() {
  python3 - "$1" "$2" "$3" << 'EOF'
import csv
import sys

path, net, volts = sys.argv[1], sys.argv[2], float(sys.argv[3])
worst_cell = None
worst_pin = None
with open(path, newline="") as handle:
    for row in csv.DictReader(handle):
        if row["Terminal"] != net:
            continue
        voltage = float(row["Voltage"])
        drop = volts - voltage if volts > 0 else voltage
        entry = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
        if row["Instance"].startswith("u_engine") and "/" not in row["Instance"]:
            worst_pin = max(worst_pin or entry, entry)
        else:
            worst_cell = max(worst_cell or entry, entry)
if worst_cell is None:
    sys.exit(f"{path} holds no {net} node")
print("cell=%s at=%.1f,%.1f cell_mv=%.2f" % (worst_cell[1], worst_cell[2], worst_cell[3], 1e3 * worst_cell[0]), end="")
print(" pins_mv=%.2f" % (1e3 * worst_pin[0]) if worst_pin else " pins_mv=-")
EOF
}

# Pick a field from a key=value line
field() {
  sed -n "s/.* $1=\([^ ]*\).*/\1/p" <<< "$2"
}

failed=0
for level in $levels; do
  level_start=$(date +%s)
  work=$out/$level
  mkdir -p "$work"
  summary=$work/summary.txt
  : > "$summary"
  echo "shift_ir: level $level, results in $work"

  # Gather the level's inputs
  case $level in
    engine)
      odb=$engine_results/$stage.odb
      spef=$engine_results/6_final.spef
      sdc=constraints/pcse_engine_shift.sdc
      groups="engine"
      level_libs=$libs
      share="inside an engine"
      ;;
    top)
      odb=$top_results/$stage.odb
      spef=$top_results/6_final.spef
      sdc=constraints/pcse_top_shift.sdc
      groups="0 1 2 3"
      level_libs="$libs $engine_views/pcse_engine_typical.lib"
      share="from the bumps to the engine pins"
      ;;
  esac
  [ -n "$trial_note" ] && spef=""
  missing=0
  for file in "$odb" ${spef:+"$spef"} "$sdc" "signoff/pcse_$level.limits.toml" $level_libs; do
    if [ ! -f "$file" ]; then
      echo "shift_ir: FAIL missing $file"
      missing=1
    fi
  done
  engine_summary=$out/engine/power_summary.txt
  if [ "$level" = top ]; then
    for file in "$bumps" "$engine_summary"; do
      if [ ! -f "$file" ]; then
        echo "shift_ir: FAIL missing $file (the top needs the bump sources and the engine's own map first)"
        missing=1
      fi
    done
  fi
  if [ $missing -ne 0 ]; then
    echo "shift_ir: FAIL $level, inputs missing"
    failed=1
    continue
  fi
  echo "shift_ir: database $odb ($(date -u -r "$odb" '+%Y-%m-%d %H:%M UTC'), sha256 $(sha256sum "$odb" | cut -c1-12))"

  # Set the limit
  # LIMIT_PCT can only tighten the locked share, as a check that the comparison fails.
  limit=$(locked_limit pcse_$level)
  if ! [[ $limit =~ ^[0-9.]+$ ]]; then
    echo "shift_ir: FAIL no ir_drop_pct under [limits] in signoff/pcse_$level.limits.toml"
    failed=1
    continue
  fi
  limit_note="the locked share $share"
  if [ -n "${LIMIT_PCT:-}" ]; then
    if ! awk -v new="$LIMIT_PCT" -v old="$limit" 'BEGIN { exit !(new > 0 && new <= old) }'; then
      echo "shift_ir: LIMIT_PCT=$LIMIT_PCT may only tighten the locked $limit%"
      exit 2
    fi
    limit_note="tightened from the locked $limit% by LIMIT_PCT, not a sign-off figure"
    limit=$LIMIT_PCT
  fi
  echo "shift_ir: limit $limit% of $volts V, $limit_note"

  # Compute the average shift power of every instance
  echo "shift_ir: computing shift power, log $work/power.log"
  rm -f "$work/instances.tsv" "$work/power_summary.txt"
  [ -n "$trial_note" ] && rm -f "$work/trial.odb"
  env SHIFT_IR_LEVEL="$level" SHIFT_IR_DIR="$work" SHIFT_IR_ODB="$odb" SHIFT_IR_SPEF="$spef" SHIFT_IR_SDC="$sdc" \
    SHIFT_IR_TRIAL="${SHIFT_IR_TRIAL:-}" SHIFT_IR_PLATFORM="$platform" \
    SHIFT_IR_LIBS="$level_libs" SHIFT_IR_PERIOD_NS=$period_ns SHIFT_IR_TOGGLE=$toggle \
    SHIFT_IR_SRAM_MW="$sram_mw" SHIFT_IR_SRAM_ACCESS_RATE="$access_rate" \
    SHIFT_IR_FUNCTIONAL_PERIOD_NS=$functional_period_ns SHIFT_IR_ENGINE_SUMMARY="$engine_summary" \
    openroad -no_splash -no_init -threads "$threads" -exit $here/power.tcl > "$work/power.log" 2>&1 &
  power_job=$!
  tail -n +1 --pid=$power_job -f "$work/power.log" | grep --line-buffered -E '^shift_ir:|^Error'
  wait $power_job
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^shift_ir: POWER DONE' "$work/power.log" || [ ! -s "$work/instances.tsv" ]; then
    echo "shift_ir: FAIL the power session of $level stopped with exit $status"
    failed=1
    continue
  fi
  grid_odb=$odb
  if [ -n "$trial_note" ]; then
    grid_odb=$work/trial.odb
    if [ ! -s "$grid_odb" ]; then
      echo "shift_ir: FAIL the power session of $level wrote no $grid_odb"
      failed=1
      continue
    fi
  fi
  if [ "$level" = top ]; then
    echo "shift_ir: each engine draws the power of the engine map in $engine_summary ($(date -u -r "$engine_summary" '+%Y-%m-%d %H:%M UTC'))"
  fi

  # Choose the sources
  if [ "$level" = top ]; then
    for net in VDD VSS; do
      net_volts=$volts
      [ $net = VSS ] && net_volts=0
      if ! write_sources "$net" "$net_volts" "$work/$net.vsrc"; then
        echo "shift_ir: FAIL could not read the $net sources from $bumps"
        failed=1
        continue 2
      fi
      echo "shift_ir: $net fed at $(wc -l < "$work/$net.vsrc") points of $bumps, each a $source_size_um um square on M9"
    done
  fi

  # Solve each rail with each group active
  echo "shift_ir: solving $(($(echo $groups | wc -w) * 2)) grids, $jobs at a time"
  for group in $groups; do
    for net in VDD VSS; do
      session=$work/group_${group}_$net
      mkdir -p "$session"
      rm -f "$session"/*.csv "$session/map.png"
      sources=pins
      [ "$level" = top ] && sources=$work/$net.vsrc
      wait_for_slot "$jobs"
      env SHIFT_IR_ODB="$grid_odb" SHIFT_IR_INSTANCES="$work/instances.tsv" SHIFT_IR_GROUP="$group" \
        SHIFT_IR_FACTOR=$factor SHIFT_IR_NET=$net SHIFT_IR_VOLTS="$volts" SHIFT_IR_SOURCES="$sources" \
        SHIFT_IR_DIR="$session" SHIFT_IR_IMAGE="$session/map.png" SHIFT_IR_TILE_UM=2 \
        SHIFT_IR_PLATFORM="$platform" QT_QPA_PLATFORM=offscreen \
        openroad -no_splash -no_init -threads 1 -exit $here/grid.tcl > "$session/grid.log" 2>&1 &
    done
  done
  wait

  # Read each solution
  for group in $groups; do
    for net in VDD VSS; do
      log=$work/group_${group}_$net/grid.log
      load=$(grep '^shift_ir: LOAD ' "$log" 2> /dev/null)
      expected=$(field expected_w "$load ")
      solved=$(sed -n 's/^Total power *: *\([0-9.e+-]*\) W$/\1/p' "$log" 2> /dev/null)
      drop=$(sed -n 's/^Worstcase IR drop *: *\([0-9.e+-]*\) V$/\1/p' "$log" 2> /dev/null)
      sources=$(sed -n 's/^Source nodes: \([0-9]*\)$/\1/p' "$log" 2> /dev/null)
      if ! grep -q '^shift_ir: GRID DONE' "$log" 2> /dev/null || [ -z "$expected" ] || [ -z "$solved" ] \
        || [ -z "$drop" ]; then
        echo "shift_ir: FAIL group $group $net gave no readable result, see $log"
        grep -E '^Error|^\[ERROR' "$log" 2> /dev/null | tail -3 | sed 's/^/  /'
        failed=1
        continue
      fi

      # Check that the solver drew exactly the load that was set
      if ! awk -v a="$solved" -v b="$expected" 'BEGIN { exit !(b > 0 && (a - b) / b < 0.01 && (b - a) / b < 0.01) }'; then
        echo "shift_ir: FAIL group $group $net solved $solved W against the $expected W set"
        failed=1
        continue
      fi
      percent=$(awk -v d="$drop" -v v="$volts" 'BEGIN { printf "%.3f", 100 * d / v }')
      net_volts=$volts
      [ $net = VSS ] && net_volts=0
      if ! nodes=$(worst_nodes "$work/group_${group}_$net/$net.voltage.csv" $net "$net_volts"); then
        echo "shift_ir: FAIL could not read the voltage file of group $group $net"
        failed=1
        continue
      fi
      pins_pct=-
      if [ "$(field pins_mv " $nodes")" != - ]; then
        pins_pct=$(awk -v d="$(field pins_mv " $nodes")" -v v="$volts" 'BEGIN { printf "%.3f", 100 * d / 1e3 / v }')
      fi
      result=pass
      if awk -v p="$percent" -v l="$limit" 'BEGIN { exit !(p > l) }'; then
        result=fail
      fi
      echo "RESULT level=$level group=$group net=$net load_mw=$(awk -v w="$expected" 'BEGIN { printf "%.2f", 1e3 * w }') drop_mv=$(awk -v d="$drop" 'BEGIN { printf "%.2f", 1e3 * d }') drop_pct=$percent pins_pct=$pins_pct limit_pct=$limit sources=${sources:-?} $nodes status=$result" >> "$summary"
    done
  done

  # Tabulate the groups and rails
  echo
  printf "%-7s %-6s %-4s %9s %9s %8s %8s %8s  %-30s %s\n" level group rail "load mW" "drop mV" "drop %" \
    "pins %" "limit %" "worst cell" result
  while read -r line; do
    printf "%-7s %-6s %-4s %9s %9s %8s %8s %8s  %-30s %s\n" "$(field level "$line")" "$(field group "$line")" \
      "$(field net "$line")" "$(field load_mw "$line")" "$(field drop_mv "$line")" "$(field drop_pct "$line")" \
      "$(field pins_pct "$line")" "$(field limit_pct "$line")" "$(field cell "$line") ($(field at "$line"))" \
      "$(field status "$line")"
  done < <(grep '^RESULT ' "$summary")
  echo "The load is the active group at $factor times its average shift power, with every other instance at leakage."
  echo "The drop is the rail's worst node in % of $volts V, which is judged. Pins is the worst engine supply pin,"
  echo "and the worst cell is the cell pin with the largest drop, at x,y in um. SRAM powers are estimates."
  echo

  for net in VDD VSS; do
    nodes=$(grep "^RESULT .* net=$net " "$summary" | head -1)
    if [ -n "$nodes" ]; then
      echo "shift_ir: the solver held $(field sources "$nodes") nodes of $net at the source voltage"
    fi
  done

  # Keep the picture of the worst map
  worst=$(grep '^RESULT ' "$summary" | awk '{
    for (i = 1; i <= NF; i++) if ($i ~ /^drop_pct=/) value = substr($i, 10) + 0
    if (NR == 1 || value > best) { best = value; line = $0 }
  } END { print line }')
  if [ -z "$worst" ]; then
    echo "shift_ir: FAIL $level, no grid was solved"
    failed=1
    continue
  fi
  worst_group=$(field group "$worst")
  worst_net=$(field net "$worst")
  mkdir -p "$image_dir"
  image=$image_dir/pcse_${level}_shift_ir.png

  # Caption the picture with its run, activity and SRAM estimates
  # Without RUN the caption names the database by its checksum instead.
  run_note="run ${RUN:-not named, database $odb sha256 $(sha256sum "$odb" | cut -c1-12)}$trial_note"
  activity="$(awk -v t=$toggle -v p=$period_ns -v f=$factor 'BEGIN { printf "%g%% data toggle at %g MHz, active group at %g times its average power, every other instance at leakage", 100 * t, 1e3 / p, f }')"
  estimates=$(sed -n 's/^shift_ir: ESTIMATE //p' "$work/power.log" | paste -sd ';' | sed 's/;/, /g')
  caption=(--line "$run_note, activity: shift, $activity" --line "SRAM power: estimate, $estimates")
  if [ "$level" = top ]; then
    caption+=(--line "each engine at the power of $engine_summary, with the estimate $(sed -n 's/^shift_ir: ESTIMATE //p' "$out/engine/power.log" | paste -sd ';' | sed 's/;/, /g')")
  fi
  title="pcse_$level $worst_net, staggered shift, group $worst_group active"
  [ "$level" = engine ] && title="pcse_$level $worst_net, staggered shift, engine group"
  ground=()
  [ "$worst_net" = VSS ] && ground=(--ground)
  if [ -z "$estimates" ]; then
    echo "shift_ir: FAIL no SRAM estimate in $work/power.log for the caption"
    failed=1
  elif python3 tests/ir_map/draw.py "$work/group_${worst_group}_$worst_net/$worst_net.voltage.csv" "$image" \
    --net "$worst_net" "${ground[@]}" --nominal "$volts" --limit "$limit" --title "$title" "${caption[@]}" \
    | sed 's/^ir_map: /shift_ir: picture: /'; then
    echo "shift_ir: picture of group $worst_group on $worst_net written to $image"
  else
    echo "shift_ir: FAIL no picture of group $worst_group on $worst_net"
    failed=1
  fi

  # Give the level's verdict
  # A grid that was not solved fails the level as surely as one over the limit.
  echo "shift_ir: $level took $(($(date +%s) - level_start)) s"
  solved_count=$(grep -c '^RESULT ' "$summary")
  grid_count=$(($(echo $groups | wc -w) * 2))
  worst_note="worst $(field drop_pct "$worst")% (group $worst_group, $worst_net)"
  if [ "$solved_count" -ne $grid_count ]; then
    echo "shift_ir: FAIL $level, $((grid_count - solved_count)) of $grid_count grids unsolved, $worst_note of those solved against the $limit% limit, $limit_note$trial_note"
    failed=1
  elif grep -q '^RESULT .*status=fail$' "$summary"; then
    echo "shift_ir: FAIL $level, $worst_note over the $limit% limit, $limit_note$trial_note"
    failed=1
  else
    echo "shift_ir: PASS $level, $worst_note within the $limit% limit, $limit_note$trial_note"
  fi
done

if [ $failed -ne 0 ]; then
  echo "shift_ir: FAIL$trial_note"
  exit 1
fi
echo "shift_ir: PASS$trial_note"
