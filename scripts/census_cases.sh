#!/usr/bin/env bash
# Judges the clock gate census cases: each case's bench log must end as its row says and carry
# the row's message.
set -u
table=$1
dir=$2
status=0
cases=0

while IFS=$'\t' read -r name outcome message; do
  if [ "$name" = case ]; then
    continue
  fi
  cases=$((cases + 1))
  log=$dir/$name/bench.log
  if [ ! -s "$log" ]; then
    echo "census case $name: no log at $log"
    status=1
    continue
  fi
  last=$(grep '^BENCH ' "$log" | tail -n 1)
  if ! grep -q -F -- "$message" "$log"; then
    echo "census case $name: the message '$message' is missing"
    status=1
  elif [ "$outcome" = fail ] && [ "$last" != "BENCH FAIL" ]; then
    echo "census case $name: expected BENCH FAIL, found '${last:-no verdict}'"
    status=1
  elif [ "$outcome" = pass ] && { [ "$last" != "BENCH PASS" ] || grep -q '^simulator exit' "$log"; }; then
    echo "census case $name: expected BENCH PASS, found '${last:-no verdict}'"
    status=1
  elif [ "$outcome" != fail ] && [ "$outcome" != pass ]; then
    echo "census case $name: unknown outcome '$outcome'"
    status=1
  else
    echo "census case $name: $outcome as expected: $(grep -m 1 -F -- "$message" "$log")"
  fi
done < "$table"

if [ "$cases" -eq 0 ]; then
  echo "census cases: none read from $table"
  status=1
fi
if [ "$status" -ne 0 ]; then
  echo "CENSUS CASES FAIL"
  exit 1
fi
echo "CENSUS CASES PASS ($cases cases)"
