#!/usr/bin/env bash
# usage: flow/stage.sh NAME OUTPUT INPUT... -- COMMAND...
# runs COMMAND unless OUTPUT exists and the content of every INPUT, and the command itself, hashes as at the last run
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

out_dir=build/flow
mkdir -p "$out_dir/logs"
stamp="$out_dir/$name.hash"

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "$name: missing input $input" >&2
    exit 1
  fi
done
digest=$( { sha256sum "${inputs[@]}"; echo "$*"; } | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: inputs unchanged, $output kept"
  exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $out_dir/logs/$name.log"
if ! "$@" > "$out_dir/logs/$name.log" 2>&1; then
  tail -n 30 "$out_dir/logs/$name.log" >&2
  echo "$name: failed" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$name: finished without writing $output" >&2
  exit 1
fi
echo "$digest" > "$stamp"
