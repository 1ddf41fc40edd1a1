#!/usr/bin/env bash
# usage: tests/clock_switch_sdf/run.sh [--fault gates|bypass|drop] [--corners "ss ff"] [DATABASE [SPEF]]
set -u

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

fault=""
corners="ss ff"
while [ $# -gt 0 ]; do
  case "$1" in
    --fault)
      fault=${2:-}
      shift 2
      ;;
    --corners)
      corners=${2:-}
      shift 2
      ;;
    *)
      break
      ;;
  esac
done
case "$fault" in
  ""|gates|bypass|drop) ;;
  *) fail "--fault takes gates, bypass or drop" ;;
esac
for corner in $corners; do
  case "$corner" in
    ss|ff) ;;
    *) fail "--corners takes ss and ff" ;;
  esac
done
database=${1:+$(realpath -m "$1")}
spef=${2:+$(realpath -m "$2")}
cd "$(dirname "$0")/../.."
database=${database:-$(realpath -m build/flow/6_final.odb)}
spef=${spef:-$(realpath -m build/views/mynah_fbc_ss.spef)}
[ -f "$database" ] || fail "database $database not found"
[ -f "$spef" ] || fail "parasitics $spef not found"

out=build/clock_switch_sdf/run
if [ -n "$fault" ]; then
  out=build/clock_switch_sdf/fault_$fault
fi
rm -rf "$out"
mkdir -p "$out"

for tool in openroad iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# SDF of each corner from the routed database, one corner a session; the first also writes the netlist
netlist=1
for corner in $corners; do
  env DATABASE="$database" SPEF="$spef" CORNER=$corner OUTPUT="$out" FAULT="$fault" ${netlist:+NETLIST=1} \
    openroad -no_init -threads 1 -exit tests/clock_switch_sdf/write_sdf.tcl > "$out/sdf_$corner.log" 2>&1 &
  netlist=""
done
wait
# Any warning but the kit Liberty's own (STA-1212) fails, so that parasitics of another database are not taken.
for corner in $corners; do
  problems=$(grep -e '^Error' -e '^\[ERROR' -e '^\[WARNING' "$out/sdf_$corner.log" | grep -v 'STA-1212')
  if [ -n "$problems" ] || [ ! -s "$out/mynah_fbc_$corner.sdf" ]; then
    echo "$problems" | head -n 5
    fail "SDF at $corner not written cleanly, see $out/sdf_$corner.log"
  fi
done
[ -s "$out/mynah_fbc.v" ] && [ -s "$out/names.vh" ] || fail "netlist not written, see $out/sdf_*.log"
grep -h '^clock switch: fault' "$out"/sdf_*.log | sort -u

# Models with delay parameters, and a netlist of each corner with every instance's delays from its SDF: the slow
# corner's largest delays, the fast corner's smallest. Icarus's own SDF reader looks up every name by a scan of the
# whole flat netlist, which takes hours at this size.
python3 tests/clock_switch_sdf/prepare.py models "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" \
  tb/models "$out" || fail "cell models not prepared"
for corner in $corners; do
  choice=max
  [ $corner = ff ] && choice=min
  python3 tests/clock_switch_sdf/prepare.py delays "$out/mynah_fbc_$corner.sdf" "$out/mynah_fbc.v" "$out" \
    "$out/mynah_fbc_$corner.v" $choice > "$out/delays_$corner.log" 2>&1 &
done
wait
for corner in $corners; do
  cat "$out/delays_$corner.log" | sed "s/^/$corner: /"
  [ -s "$out/mynah_fbc_$corner.v" ] && grep -q '^prepare: delays on' "$out/delays_$corner.log" \
    || fail "delays at $corner not prepared"
done

for corner in $corners; do
  iverilog -g2012 -gspecify -I "$out" -s clock_switch_tb -o "$out/clock_switch_$corner.vvp" "$out/cells.v" \
    "$out/srams.v" "$out/mynah_fbc_$corner.v" tests/clock_switch_sdf/clock_source.sv \
    tests/clock_switch_sdf/pulse_check.sv tests/clock_switch_sdf/clock_switch_tb.sv > "$out/build_$corner.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -m 5 -i 'error' "$out/build_$corner.log"
    fail "simulation build at $corner failed, see $out/build_$corner.log"
  fi
done

# Both corners run at once. The drop fault takes pixel 100 of line 10 out of the expected third frame.
plusargs=(+case=tests/cases/narrow +seed=10)
[ "$fault" = drop ] && plusargs+=(+drop_pixel=2660)
for corner in $corners; do
  /usr/bin/time -f "%e s, %M kB" -o "$out/run_$corner.time" timeout -s KILL 7200 \
    vvp -n "$out/clock_switch_$corner.vvp" "${plusargs[@]}" > "$out/run_$corner.log" 2>&1 &
done
wait

passed=0
failed=0
for corner in $corners; do
  log="$out/run_$corner.log"
  verdict=$(grep -e '^CLOCK SWITCH PASS' -e '^CLOCK SWITCH FAIL' "$log" | tail -n 1)
  grep -e '^switch ' -e '^pulse check' -e '^frames ' -e '^FAIL' "$log" | sed "s/^/$corner: /" | head -n 60
  echo "$corner: $(cat "$out/run_$corner.time" 2> /dev/null)"
  if [ "$verdict" = "CLOCK SWITCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $corner"
  else
    failed=$((failed + 1))
    echo "FAIL $corner ${verdict:-no verdict, see $log}"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
