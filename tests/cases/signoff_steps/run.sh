#!/bin/bash
# Test of flow/signoff_steps.sh: three good steps pass, a failing step and a
# step that does not exist are counted as failed, and the runner fails.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$1
rm -rf "$out"
mkdir -p "$out"
export OUT=$out
runner() {
  MAKE="make -f $root/tests/cases/signoff_steps/Makefile OUT=$out" \
    "$root/flow/signoff_steps.sh" "$out/logs" "$1" "$2"
}

if ! runner first "slow quick" > "$out/good.txt"; then
  echo "the step runner failed three good steps"; cat "$out/good.txt"; exit 1
fi
grep -qx "3 passed, 0 failed" "$out/good.txt" || { echo "wrong count for good steps"; cat "$out/good.txt"; exit 1; }
# The logs come in the given order.
[ "$(grep '^== ' "$out/good.txt" | tr '\n' ' ')" = "== first == slow == quick " ] || \
  { echo "logs out of order"; cat "$out/good.txt"; exit 1; }

if runner first "slow bad missing quick" > "$out/bad.txt"; then
  echo "the step runner passed a failing step"; cat "$out/bad.txt"; exit 1
fi
grep -qx "3 passed, 2 failed" "$out/bad.txt" || { echo "wrong count for bad steps"; cat "$out/bad.txt"; exit 1; }
grep -qx "== bad FAILED" "$out/bad.txt" && grep -qx "== missing FAILED" "$out/bad.txt" || \
  { echo "a failed step was not named"; cat "$out/bad.txt"; exit 1; }
echo "the step runner counted 3 of 3 good steps and failed the bad and the missing step"
