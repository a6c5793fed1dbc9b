#!/bin/bash
# Engine port reference register
# Usage: check_reference.sh FILE... with resolved SDC files of the engine and logs of its view sessions
# The engine's constraints count every port budget from the register nearest the mean clock arrival, which
# each session picks. Each file must count all its budgets from one register, and every offset from the mean
# that a log prints must be within 0.5 ps.
set -u

failed=0
fail() {
  echo "FAIL $*"
  failed=1
}

[ $# -gt 0 ] || fail "no file to check"

for file in "$@"; do
  if [ ! -s "$file" ]; then
    fail "$file is missing or empty"
    continue
  fi
  case $file in
    *.sdc)
      pins=$(grep -o -- '-reference_pin \[get_pins {[^}]*}\]' "$file" | sed 's/^-reference_pin \[get_pins {\(.*\)}\]$/\1/')
      ;;
    *)
      pins=$(sed -n 's/^view_boundary_arcs: input budgets count from \(.*\)$/\1/p' "$file")
      ;;
  esac
  count=$(printf '%s\n' "$pins" | grep -c .)
  registers=$(printf '%s\n' "$pins" | grep . | sort -u)
  if [ "$count" -eq 0 ]; then
    fail "$file: no budget counts from a register"
    continue
  fi
  if [ "$(printf '%s\n' "$registers" | grep -c .)" -ne 1 ]; then
    fail "$file: budgets count from $(printf '%s' "$registers" | tr '\n' ' ')"
    continue
  fi

  # Offsets that the constraints printed, each parsed in full
  lines=$(grep '^port budgets: ' "$file")
  offsets=""
  before=$failed
  failed=0
  while IFS= read -r line; do
    [ -n "$line" ] || continue
    if [[ $line =~ ^port\ budgets:\ (.+)\ ([-+][0-9]+\.[0-9]+)\ ps\ from\ the\ mean\ of\ ([0-9]+\.[0-9]+)\ ps\ at\ (.+)$ ]]; then
      register=${BASH_REMATCH[1]}
      offset=${BASH_REMATCH[2]}
      if [ "$register" != "$registers" ]; then
        fail "$file: an offset is printed for $register, and the budgets count from $registers"
      elif ! awk -v x="$offset" 'BEGIN { exit !(x <= 0.5 && x >= -0.5) }'; then
        fail "$file: $register is $offset ps from the mean at ${BASH_REMATCH[4]}, beyond 0.5 ps"
      fi
      offsets="${offsets:+$offsets, }$offset ps of ${BASH_REMATCH[3]} ps at ${BASH_REMATCH[4]}"
    else
      fail "$file: unparsed line: $line"
    fi
  done <<< "$lines"
  [ "$failed" -eq 0 ] && echo "ok   $file: $count from $registers${offsets:+ ($offsets)}"
  failed=$((failed | before))
done

if [ "$failed" -ne 0 ]; then
  echo "check_reference: FAIL"
  exit 1
fi
echo "check_reference: PASS"
