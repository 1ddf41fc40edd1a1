#!/usr/bin/env bash
# usage: tests/views_check/run.sh [--fault | --ideal] [--modes "func_hi func_lo"] [--corners "ss tt ff"] [--out DIR]
#   [VIEWS]
set -u

fail() {
  echo "FAIL $1"
  echo "views check: failed"
  exit 1
}

fault=0
conditions=sdc
out=""
modes="func_hi func_lo"
corners="ss tt ff"
while [ $# -gt 0 ]; do
  case "$1" in
    --fault)
      fault=1
      shift
      ;;
    --ideal)
      conditions=ideal
      shift
      ;;
    --out)
      out=$2
      shift 2
      ;;
    --modes)
      modes=$2
      shift 2
      ;;
    --corners)
      corners=$2
      shift 2
      ;;
    *)
      break
      ;;
  esac
done
views=$(realpath -m "${1:-build/views}")
cd "$(dirname "$0")/../.."

if [ -z "$out" ]; then
  out=build/views_check/run
  if [ $fault = 1 ]; then
    out=build/views_check/fault
  elif [ $conditions = ideal ]; then
    out=build/views_check/ideal
  fi
fi
case "$out" in
  build/*) ;;
  *) fail "--out must lie under build/" ;;
esac
rm -rf "$out"
mkdir -p "$out"

for tool in openroad python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
python3 -c "import klayout.db" 2> /dev/null || fail "the klayout Python module is not installed"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# every hand-off view
required="mynah_fbc.lef mynah_fbc.gds mynah_fbc.v mynah_fbc_shift.sdc"
for corner in ss tt ff; do
  required="$required mynah_fbc_$corner.spef"
done
for mode in func_hi func_lo; do
  required="$required mynah_fbc_$mode.sdc"
  for corner in ss tt ff; do
    required="$required mynah_fbc_${mode}_$corner.lib"
  done
done
for file in $required; do
  [ -s "$views/$file" ] || fail "view $views/$file missing or empty"
done

# The fault run reads a copy in which one clock-to-output table of FUNC_HI at SS is 25% slower and one supply strap
# is missing from the LEF, and must fail on both.
if [ $fault = 1 ]; then
  mkdir -p "$out/views"
  for file in $required; do
    ln -s "$views/$file" "$out/views/$file"
  done
  rm "$out/views/mynah_fbc_func_hi_ss.lib" "$out/views/mynah_fbc.lef"
  python3 - "$views/mynah_fbc_func_hi_ss.lib" "$out/views/mynah_fbc_func_hi_ss.lib" << 'EOF' || fail "fault not made"
import sys
text = open(sys.argv[1]).read()
pin = text.index('pin("pln_data[0]")')
table = text.index("cell_rise(template_1)", pin)
start = text.index('values("', table) + len('values("')
end = text.index('")', start)
scaled = ",".join("%.5f" % (float(value) * 1.25) for value in text[start:end].split(","))
open(sys.argv[2], "w").write(text[:start] + scaled + text[end:])
print("fault: pln_data[0] cell_rise of FUNC_HI at SS scaled by 1.25")
EOF
  python3 - "$views/mynah_fbc.lef" "$out/views/mynah_fbc.lef" << 'EOF' || fail "fault not made"
import sys
lines = open(sys.argv[1]).readlines()
pin = lines.index("  PIN VDD\n")
strap = next(index for index in range(pin, len(lines)) if lines[index].strip().startswith("RECT"))
del lines[strap]
open(sys.argv[2], "w").writelines(lines)
print("fault: one M9 strap of VDD left out of the LEF")
EOF
  views=$(realpath "$out/views")
  modes=func_hi
  corners=ss
fi

# abstract and layout
python3 tests/views_check/layout.py "$views" > "$out/layout.log" 2>&1
layout_status=$?
cat "$out/layout.log"
[ -s "$out/layout.log" ] || layout_status=1

# Each mode and corner in two sessions of one thread, the top with the macro and the block's own timing. The
# kit's Liberty warns about timing groups on its output pins, and nothing else may warn.
session() {
  local script=$1 mode=$2 corner=$3
  local base="$out/${script}_${mode}_$corner"
  env VIEWS="$views" MODE=$mode CORNER=$corner OUTPUT="$base.arcs" CONDITIONS=$conditions \
    openroad -no_init -threads 1 -exit tests/views_check/$script.tcl > "$base.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -s "$base.arcs" ] || grep -q -e '^Error' -e '\[ERROR' "$base.log"; then
    grep -m 5 -e '^Error' -e '\[ERROR' "$base.log"
    echo "FAIL $mode $corner: $script session failed, see $base.log"
    return 1
  fi
  local warnings
  warnings=$(grep '\[WARNING' "$base.log" | grep -v "STA-1212\] $FLOW_HOME/platforms/asap7/lib/" | grep -v "ODB-0394")
  if [ -n "$warnings" ]; then
    echo "$warnings" | head -n 5
    echo "FAIL $mode $corner: $script session warns, see $base.log"
    return 2
  fi
  return 0
}

passed=0
total=0
for mode in $modes; do
  for corner in $corners; do
    total=$((total + 1))
    start=$(date +%s)
    session top $mode $corner
    top_status=$?
    session block $mode $corner
    block_status=$?
    if [ $top_status = 1 ] || [ $block_status = 1 ]; then
      continue
    fi
    python3 tests/views_check/compare.py "$out/block_${mode}_$corner.arcs" "$out/top_${mode}_$corner.arcs" \
      "$mode $corner" "$out/compare_${mode}_$corner.txt" && [ $top_status = 0 ] && [ $block_status = 0 ] \
      && passed=$((passed + 1))
    echo "$mode $corner: $(( $(date +%s) - start )) s"
  done
done

if [ $layout_status -ne 0 ]; then
  echo "FAIL layout: abstract or GDS, see $out/layout.log"
fi
layout=passes
[ $layout_status = 0 ] || layout=fails
echo "views check: $passed of $total modes and corners pass, layout $layout"
[ $passed = $total ] && [ $layout_status = 0 ]
