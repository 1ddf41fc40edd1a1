#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
out=${1:-build/tb}
mkdir -p "$out"

# kit models of the clock cells that the RTL instantiates, at the threshold the RTL names
cells="$out/cells_l.v"
if [ ! -s "$cells" ]; then
  for f in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_{SIMPLE,INVBUF,AO,SEQ}*.v; do
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$f"
  done > "$cells"
fi

read_design() {
  python3 -c "
import json, sys
design = json.load(open('design.json'))
bench = design['bench']
field = sys.argv[1]
if field == 'design':
    print(' '.join(design['files']))
elif field == 'bench':
    print(' '.join(bench['files']))
elif field == 'top':
    print(bench['top'])
elif field == 'period':
    print(design['clocks'][0]['period_ns'])
elif field == 'runs':
    print('\n'.join(bench['plusargs']))
" "$1"
}

design_files=$(read_design design)
bench_files=$(read_design bench)
top=$(read_design top)
period=$(read_design period)

verilator --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
  -DFUNCTIONAL -DUNIT_DELAY= -Irtl --top-module "$top" --Mdir "$out/obj" -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $design_files tb/models/*.sv "$cells" $bench_files > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$out/build.log"
  echo "bench build failed, see $out/build.log"
  exit 1
fi

passed=0
failed=0
number=0
while IFS= read -r plusargs; do
  [ -z "$plusargs" ] && continue
  number=$((number + 1))
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$number.log"
  start=$(date +%s.%N)
  "$out/obj/bench" $plusargs "+period_ns=$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # the verdict is the last line before Verilator's own closing lines
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-30s %6.1f s %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")
    printf 'FAIL %-30s %6.1f s %s (%s)\n' "$name" "$seconds" "${reason:-$last}" "$log"
  fi
done <<< "$(read_design runs)"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
