#!/bin/sh
# Inputs of the hand-off
set -u

engine_run=$1
top_run=$2
engine_stamps=$3
top_stamps=$4
shift 4
failed=0

# Name each level's run as the run records do
for pair in "pcse_engine:ENGINE_RUN:$engine_run" "pcse_top:TOP_RUN:$top_run"; do
  level=${pair%%:*}
  rest=${pair#*:}
  variable=${rest%%:*}
  run=${rest#*:}
  if [ -z "$run" ]; then
    echo "handoff: name the run that made $level, for example $variable=$(awk -F, -v level="$level" '$2 == level { name = $1 } END { print name }' runs/runs.csv)" >&2
    failed=1
  elif [ "$run" = "rebuild_$(git rev-parse --short HEAD 2>/dev/null)" ]; then
    # A rebuild of the checked-out commit by make signoff is named by that commit
    :
  elif ! awk -F, -v level="$level" -v run="$run" '$1 == run && $2 == level { found = 1 } END { exit !found }' runs/runs.csv; then
    echo "handoff: $variable=$run is no $level run of runs/runs.csv" >&2
    failed=1
  fi
done

# Refuse a final result that a rebuild of its level has overtaken
# A rebuild leaves the previous final files in place until its own final stage, so a stage stamp newer
# than the final one means that the final files belong to an older pass than the stages before them.
for stamps in $engine_stamps $top_stamps; do
  if [ ! -f "$stamps/final" ]; then
    echo "handoff: $stamps/final is missing, so the final result there is not finished" >&2
    failed=1
    continue
  fi
  for stage in synth floorplan gpl place cts grt route; do
    if [ "$stamps/$stage" -nt "$stamps/final" ]; then
      echo "handoff: $stamps/$stage is newer than $stamps/final, so a rebuild is under way; wait for its final stage or point the FINAL variables at a finished copy" >&2
      failed=1
    fi
  done
done

# Find every final result, and never build one here
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "handoff: missing input $file; build it with its flow stage, or point ENGINE_FINAL, TOP_FINAL, ENGINE_PARASITICS or TOP_PARASITICS at a copy" >&2
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "handoff: runs $engine_run and $top_run, $# inputs present"
