#!/bin/bash
# Runs flow/loop_paths.tcl on one database with each bad input read after
# func.sdc, side by side, and counts a case as caught only when the report
# fails and prints every line of the case's .expected file.
set -u -o pipefail

db=$1
spef=$2
out_dir=$3
cases_dir=$(dirname "$0")
flow_dir=$cases_dir/../../../flow
openroad="${OPENROAD:-openroad} -no_init -no_splash -threads ${THREADS:-2} -exit"
cases="false_path load_false_path load_multicycle load_hold_false_path load_through_buffer"

# At most JOBS reports at once, since each holds the routed database and its
# parasitics.
jobs=${JOBS:-3}

rm -rf "$out_dir"
mkdir -p "$out_dir"
for case in $cases; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  {
    LOOP_EXTRA_SDC=$cases_dir/$case.sdc LOOP_DB=$db LOOP_SPEF=$spef \
      $openroad "$flow_dir/loop_paths.tcl" > "$out_dir/$case.log" 2>&1
    echo $? > "$out_dir/$case.status"
  } &
done
wait

missed=0
for case in $cases; do
  status=$(cat "$out_dir/$case.status" 2> /dev/null || echo none)
  if [ "$status" = 0 ]; then
    echo "the loop report passed $case.sdc"
    missed=$((missed + 1))
    continue
  fi
  if [ "$status" != 1 ] || ! grep -q "loop checks failed$" "$out_dir/$case.log"; then
    echo "the loop report stopped on $case.sdc without its verdict, see $out_dir/$case.log"
    missed=$((missed + 1))
    continue
  fi
  case_missed=0
  while read -r expected; do
    if ! grep -q -F -- "$expected" "$out_dir/$case.log"; then
      echo "the loop report on $case.sdc did not print: $expected"
      case_missed=$((case_missed + 1))
    fi
  done < "$cases_dir/$case.expected"
  if [ "$case_missed" -eq 0 ]; then
    echo "the loop report rejected $case.sdc"
  fi
  missed=$((missed + case_missed))
done
if [ "$missed" -gt 0 ]; then
  echo "$missed misses on the loop report's bad inputs"
  exit 1
fi
echo "the loop report rejected all bad inputs"
