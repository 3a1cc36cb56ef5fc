#!/bin/bash
# Scan shift simulation of a level's placed netlist
#
# Usage: scripts/scan_shift.sh lane|frontend [DB.odb | NETLIST.v]
# The default input is the level's placed database (3_place.odb).
set -uo pipefail

cd "$(dirname "$0")/.."
level=${1:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
timeout_seconds=3600

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

# The top's chains run through the partitions, which its netlist holds as blocks
case $level in
  lane|frontend) ;;
  *) fail "usage: scripts/scan_shift.sh lane|frontend [DB.odb | NETLIST.v]" ;;
esac
input=${2:-build/$level/results/asap7/$level/base/3_place.odb}
out=build/verification/scan_shift/$level

# Tools and files
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$input" ] || fail "missing $input"
stdcells=$flow_home/platforms/asap7/verilog/stdcell
kit_models=("$stdcells"/asap7sc7p5t_*.v "$stdcells/empty.v")
for file in "${kit_models[@]}" sim/fakeram_256x128.v sim/fakeram_256x64.v scripts/scan_shift.py; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# Write the netlist from the database
case $input in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    echo "scan_shift: writing the netlist of $input"
    printf 'read_db %s\nwrite_verilog %s\n' "$input" "$out/netlist.v" > "$out/write_netlist.tcl"
    if ! openroad -no_init -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1; then
      fail "openroad could not write the netlist, see $out/write_netlist.log"
    fi
    netlist=$out/netlist.v
    ;;
  *.v) netlist=$input ;;
  *) fail "$input is neither a database nor a netlist" ;;
esac
[ -s "$netlist" ] || fail "empty netlist $netlist"

# Trace the chains, write the bench, the renamed kit models and the scan cones
python3 scripts/scan_shift.py "$netlist" "$level" --bench "$out/scan_shift_tb.v" --models "$out/cells.v" \
  --kit-models "${kit_models[@]}" --pruned "$out/scan_cones.v" \
  --macro-models sim/fakeram_256x128.v sim/fakeram_256x64.v || fail "chain tracing failed"

# Compile; Icarus's notes on ifnone paths in the kit models are expected
echo "scan_shift: compiling with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "$out/scan_shift_tb.v" "$out/scan_cones.v" \
     "$out/cells.v" sim/fakeram_256x128.v sim/fakeram_256x64.v > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  fail "compile failed, see $out/compile.log"
fi

echo "scan_shift: simulating"
timeout "$timeout_seconds" vvp -n "$out/scan_shift.vvp" 2>&1 | tee "$out/simulate.log"
status=${PIPESTATUS[0]}
[ "$status" = 124 ] && fail "simulation timed out after $timeout_seconds s"
[ "$status" = 0 ] || fail "simulation exited with status $status"
verdict=$(grep -E '^SCAN_SHIFT (PASS|FAIL)$' "$out/simulate.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/simulate.log"
[ "$verdict" = "SCAN_SHIFT PASS" ] || fail "shifted data does not match, see $out/simulate.log"
echo "scan_shift: PASS"
