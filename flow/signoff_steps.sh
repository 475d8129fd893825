#!/bin/bash
# Runs the steps of make signoff and counts them.
#
#   flow/signoff_steps.sh LOG_DIR "FIRST STEPS" "PARALLEL STEPS"
#
# The first steps run one after another, then the parallel ones side by
# side, each as 'make STEP' into LOG_DIR/STEP.log with its exit code in
# LOG_DIR/STEP.rc. Once all have ended, every log is printed in the order
# given and each step is counted: a step passes only where its exit code
# was written and is 0. The last line is "N passed, N failed", and the
# script fails when any step failed.
set -u
if [ $# -ne 3 ]; then
  echo "usage: $0 LOG_DIR \"FIRST STEPS\" \"PARALLEL STEPS\"" >&2
  exit 2
fi
log_dir=$1
first=$2
parallel=$3
make_cmd=${MAKE:-make}

mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/*.rc

run_step() {
  $make_cmd --no-print-directory "$1" > "$log_dir/$1.log" 2>&1
  echo $? > "$log_dir/$1.rc"
}

for step in $first; do
  run_step "$step"
done
for step in $parallel; do
  run_step "$step" &
done
wait

passed=0
failed=0
for step in $first $parallel; do
  echo "== $step"
  cat "$log_dir/$step.log" 2>/dev/null || echo "no log for $step"
  if [ "$(cat "$log_dir/$step.rc" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "== $step FAILED"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
