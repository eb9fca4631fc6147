#!/bin/bash
# usage: drain_rate.sh LOG MAX PERIOD_NS
# the run must pass at the clk_core period given, check the rate on at least one packet, and
# drain within MAX cycles

set -u
log=$1
max=$2
expected_period=$3
status=0

if [ ! -s "$log" ]; then
  echo "drain-fast: no log $log"
  exit 1
fi
if [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
  echo "drain-fast: the run did not pass, last line: $(tail -n 1 "$log")"
  status=1
fi

period=$(awk '/^clk_core period / { print $3 }' "$log")
echo "drain-fast: clk_core period ${period:-not reported} ns"
if [ -z "$period" ] || ! awk -v a="$period" -v b="$expected_period" 'BEGIN { exit !(a + 0 == b + 0) }'; then
  echo "drain-fast: the run was not at $expected_period ns"
  status=1
fi

rate=$(grep -E "^workload: drain rate checked on [0-9]+ packets" "$log")
packets=$(echo "$rate" | awk '{ print $6 }')
if [ -z "$rate" ] || [ "$packets" = 0 ]; then
  echo "drain-fast: the drain rate was not checked on any packet"
  status=1
else
  echo "drain-fast: $rate"
fi

cycles=$(awk '$1 == "FIGURE" && $2 == "drain_cycles" { print $3 }' "$log")
if [ -z "$cycles" ]; then
  echo "drain-fast: no FIGURE drain_cycles"
  status=1
elif ! [ "$cycles" -le "$max" ] 2>/dev/null; then
  echo "drain-fast: drain_cycles $cycles is above $max"
  status=1
else
  echo "drain-fast: drain_cycles $cycles, at most $max"
fi

if [ $status = 0 ]; then
  echo "drain-fast: PASS"
else
  echo "drain-fast: FAIL"
fi
exit $status
