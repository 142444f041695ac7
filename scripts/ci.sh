#!/usr/bin/env bash
# The landing checks. The function checks of both levels run beside the flow, which takes each level
# through detailed routing; a step that needs an earlier step's output waits for it. The last line
# counts the steps.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "--- $name passed in $seconds s"
    tail -3 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $seconds s"
    tail -40 "build/ci/$name.log"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# a placed level's setup slack is negative only where signoff/pending lists it
placed_setup() {
  local level=$1 summary=build/$1/reports/3_place_summary.txt
  local wns
  wns=$(sed -n 's/^ *setup WNS *\(-\{0,1\}[0-9.]*\) ps.*/\1/p' "$summary" | tail -1)
  if [ -z "$wns" ]; then
    echo "no setup WNS in $summary"
    return 1
  fi
  echo "placed setup WNS of $level: $wns ps"
  if awk -v wns="$wns" 'BEGIN { exit !(wns < 0) }'; then
    if grep -q "^${level}_placed_setup " signoff/pending; then
      echo "negative, and listed in signoff/pending"
      return 0
    fi
    echo "negative, and not listed in signoff/pending"
    return 1
  fi
}

# A routed level has no router DRC violation and no setup or hold violation in the flow's final
# report, unless signoff/pending lists it under <level>_routed_drc, _routed_setup or _routed_hold.
routed() {
  local level=$1 drc_report=build/$1/reports/5_route_drc.rpt final_report=build/$1/reports/6_finish.rpt
  local status=0 drc setup hold
  if [ ! -f "$drc_report" ] || [ ! -f "$final_report" ]; then
    echo "missing $drc_report or $final_report"
    return 1
  fi
  drc=$(grep -c "^violation type" "$drc_report")
  setup=$(sed -n 's/^setup violation count \([0-9]*\)$/\1/p' "$final_report")
  hold=$(sed -n 's/^hold violation count \([0-9]*\)$/\1/p' "$final_report")
  if [ -z "$setup" ] || [ -z "$hold" ]; then
    echo "no violation counts in $final_report"
    return 1
  fi
  for entry in "drc $drc" "setup $setup" "hold $hold"; do
    set -- $entry
    echo "routed $level: $1 violations $2"
    if [ "$2" -ne 0 ] && ! grep -q "^${level}_routed_$1 " signoff/pending; then
      echo "  not listed in signoff/pending"
      status=1
    fi
  done
  return $status
}

step lock signoff lock

# four-state reset check of the RTL, from an unknown and four random starts, and seen to fail
step reset_check make reset-x reset-x-fails

# function checks of both levels, beside the flow
for level in cache_slice stash_cache; do
  (
    start=$SECONDS
    signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage --out "build/ci/signoff_$level" \
      > "build/ci/function_$level.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/function_$level.status"
  ) &
done

for level in cache_slice stash_cache; do
  step "flow_$level" make "place-$level"
  if [ -f "build/$level/results/3_place.def" ]; then
    step "placed_setup_$level" placed_setup "$level"
    step "early_$level" signoff run "signoff/$level.toml" --early "build/$level/results/3_place.def" \
      --out "build/ci/early_$level"
    step "targets_$level" make "check-floorplan-$level"
  fi
  step "route_$level" make "final-$level"
  if [ "$level" = cache_slice ]; then
    step "views_$level" make "abstract-$level"
  fi
  if [ -f "build/$level/results/6_final.gds" ]; then
    step "routed_$level" routed "$level"
    # Placement legality and the constraints of the finished slice come from sign-off. An unrouted
    # net stops the flow's detailed routing, and an unconnected supply its final drop analysis. At
    # the top sign-off's grid check took 53 minutes and its constraint audit over half an hour a
    # mode, and its legality check stops on a fault of its own (signoff/pending), so the top's
    # constraints are judged on its placed layout above and the rest runs in make signoff only.
    if [ "$level" = cache_slice ]; then
      step "layout_$level" signoff run "signoff/$level.toml" --only placement,sdc,constrained,exceptions \
        --out "build/ci/layout_$level"
    fi
    step "equivalence_$level" make "equiv-$level"
  fi
done

wait
for level in cache_slice stash_cache; do
  echo "=== function_$level: signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage"
  if [ -f "build/ci/function_$level.status" ]; then
    read -r status seconds < "build/ci/function_$level.status"
  else
    status=1
    seconds=0
  fi
  record "function_$level" "$status" "$seconds"
done

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
