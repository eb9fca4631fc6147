#!/bin/bash
# usage: regions_throughput.sh "FIGURE..." DIR/regions_N.log...
# each run must pass and report REGIONS = N, each figure must be equal in every run, and
# drain_cycles must not exceed DRAIN_CYCLES_MAX

set -u
drain_max=${DRAIN_CYCLES_MAX:?DRAIN_CYCLES_MAX is not set}
figures=$1
shift
status=0
reference_log=""
declare -A reference

for log in "$@"; do
  count=$(basename "$log" .log)
  count=${count#regions_}
  if [ ! -s "$log" ]; then
    echo "REGIONS = $count: no log $log"
    status=1
    continue
  fi
  if [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
    echo "REGIONS = $count: the run did not pass, last line: $(tail -n 1 "$log")"
    status=1
  fi
  reported=$(awk '/^workload at REGIONS = / { print $5 }' "$log")
  if [ "$reported" != "$count" ]; then
    echo "REGIONS = $count: the slice reports REGIONS = ${reported:-nothing}"
    status=1
  fi

  line="REGIONS = $count:"
  for figure in $figures; do
    value=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
    if [ -z "$value" ]; then
      echo "REGIONS = $count: no FIGURE $figure"
      status=1
      continue
    fi
    line="$line $figure $value"
    if [ "$figure" = drain_cycles ] && ! [ "$value" -le "$drain_max" ] 2>/dev/null; then
      echo "REGIONS = $count: drain_cycles $value is above $drain_max"
      status=1
    fi
    if [ -z "$reference_log" ]; then
      reference[$figure]=$value
    elif [ "$value" != "${reference[$figure]:-}" ]; then
      echo "REGIONS = $count: $figure $value differs from ${reference[$figure]:-nothing} in $reference_log"
      status=1
    fi
  done
  echo "$line"
  if [ -z "$reference_log" ]; then
    reference_log=$log
  fi
done

if [ -z "$reference_log" ]; then
  echo "regions-throughput: no run to compare"
  status=1
fi
if [ $status = 0 ]; then
  echo "regions-throughput: PASS"
else
  echo "regions-throughput: FAIL"
fi
exit $status
