#!/bin/bash
# Plants faults in copies of a database and runs the own layout checks on them
set -u -o pipefail

source_db=$1
bad_dir=$2
cases_dir=$(dirname "$0")
flow_dir=$cases_dir/../../../flow
openroad="${OPENROAD:-openroad} -no_init -no_splash -threads ${THREADS:-2} -exit"

rm -rf "$bad_dir"
mkdir -p "$bad_dir"
missed=0
for fault in slvt pins clock; do
  case $fault in
    slvt)  check=check_slvt.tcl ;;
    pins)  check=check_pins.tcl ;;
    clock) check=check_port_clocks.tcl ;;
  esac
  log=$bad_dir/$fault.log
  if ! BAD_DIR=$bad_dir SOURCE_DB=$source_db $openroad "$cases_dir/make_${fault}_bad.tcl" > "$bad_dir/make_$fault.log" 2>&1; then
    echo "make_${fault}_bad.tcl failed, see $bad_dir/make_$fault.log"
    missed=$((missed + 1))
    continue
  fi

  # The port clock check runs at SS with estimated parasitics, because the
  # extracted ones no longer match the moved clock pin.
  if CHECK_DB=$bad_dir/$fault.odb CORNER=SS $openroad "$flow_dir/$check" > "$log" 2>&1; then
    echo "$check passed the $fault copy"
    missed=$((missed + 1))
    continue
  fi
  before=$missed
  while read -r expected; do
    if ! grep -q -F "$expected" "$log"; then
      echo "$check missed: $expected"
      missed=$((missed + 1))
    fi
  done < "$cases_dir/${fault}_expected.txt"
  failed=$(grep -c '^FAIL' "$log")
  planted=$(wc -l < "$cases_dir/${fault}_expected.txt")
  if [ "$failed" -ne "$planted" ]; then
    echo "$check printed $failed failures for $planted planted ones:"
    grep '^FAIL' "$log"
    missed=$((missed + 1))
  fi
  if [ "$missed" -eq "$before" ]; then
    echo "$check rejected the $fault copy"
  fi
done
exit $(( missed > 0 ))
