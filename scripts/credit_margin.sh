#!/bin/bash
# usage: credit_margin.sh MARGIN LOG...
# each run must pass, never wait on credit, and hold at most SLOTS - 1 - MARGIN slots at an issue

set -u
margin=$1
shift
status=0
[ $# -gt 0 ] || { echo "credit-margin: no run"; exit 1; }

for log in "$@"; do
  name=$(basename "$log" .log)
  if [ ! -s "$log" ]; then
    echo "$name: no log $log"
    status=1
    continue
  fi
  if ! grep -qx "BENCH PASS" "$log"; then
    echo "$name: the run did not pass, last line: $(tail -n 1 "$log")"
    status=1
  fi
  line=$(grep "^credit: slots " "$log")
  if ! [[ "$line" =~ ^credit:\ slots\ ([0-9]+),\ most\ held\ at\ an\ issue\ (-?[0-9]+),\ cycles\ waited\ on\ credit\ ([0-9]+)$ ]]; then
    echo "$name: no credit line"
    status=1
    continue
  fi
  slots=${BASH_REMATCH[1]}
  held=${BASH_REMATCH[2]}
  waited=${BASH_REMATCH[3]}
  period=$(awk '/^clk_core period / { print $3 }' "$log")
  echo "$name: clk_core ${period:-not reported} ns, slots $slots, most held $held, margin $((slots - 1 - held)) cycles, waited $waited"
  if [ "$held" -lt 0 ]; then
    echo "$name: no issue seen during a sweep"
    status=1
  elif [ $((slots - 1 - held)) -lt "$margin" ]; then
    echo "$name: margin below $margin cycles"
    status=1
  fi
  if [ "$waited" != 0 ]; then
    echo "$name: the sweep waited on credit"
    status=1
  fi
done

if [ $status = 0 ]; then
  echo "credit-margin: PASS"
else
  echo "credit-margin: FAIL"
fi
exit $status
