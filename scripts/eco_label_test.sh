#!/bin/bash
# usage: ECO_SIM="SIMULATOR ... TOP-OPTION BENCH_TOP" ECO_TEST_DIR=DIR eco_label_test.sh PATCH BUG_PATCH
set -u
patch_file=$(realpath "$1")
bug_file=$(realpath "$2")
simulator=${ECO_SIM:?ECO_SIM is not set}
test_dir=${ECO_TEST_DIR:?ECO_TEST_DIR is not set}
run=${ECO_RUN:-+test=saturation +seed=1}
root=$PWD

rm -rf "$test_dir"
mkdir -p "$test_dir"
test_dir=$(realpath "$test_dir")

# one copy of the sources for each case
prepare() {
  local folder=$test_dir/$1
  mkdir -p "$folder"
  cp -r "$root"/design.json "$root"/rtl "$root"/sim "$root"/model "$root"/tb "$folder"/
  (cd "$folder" && patch -p1 -s --fuzz=0 --no-backup-if-mismatch < "$patch_file") || return 1
  case $1 in
    bench_on_base_rtl)
      cp -r "$root"/rtl/. "$folder"/rtl/
      ! cmp -s "$root"/tb/pacc_slice_tb.sv "$folder"/tb/pacc_slice_tb.sv ;;
    dim_wins)
      (cd "$folder" && patch -p1 -s --fuzz=0 --no-backup-if-mismatch < "$bug_file") ;;
  esac
}

simulate() {
  local folder=$test_dir/$1
  local files
  local period
  files=$(cd "$folder" && python3 -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])') || return 1
  period=$(cd "$folder" && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || return 1
  echo "cd $folder && $simulator $files $run +period_ns=$period" > "$folder"/run.cmd
  (cd "$folder" && $simulator $files $run +period_ns=$period) > "$folder"/run.log 2>&1
  echo "simulator exit $?" >> "$folder"/run.log
}

# A case that must fail counts only when the new case itself is reported wrong: the run
# names the frame and pixel of the pixel saturated at 4094 under DIM_THRESHOLD = 4095.
judge() {
  local log=$test_dir/$1/run.log
  local expect=$2
  local case_line
  local miss
  if grep -q '^BENCH PASS' "$log" && grep -q '^simulator exit 0$' "$log" && ! grep -q 'ERROR' "$log"; then
    outcome=passed
  elif grep -q '^BENCH FAIL' "$log"; then
    outcome=failed
  else
    outcome="did not run to its end"
  fi
  case_line=$(grep -m 1 '^saturated at 4094 and dim:' "$log" | sed 's/^saturated at 4094 and dim: //')
  detail=""
  if [ -z "$case_line" ]; then
    detail="the new case was not reached"
    outcome="$outcome without the new case"
  elif [ "$outcome" = failed ]; then
    miss=$(grep -m 1 "ERROR $case_line: got" "$log" | sed 's/^.* ERROR //')
    if [ -n "$miss" ]; then
      detail=$miss
    else
      detail="$case_line was not reported wrong"
      outcome="failed elsewhere"
    fi
  else
    detail="$case_line labelled as the model"
  fi
  [ "$outcome" = "$expect" ]
}

passed=0
failed=0
for entry in bench_on_base_rtl:failed dim_wins:failed patched:passed; do
  name=${entry%%:*}
  expect=${entry##*:}
  if ! prepare "$name"; then
    echo "$name: FAIL, the patches do not apply"
    failed=$((failed + 1))
    continue
  fi
  simulate "$name"
  if judge "$name" "$expect"; then
    echo "$name: as expected, $outcome ($detail)"
    passed=$((passed + 1))
  else
    echo "$name: FAIL, expected to have $expect but $outcome ($detail), see $test_dir/$name/run.log"
    failed=$((failed + 1))
  fi
done

echo "eco-label-test: $passed passed, $failed failed"
test $failed = 0
