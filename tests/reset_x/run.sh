#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/reset_x}
rtl=${2:-rtl}
mkdir -p "$out/rtl"

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Kit models of the clock cells that the RTL instantiates, renamed to the threshold the RTL names. The timing
# checks are dropped and their delayed copies of the inputs replaced by the inputs, because an Icarus without
# timing checks leaves those copies undriven and the clock gate output unknown.
cells="$out/cells_l.v"
python3 - "$cells" "${FLOW_HOME:-}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_{SIMPLE,INVBUF,AO,SEQ}_RVT_*.v <<'EOF'
import re, sys
wanted = ['ICGx2', 'INVx2', 'AO22x2', 'AND2x2', 'OR3x2', 'BUFx6f']
found = []
text = []
for name in sys.argv[2:]:
    try:
        source = open(name).read()
    except OSError:
        continue
    for cell in wanted:
        match = re.search(r'^module %s_ASAP7_75t_R\b.*?^endmodule' % cell, source, re.S | re.M)
        if match and cell not in found:
            found.append(cell)
            model = match.group(0).replace('_ASAP7_75t_R', '_ASAP7_75t_L')
            model = re.sub(r'^\s*specify\b.*?^\s*endspecify\b', '', model, flags=re.S | re.M)
            model = re.sub(r'^\s*wire delayed_.*\n', '', model, flags=re.M)
            text.append(re.sub(r'\bdelayed_(\w+)', r'\1', model))
    text += re.findall(r'^`ifdef _udp_def_.*?^`endif', source, re.S | re.M)
missing = [cell for cell in wanted if cell not in found]
if missing:
    sys.exit('kit models not found: ' + ' '.join(missing))
open(sys.argv[1], 'w').write('`timescale 1ns/1ps\n' + '\n\n'.join(text) + '\n')
EOF
if [ $? -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

design_files=$(python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[1], os.path.basename(name)) for name in json.load(open("design.json"))["files"]))' "$rtl")
if [ $? -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb "$cells" $design_files tb/models/*.sv tests/reset_x/reset_x_tb.sv \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 'error' "$out/build.log"
  echo "compile failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1
code=$?
grep -e '^FAIL' -e '^PASS' "$out/run.log" | head -n 40
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
if [ $code -ne 0 ] || [ -z "$summary" ]; then
  echo "simulation did not finish, see $out/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
echo "$summary" | grep -q ' 0 failed$'
