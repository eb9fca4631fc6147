#!/usr/bin/env bash
# Judges the census cases (DIR/CASE/bench.log) or the gate mutants (DIR/MUTANT/TEST.log) against
# their table.
set -u
kind=$1
table=$2
dir=$3
shift 3
tests=("$@")
status=0
rows=0

# a run fails on the bench's verdict or on a non-zero exit of the simulator
run_failed() {
  local log=$1
  [ "$(grep '^BENCH ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q '^simulator exit' "$log"
}

# the bench's own first error, else the first error of any kind
first_error() {
  local line
  line=$(grep -m 1 ' ns ERROR ' "$1")
  if [ -z "$line" ]; then
    line=$(grep -m 1 -e 'ERROR' -e '^BENCH FAIL' -e '^simulator exit' "$1")
  fi
  echo "${line:0:160}"
}

census_row() {
  local name=$1
  local outcome=$3
  local message=$4
  local log=$dir/$name/bench.log
  local last
  if [ ! -s "$log" ]; then
    echo "census case $name: no log at $log"
    return 1
  fi
  last=$(grep '^BENCH ' "$log" | tail -n 1)
  if ! grep -q -F -- "$message" "$log"; then
    echo "census case $name: the message '$message' is missing"
    return 1
  fi
  case $outcome in
    fail)
      if ! run_failed "$log"; then
        echo "census case $name: expected a failed run, found '${last:-no verdict}'"
        return 1
      fi
      ;;
    pass)
      if run_failed "$log"; then
        echo "census case $name: expected BENCH PASS, found '${last:-no verdict}' ($(first_error "$log"))"
        return 1
      fi
      ;;
    *)
      echo "census case $name: unknown outcome '$outcome'"
      return 1
      ;;
  esac
  echo "census case $name: $outcome as expected: $(grep -m 1 -F -- "$message" "$log")"
}

mutant_row() {
  local name=$1
  local outcome=$2
  local expected=${3:-}
  local failed=()
  local passed=()
  local missing=()
  local test log
  if [ "$outcome" != killed ]; then
    echo "mutant $name: unknown outcome '$outcome'"
    return 1
  fi
  for test in "${tests[@]}"; do
    log=$dir/$name/$test.log
    if [ ! -s "$log" ]; then
      missing+=("$test")
    elif run_failed "$log"; then
      failed+=("$test")
    else
      passed+=("$test")
    fi
  done
  if [ "${#missing[@]}" -gt 0 ]; then
    echo "mutant $name: no log for ${missing[*]}"
    return 1
  fi
  echo "mutant $name: ${#failed[@]} of ${#tests[@]} runs failed: ${failed[*]:-none}"
  for test in "${failed[@]}"; do
    echo "  $test: $(first_error "$dir/$name/$test.log")"
  done
  if [ "${#failed[@]}" -eq 0 ]; then
    echo "mutant $name: survived every run"
    return 1
  fi
  for test in ${expected//,/ }; do
    if [ "$test" = - ]; then
      continue
    fi
    if [[ " ${tests[*]} " != *" $test "* ]]; then
      echo "mutant $name: the table expects '$test', which is not among the runs"
      return 1
    fi
    if [[ " ${failed[*]} " != *" $test "* ]]; then
      echo "mutant $name: expected '$test' to fail, but it passed"
      return 1
    fi
  done
  echo "mutant $name: killed as expected"
}

case $kind in
  census)
    header=case
    ;;
  mutants)
    header=mutant
    if [ "${#tests[@]}" -eq 0 ]; then
      echo "mutants: no runs named"
      exit 1
    fi
    ;;
  *)
    echo "cases.sh: unknown kind '$kind'"
    exit 1
    ;;
esac

while IFS=$'\t' read -r name first second third; do
  if [ "$name" = "$header" ] || [ -z "$name" ]; then
    continue
  fi
  rows=$((rows + 1))
  if [ "$kind" = census ]; then
    census_row "$name" "$first" "$second" "$third" || status=1
  else
    mutant_row "$name" "$first" "$second" || status=1
  fi
done < "$table"

if [ "$kind" = census ]; then
  label="CENSUS CASES"
  noun=cases
else
  label="GATE MUTANTS"
  noun=mutants
fi
if [ "$rows" -eq 0 ]; then
  echo "$kind: no rows read from $table"
  status=1
fi
if [ "$status" -ne 0 ]; then
  echo "$label FAIL"
  exit 1
fi
echo "$label PASS ($rows $noun)"
