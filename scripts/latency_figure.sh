#!/bin/bash
# usage: latency_figure.sh LOG...
# every run must pass and judge at least one write, and the largest port-to-bank latency over
# the runs must be at most LATENCY_MAX cycles

set -u
limit=${LATENCY_MAX:-10}
status=0
largest=-1
largest_runs=""
[[ "$limit" =~ ^[0-9]+$ ]] || { echo "latency-figure: LATENCY_MAX '$limit' is not a cycle count"; exit 1; }
[ $# -gt 0 ] || { echo "latency-figure: no run"; exit 1; }

for log in "$@"; do
  name=$(basename "$log" .log)
  if [ ! -s "$log" ]; then
    echo "$name: no log $log"
    status=1
    continue
  fi

  # the watch prints after the bench's verdict
  last=$(grep -v -e "^FIGURE port_to_bank_latency_max " -e "^latency: writes judged " "$log" | tail -n 1)
  if [ "$last" != "BENCH PASS" ]; then
    echo "$name: the run did not pass, last line: $last"
    status=1
  fi

  figure=$(grep "^FIGURE port_to_bank_latency_max " "$log")
  counts=$(grep "^latency: writes judged " "$log")
  if ! [[ "$figure" =~ ^FIGURE\ port_to_bank_latency_max\ (-?[0-9]+)$ ]]; then
    echo "$name: no FIGURE port_to_bank_latency_max"
    status=1
    continue
  fi
  value=${BASH_REMATCH[1]}
  if ! [[ "$counts" =~ ^latency:\ writes\ judged\ ([0-9]+), ]]; then
    echo "$name: no count of writes judged"
    status=1
    continue
  fi
  writes=${BASH_REMATCH[1]}
  period=$(awk '/^clk_core period / { print $3 }' "$log")
  echo "$name: clk_core ${period:-not reported} ns, largest $value cycles, writes judged $writes"
  if [ "$writes" = 0 ]; then
    echo "$name: no write judged"
    status=1
    continue
  fi

  if [ "$value" -gt "$largest" ]; then
    largest=$value
    largest_runs=$name
  elif [ "$value" = "$largest" ]; then
    largest_runs="$largest_runs $name"
  fi
done

if [ "$largest" -ge 0 ]; then
  echo "FIGURE port_to_bank_latency_max $largest"
  echo "latency-figure: largest in $largest_runs"
  if [ "$largest" -gt "$limit" ]; then
    echo "latency-figure: $largest cycles is above $limit"
    status=1
  fi
else
  echo "latency-figure: no figure"
  status=1
fi

if [ $status = 0 ]; then
  echo "latency-figure: PASS"
else
  echo "latency-figure: FAIL"
fi
exit $status
