#!/bin/sh
# usage: bench_window.sh LOG NAME
# prints the dump window of a passed run from its FIGURE lines NAME_start_ns and NAME_end_ns
set -eu
log=$1
name=$2
grep -q '^BENCH PASS' "$log" || { echo "bench_window: $log did not pass" >&2; exit 1; }
start=$(awk -v key="${name}_start_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$log")
end=$(awk -v key="${name}_end_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$log")
for value in "$start" "$end"; do
  case "$value" in
    *[!0-9]* | "") echo "bench_window: $log has no single FIGURE ${name}_start_ns and ${name}_end_ns" >&2; exit 1 ;;
  esac
done
test "$end" -gt "$start" || { echo "bench_window: empty window $start to $end ns in $log" >&2; exit 1; }
echo "+dump_from_ns=$start +dump_to_ns=$end"
