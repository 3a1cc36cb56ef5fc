#!/bin/bash
# Scan shift simulation of a level's placed netlist
#
# Usage: scripts/scan_shift.sh lane|frontend [DB.odb | NETLIST.v]
#        scripts/scan_shift.sh ratline TOP FRONTEND LANE
# A partition's default input is its placed database (3_place.odb). The top
# names all three, since each partition must come from the database that it
# signs off on (make scan-shift passes them).
set -uo pipefail

cd "$(dirname "$0")/.."
level=${1:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

# The top's chains run through the partitions, so it reads their netlists too
case $level in
  lane|frontend)
    inputs=("${2:-build/$level/results/asap7/$level/base/3_place.odb}")
    names=(netlist)
    timeout_seconds=3600
    ;;
  ratline)
    [ $# = 4 ] || fail "the top needs its own, the front end's and the lane's database or netlist"
    inputs=("$2" "$3" "$4")
    names=(ratline frontend lane)
    timeout_seconds=7200
    ;;
  *) fail "usage: scripts/scan_shift.sh lane|frontend [DB.odb | NETLIST.v], or ratline TOP FRONTEND LANE" ;;
esac
out=build/verification/scan_shift/$level

# Tools and files
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for input in "${inputs[@]}"; do
  [ -f "$input" ] || fail "missing $input"
done
stdcells=$flow_home/platforms/asap7/verilog/stdcell
kit_models=("$stdcells"/asap7sc7p5t_*.v "$stdcells/empty.v")
for file in "${kit_models[@]}" sim/fakeram_256x128.v sim/fakeram_256x64.v scripts/scan_shift.py; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# Write each netlist from its database
netlists=()
for index in "${!inputs[@]}"; do
  input=${inputs[$index]}
  name=${names[$index]}
  case $input in
    *.odb)
      command -v openroad > /dev/null || fail "openroad not found"
      echo "scan_shift: writing the netlist of $input"
      printf 'read_db %s\nwrite_verilog %s\n' "$input" "$out/$name.v" > "$out/write_$name.tcl"
      if ! openroad -no_init -exit -threads 1 "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1; then
        fail "openroad could not write the netlist, see $out/write_$name.log"
      fi
      netlists+=("$out/$name.v")
      ;;
    *.v) netlists+=("$input") ;;
    *) fail "$input is neither a database nor a netlist" ;;
  esac
  [ -s "${netlists[-1]}" ] || fail "empty netlist ${netlists[-1]}"
done

# Shift 256 cycles after the top's load, because a second full chain length would double a 40-minute run
hierarchy=()
if [ "$level" = ratline ]; then
  hierarchy=(--partition frontend "${netlists[1]}" --partition lane "${netlists[2]}"
             --order u_frontend u_lane0 u_lane1 u_lane2 u_lane3 --unload 256)
fi

# Trace the chains, write the bench, the renamed kit models and the scan cones
python3 scripts/scan_shift.py "${netlists[0]}" "$level" "${hierarchy[@]}" --bench "$out/scan_shift_tb.v" \
  --models "$out/cells.v" --kit-models "${kit_models[@]}" --pruned "$out/scan_cones.v" \
  --macro-models sim/fakeram_256x128.v sim/fakeram_256x64.v || fail "chain tracing failed"

# Compile; Icarus's notes on ifnone paths in the kit models are expected
echo "scan_shift: compiling with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "$out/scan_shift_tb.v" "$out/scan_cones.v" \
     "$out/cells.v" sim/fakeram_256x128.v sim/fakeram_256x64.v > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  fail "compile failed, see $out/compile.log"
fi

echo "scan_shift: simulating"
started=$SECONDS
timeout "$timeout_seconds" vvp -n "$out/scan_shift.vvp" 2>&1 | tee "$out/simulate.log"
status=${PIPESTATUS[0]}
[ "$status" = 124 ] && fail "simulation timed out after $timeout_seconds s"
[ "$status" = 0 ] || fail "simulation exited with status $status"
echo "scan_shift: simulated in $((SECONDS - started)) s"
verdict=$(grep -E '^SCAN_SHIFT (PASS|FAIL)$' "$out/simulate.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/simulate.log"
[ "$verdict" = "SCAN_SHIFT PASS" ] || fail "shifted data does not match, see $out/simulate.log"
echo "scan_shift: PASS"
