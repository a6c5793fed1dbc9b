#!/usr/bin/env bash
# Formal checks of the sequence aliasing guards
set -uo pipefail
cd "$(dirname "$0")"

work=../../build/formal
mutants=$work/mutants

# Require the tools
for tool in sby yosys yices-smt2 python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "formal: missing tool $tool"
    exit 1
  fi
done

mkdir -p "$mutants"

# Make each mutant and check that the edit landed
make_mutant() {
  local file=$1
  local from=$2
  local to=$3
  sed "s/$from/$to/" "../../rtl/$file" > "$mutants/$file"
  if cmp -s "../../rtl/$file" "$mutants/$file"; then
    echo "formal: mutant of $file not made, the pattern no longer matches"
    exit 1
  fi
}

make_mutant pcse_intake.sv 'sequence_taken <= sequence_valid\[next_sequence\];' \
  "sequence_taken <= sequence_valid[next_sequence - 1'b1];"
make_mutant pcse_dispatch.sv 'head_sequence\[engine\] == data_sequence)' \
  "head_sequence[engine] == data_sequence - 1'b1)"

# Run one task and judge it by the status that sby writes
passed=0
failed=0
run_task() {
  local task=$1
  local expected=$2
  local property=${3:-}
  local start=$SECONDS
  echo "formal: $task started"
  sby -f --prefix "$work/guards" guards.sby "$task" > "$work/$task.log" 2>&1
  local status=$?
  local verdict
  verdict=$(cat "$work/guards_$task/status" 2>/dev/null)
  grep -E "summary: +(failed assertion|reached cover|engine_0)|DONE" "$work/$task.log" | sed 's/^SBY [0-9:]* /  /'
  if [ $status -eq 0 ] && [[ "$verdict" == "$expected "* ]] \
     && { [ -z "$property" ] || grep -q "failed assertion pcse_formal.$property " "$work/$task.log"; }; then
    echo "formal: $task passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "formal: $task FAILED in $((SECONDS - start)) s (status ${verdict:-none}, see $work/$task.log)"
    failed=$((failed + 1))
  fi
}

# Run the short tasks, then the induction step split by assertion, which takes six CPUs
run_task bounded PASS
run_task cover PASS
run_task intake_mutant FAIL intake_guard
run_task dispatch_mutant FAIL dispatch_guard

echo "formal: proof by tests/formal/split.sh started"
start=$SECONDS
if ./split.sh proof > "$work/split.log" 2>&1; then
  echo "formal: proof passed in $((SECONDS - start)) s"
  passed=$((passed + 1))
else
  echo "formal: proof FAILED in $((SECONDS - start)) s (see $work/split.log)"
  failed=$((failed + 1))
fi
grep -E "^split: (base case|[0-9]+ )" "$work/split.log" | sed 's/^/  /'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
