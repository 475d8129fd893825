#!/bin/bash
# Test of flow/release_notes.py on made-up inputs: the good set must give
# notes with every marker filled and the GDS's checksum in them; a report
# without the release bars, a missing view, an unknown marker and a README
# without its table of targets must each stop the script with its own
# message and leave no notes.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$1
rm -rf "$out"
mkdir -p "$out/views" "$out/committed"
cd "$root"

printf 'GDS' > "$out/views/tdmr_detector.gds"
printf 'module m; endmodule\n' > "$out/views/tdmr_detector.v"
printf '*SPEF\n' > "$out/views/tdmr_detector.spef"
printf 'view\n' > "$out/committed/tdmr_detector.lef"
printf '# open items\n' > "$out/pending"
report() {  # verdict, release flag
  cat <<JSON
{"verdict": "$1", "release": $2, "not_run": [],
 "figures": {"setup_slack_ns": 0.0064, "synth_cells": 83428},
 "checks": {"lock": {"status": "pass"}, "slack": {"status": "pass"},
            "frozen": {"status": "n/a"}}}
JSON
}
report PASS false > "$out/signoff.json"
report PASS true > "$out/release.json"

notes() {  # template, release report, views folder, README, output
  python3 flow/release_notes.py "$1" "$5" --signoff "$out/signoff.json" --release "$2" \
    --views "$3" --committed "$out/committed" --pending "$out/pending" --readme "$4"
}

fail=0
if ! notes flow/release_notes.in.rst "$out/release.json" "$out/views" README.md "$out/good.rst" \
    > "$out/good.log" 2>&1; then
  echo "the notes failed on good inputs"; cat "$out/good.log"; fail=1
elif grep -q '@[A-Z_]*@' "$out/good.rst"; then
  echo "a marker was left in the notes"; fail=1
elif ! grep -q "$(sha256sum "$out/views/tdmr_detector.gds" | cut -d' ' -f1)" "$out/good.rst"; then
  echo "the notes lack the GDS's checksum"; fail=1
elif ! grep -q "SIGNOFF PASS; 2 checks passed; n/a: frozen; with the release bars" "$out/good.rst"; then
  echo "the notes lack the release verdict"; fail=1
fi

bad() {  # name, expected message, template, release report, views, README
  if notes "$3" "$4" "$5" "$6" "$out/$1.rst" > "$out/$1.log" 2>&1; then
    echo "the notes passed the bad input $1"; fail=1
  elif ! grep -q "$2" "$out/$1.log"; then
    echo "the bad input $1 failed for another reason:"; cat "$out/$1.log"; fail=1
  elif [ -e "$out/$1.rst" ]; then
    echo "the bad input $1 left notes"; fail=1
  fi
}
bad no_release "is not a run with --release" flow/release_notes.in.rst "$out/signoff.json" "$out/views" README.md
mkdir -p "$out/views_short"
cp "$out/views/tdmr_detector.gds" "$out/views/tdmr_detector.v" "$out/views_short/"
bad missing_view "no file .*tdmr_detector.spef" flow/release_notes.in.rst "$out/release.json" "$out/views_short" README.md
{ cat flow/release_notes.in.rst; echo "@BOGUS@"; } > "$out/bad_template.rst"
bad unknown_marker "unknown markers: BOGUS" "$out/bad_template.rst" "$out/release.json" "$out/views" README.md
grep -v '^|' README.md > "$out/README.md"
bad no_table "has no table" flow/release_notes.in.rst "$out/release.json" "$out/views" "$out/README.md"

[ $fail -eq 0 ] && echo "the release notes were written from good inputs and refused four bad ones"
exit $fail
