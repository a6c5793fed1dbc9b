#!/bin/bash
# Engine port reference register
# Usage: check_reference.sh FILE... with resolved SDC files of the engine and logs of its view sessions
set -u

failed=0
fail() {
  echo "FAIL $*"
  failed=1
}

# Read the register that the engine's constraints name
named=""
for mode in flow func shift capture; do
  sdc=constraints/pcse_engine_$mode.sdc
  found=$(sed -n 's/^set reference_name {\(.*\)}$/\1/p' "$sdc" 2>/dev/null)
  if [ "$(printf '%s\n' "$found" | grep -c .)" -ne 1 ]; then
    fail "$sdc names no single port reference register"
  elif [ -z "$named" ]; then
    named=$found
  elif [ "$found" != "$named" ]; then
    fail "$sdc names $found, and the other constraints $named"
  fi
done
[ -n "$named" ] && echo "check_reference: the constraints name $named"
[ $# -gt 0 ] || fail "no file to check"

# Hold each file to that register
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
  others=$(printf '%s\n' "$pins" | grep . | grep -v -F -x -- "$named" | sort -u)
  if [ "$count" -eq 0 ]; then
    fail "$file: no budget counts from a register"
  elif [ -n "$others" ]; then
    fail "$file: budgets count from $(printf '%s' "$others" | tr '\n' ' ')"
  else
    offsets=$(sed -n 's/^port budgets: .* \([-+][0-9.]* ps\) from the mean of \([0-9.]* ps\) at \(.*\)$/\1 of \2 at \3/p' "$file" | paste -sd, -)
    echo "ok   $file: $count from $named${offsets:+ ($offsets)}"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "check_reference: FAIL"
  exit 1
fi
echo "check_reference: PASS"
