#!/usr/bin/env bash
# Sign-off run excerpt for the run records
#
# scripts/signoff_excerpt.sh LOG "COMMAND" "LAYOUT NOTE" > runs/NAME_signoff.txt
set -u

log=$1
command=$2
layout=$3

if [ ! -s "$log" ] || ! grep -q '^SIGNOFF ' "$log"; then
  echo "FAIL: $log holds no finished sign-off run" >&2
  exit 1
fi

echo "Sign-off: $command"
echo "$layout"
echo "(excerpt written by scripts/signoff_excerpt.sh from the run's log)"
echo

# Verdict of every check, with the items that failed or stayed open
grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^ +(fail|error) |^figures: |^SIGNOFF ' "$log" | cut -c1-400
echo

# Notes, once each
echo "Notes printed by the run (excerpt):"
grep -E '^ +note: ' "$log" | sort -u | head -n 20
