#!/usr/bin/env bash
# usage: tests/scan_shift/run.sh [--icarus] [--fault swap|tie] DATABASE
set -u

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

fault=""
tools="openroad verilator"
simulator=verilator
while [ $# -gt 1 ]; do
  case "$1" in
    --fault)
      fault=$2
      shift 2
      ;;
    --icarus)
      simulator=icarus
      tools="openroad iverilog vvp"
      shift
      ;;
    *)
      break
      ;;
  esac
done
case "$fault" in
  ""|swap|tie) ;;
  *) fail "--fault takes swap or tie" ;;
esac
[ -n "${1:-}" ] || fail "usage: tests/scan_shift/run.sh [--icarus] [--fault swap|tie] DATABASE"
database=$(realpath -m "$1")
[ -f "$database" ] || fail "database $1 not found"
cd "$(dirname "$0")/../.."

out=build/scan_shift
if [ -n "$fault" ]; then
  out=build/scan_shift/fault_$fault
fi
rm -rf "$out/obj" "$out/scan_shift.vvp" "$out/mynah_fbc.v" "$out/chains.txt"
mkdir -p "$out"

for tool in $tools; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# netlist and the chains traced in it
env DATABASE="$database" OUTPUT="$out" FAULT="$fault" openroad -no_init -threads 4 -exit tests/scan_shift/netlist.tcl \
  > "$out/netlist.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/mynah_fbc.v" ] || [ ! -s "$out/chains.txt" ]; then
  grep -m 5 -e 'Error' -e 'ERROR' "$out/netlist.log"
  fail "netlist not written, see $out/netlist.log"
fi
grep '^scan shift: fault' "$out/netlist.log"

# Cell models for every threshold. The kit has models only for R and its flops and clock gate are UDPs, which
# Verilator cannot read, so those come from cells.v and the kit's combinational models are renamed for L and SL.
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
models="$out/cells.v"
: > "$models"
for group in AO INVBUF OA SIMPLE; do
  file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)
  [ -n "$file" ] || fail "kit model for $group not found in $kit"
  for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" >> "$models"
  done
done
for vt in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" tests/scan_shift/cells.v >> "$models"
done

# Verilator starts every flop from a random value, so that nothing rests on a chance initial state. Icarus starts
# them unknown, and any unknown left on scan_out after the flush fails.
if [ $simulator = verilator ]; then
  verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$models" tb/models/*.sv "$out/mynah_fbc.v" tests/scan_shift/scan_shift_tb.sv > "$out/build.log" 2>&1
  built=$?
  run=("$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7)
else
  iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
    "$models" tb/models/*.sv "$out/mynah_fbc.v" tests/scan_shift/scan_shift_tb.sv > "$out/build.log" 2>&1
  built=$?
  run=(vvp -n "$out/scan_shift.vvp")
fi
if [ $built -ne 0 ]; then
  grep -m 5 -i 'error' "$out/build.log"
  fail "simulation build failed, see $out/build.log"
fi

timeout 900 "${run[@]}" +chains="$out/chains.txt" > "$out/run.log" 2>&1
code=$?
grep -e '^shifting' -e '^PASS' -e '^FAIL' "$out/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
if [ $code -ne 0 ] || [ -z "$summary" ]; then
  [ $code -eq 124 ] && echo "simulation timed out"
  fail "simulation did not finish, see $out/run.log"
fi
echo "$summary"
echo "$summary" | grep -q ' 0 failed$'
