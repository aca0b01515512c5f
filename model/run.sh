#!/bin/bash
# usage: model/run.sh [--long] [build-dir]
set -u
long=false
if [ "${1:-}" = --long ]; then
  long=true
  shift
fi
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../build/model}
mkdir -p "$out"
status=0

# The loop model must pass its table with the RTL's arithmetic and fail it with the arithmetic before R28 and with
# that of the change's first round.
loop_check() {
  local name=$1 expect=$2
  shift 2
  local start=$(date +%s)
  python3 "$here/loop.py" "$@" > "$out/$name.log" 2>&1
  local rc=$? took=$(( $(date +%s) - start ))
  local failing=$(grep -c ' FAIL$' "$out/$name.log")
  if [ "$expect" = pass ] && [ $rc -eq 0 ] && [ "$failing" -eq 0 ]; then
    echo "pass $name: every case within the figures, $took s"
  elif [ "$expect" = fail ] && [ $rc -eq 1 ] && [ "$failing" -gt 0 ]; then
    echo "pass $name: $failing cases outside the figures, as expected, $took s"
  else
    echo "FAIL $name: exit $rc, $failing cases outside the figures ($out/$name.log)"; status=1
  fi
}

loop_check loop pass
loop_check loop_present fail --present
loop_check loop_round_one fail --round-one

command -v rumur >/dev/null || { echo "rumur missing (apt-get install rumur)"; exit 2; }

# name, model, switches, expected result ("pass" or the error text), time limit in seconds
check() {
  local name=$1 model=$2 switches=$3 expect=$4 limit=${5:-300}
  local src=$out/$name.m threads=2
  # one thread for a switch run, so that the order of search, and with it the error found, is fixed
  [ "$expect" = pass ] || threads=1
  cp "$here/$model.m" "$src"
  for s in $switches; do
    sed -i "s/^\(  $s : \)false;/\1true;/" "$src"
  done
  rumur -q --threads $threads --deadlock-detection stuttering --output "$out/$name.c" "$src" || { echo "FAIL $name: rumur"; status=1; return; }
  cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" || { echo "FAIL $name: cc"; status=1; return; }
  local start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local rc=$? took=$(( $(date +%s) - start ))
  local states=$(grep -oE '[0-9]+ states( explored|,)' "$out/$name.log" | tail -1 | grep -oE '^[0-9]+ states')
  if [ $rc -eq 124 ]; then
    echo "FAIL $name: over $limit s, $states"; status=1
  elif [ "$expect" = pass ]; then
    if grep -q 'No error found' "$out/$name.log"; then
      echo "pass $name: $states, $took s"
    else
      echo "FAIL $name: $(grep -m1 -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^\s*//')"; status=1
    fi
  else
    if grep -A2 'error trace for' "$out/$name.log" | grep -q "$expect"; then
      echo "pass $name: counterexample found ($expect), $states, $took s"
    else
      echo "FAIL $name: expected \"$expect\""; status=1
    fi
  fi
}

if $long; then
  check pipeline_staging table_pipeline "" pass 1200
  exit $status
fi

check queue queue_protocol "" pass
check queue_no_dry_cancel queue_protocol NO_DRY_CANCEL "departure order"
check queue_request_time queue_protocol "REQUEST_TIME_LINK_CHECK NO_DRY_CANCEL" "departure order"
check queue_written_position queue_protocol WRITTEN_POSITION "departure order"
check queue_written_reinit queue_protocol WRITTEN_REINIT "departure order"
check queue_no_zone queue_protocol NO_ZONE "departure order"
check queue_no_ownership queue_protocol NO_OWNERSHIP "departure order"
check queue_late_dry queue_protocol LATE_DRY "dry move queue overflow"
check queue_short_skips queue_protocol SHORT_SKIPS "skip limit"
check queue_calendar_change queue_protocol CALENDAR_CHANGE "another client"
check queue_no_kept_part queue_protocol NO_KEPT_PART "departure order"
check pipeline table_pipeline "NO_STAGING ONE_BLOCK" pass
check pipeline_two_blocks table_pipeline NO_STAGING pass
check pipeline_no_kept_part table_pipeline "NO_STAGING ONE_BLOCK NO_KEPT_PART" "departure order"
check pipeline_long_hold table_pipeline "ONE_BLOCK LONG_HOLD" "departure order"
check pipeline_no_link_void table_pipeline "NO_STAGING NO_LINK_VOID" "departure order"
check pipeline_no_dry_cancel table_pipeline "NO_STAGING ONE_BLOCK NO_DRY_CANCEL" "departure order"
check pipeline_request_time table_pipeline "NO_STAGING REQUEST_TIME_LINK_CHECK NO_DRY_CANCEL" "departure order"
check pipeline_no_stale table_pipeline NO_STALE "departure order"
check pipeline_no_zone table_pipeline NO_ZONE "departure order"
check pipeline_no_ownership table_pipeline NO_OWNERSHIP "departure order"
check pipeline_neighbours table_pipeline "NO_STAGING ONE_BLOCK NEIGHBOURS" pass
check pipeline_no_passed_return table_pipeline "NO_STAGING ONE_BLOCK NEIGHBOURS NO_PASSED_RETURN" "departure order"
check pipeline_wide_requeue table_pipeline "NO_STAGING ONE_BLOCK WIDE_REQUEUE" pass
check pipeline_shared_requeue table_pipeline "NO_STAGING ONE_BLOCK WIDE_REQUEUE SHARED_REQUEUE" "departure order"

exit $status
