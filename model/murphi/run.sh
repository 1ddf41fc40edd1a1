#!/bin/bash
# Every model must pass within five minutes. Then each rule that the models
# changed is put back as first written, a bound is cut by one cycle, and a
# condition of the watch is removed, and each such copy must fail.
# usage: run.sh [output directory]

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/model}
limit=300
failed=0

mkdir -p "$out" || exit 1
for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc)"
    exit 1
  fi
done

# check NAME SOURCE EXPECT: EXPECT is pass or fail
check() {
  local name=$1 source=$2 expect=$3
  local log=$out/$name.log
  local start=$SECONDS

  if ! rumur --threads 2 --output "$out/$name.c" "$source" > "$log" 2>&1; then
    echo "FAIL: $name: rumur rejected the model, see $log"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL: $name: the C compiler failed, see $log"
    failed=1
    return
  fi

  timeout $limit "$out/$name" > "$log" 2>&1
  local status=$?
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$log" | tr -s ' \t' ' ')
  if [ $status -eq 124 ]; then
    echo "FAIL: $name: ran past $limit s"
    failed=1
  elif [ $expect = pass ] && [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "pass: $name:$states ($((SECONDS - start)) s)"
  elif [ $expect = fail ] && [ $status -ne 0 ] && grep -q 'error(s) found' "$log"; then
    echo "pass: $name fails as it must: $(grep -A2 'error trace for' "$log" | tail -1 | tr -d '\t')"
  else
    echo "FAIL: $name: expected to $expect, exit status $status, see $log"
    failed=1
  fi
}

# variant NAME SOURCE FROM TO: a copy of SOURCE with one line changed
variant() {
  local name=$1 source=$2 from=$3 to=$4
  if ! grep -q -- "$from" "$source"; then
    echo "FAIL: $name: '$from' not found in $source"
    failed=1
    return 1
  fi
  sed "s/$from/$to/" "$source" > "$out/$name.m"
}

check segment_messages "$here/segment_messages.m" pass
check table_pipeline "$here/table_pipeline.m" pass
check table_watch "$here/table_watch.m" pass

if variant raw_unconditional "$here/segment_messages.m" 'RAW_IF_PENDING: true' 'RAW_IF_PENDING: false'; then
  check raw_unconditional "$out/raw_unconditional.m" fail
fi
if variant no_drain "$here/segment_messages.m" 'DRAIN_AT_FRAME_START: true' 'DRAIN_AT_FRAME_START: false'; then
  check no_drain "$out/no_drain.m" fail
fi
if variant shared_wait "$here/table_pipeline.m" 'SHARED_WAIT: false' 'SHARED_WAIT: true'; then
  check shared_wait "$out/shared_wait.m" fail
fi
if variant late_force "$here/table_pipeline.m" 'FORCE_AT: 5' 'FORCE_AT: 6'; then
  check late_force "$out/late_force.m" fail
fi
if variant short_bound "$here/table_pipeline.m" 'MARK_BOUND: 7' 'MARK_BOUND: 6'; then
  check short_bound "$out/short_bound.m" fail
fi
if variant watch_port_a_only "$here/table_watch.m" 'CLEAR_ON_PORT_B: true' 'CLEAR_ON_PORT_B: false'; then
  check watch_port_a_only "$out/watch_port_a_only.m" fail
fi
if variant watch_no_compare "$here/table_watch.m" 'WATCH_COMPARES: true' 'WATCH_COMPARES: false'; then
  check watch_no_compare "$out/watch_no_compare.m" fail
fi

if [ $failed -ne 0 ]; then
  echo "model check FAILED"
  exit 1
fi
echo "model check passed"
