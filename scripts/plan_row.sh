#!/bin/sh
# One row of figures for a macro plan, from its global route log and the plan figures of its
# clock tree stage. Fails on any figure that it cannot find.
name=$1
route_log=$2
figures_log=$3

figure() {
  value=$(eval "$1")
  test -n "$value" || { echo "plan_row: $name: no $2" >&2; exit 1; }
  printf '\t%s' "$value"
}

line=$(
  printf '%s' "$name"
  figure "sed -n 's/^plan: hpwl \([0-9]*\) um$/\1/p' $figures_log" "wire length at placement"
  figure "sed -n 's/.*GRT-0018\] Total wirelength: \([0-9]*\) um$/\1/p' $route_log | head -1" "global route wire length"
  figure "sed -n 's/.*GRT-9038\] Overflow of the first routes: \([0-9]*\) tracks.*/\1/p' $route_log | head -1" "first overflow"
  figure "sed -n 's/^Total  *[0-9]*  *[0-9]*  *[0-9.]*%  *[0-9]* \/  *[0-9]* \/  *\([0-9]*\)$/\1/p' $route_log | head -1" "final overflow"
  figure "sed -n 's/.*GRT-9011\] Tightest area .*um: \([0-9]*\)% .*/\1/p' $route_log | head -1" "tightest area"
  figure "sed -n 's/^worst slack max \(-*[0-9.]*\)$/\1/p' $route_log | head -1" "setup slack"
  figure "sed -n 's/^plan: trunk reach \([0-9.]*\) um, regional reach .*/\1/p' $figures_log" "trunk reach"
  figure "sed -n 's/^plan: trunk reach .*, regional reach \([0-9.]*\) um$/\1/p' $figures_log" "regional reach"
  figure "sed -n 's/^plan: engine to macro pins \([0-9.]*\) um (centre).*/\1/p' $figures_log" "engine distance"
) || exit 1
echo "$line"
