#!/bin/bash
# Four-state check of the top's control outputs
#
# Usage: scripts/four_state.sh [--qualified] [--case NAME] [FILE...]
# Each FILE stands in for the RTL file of the same name.
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/verification/four_state
timeout_seconds=900

fail() {
  echo "four_state: $*"
  echo "four_state: FAIL"
  exit 1
}

# Options
plusargs=()
case_name=nss1
while [ $# -gt 0 ]; do
  case $1 in
    --qualified) plusargs+=(+qualified); shift ;;
    --case) case_name=$2; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
plusargs+=("+case=$case_name")

# Tools
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Sources: kit-cell and SRAM models, the top's RTL, the bench
sources=(sim/kit_cells.v sim/fakeram_256x128.v sim/fakeram_256x64.v
  rtl/common/ratline_pkg.sv rtl/common/clock_gate.sv rtl/common/reset_sync.sv
  rtl/common/sram_256x128.sv rtl/common/sram_256x64.sv)
sources+=(rtl/frontend/*.sv rtl/lane/*.sv rtl/top/*.sv)

# Put each replacement in place of the file of the same name
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "replacement $replacement not found"
  found=0
  for i in "${!sources[@]}"; do
    if [ "$(basename "${sources[$i]}")" = "$(basename "$replacement")" ]; then
      echo "four_state: ${sources[$i]} replaced by $replacement"
      sources[$i]=$replacement
      found=1
    fi
  done
  [ $found = 1 ] || fail "replacement $replacement matches no RTL file"
done
sources+=(sim/four_state_tb.sv)

for file in "${sources[@]}" "tests/cases/$case_name/meta.hex" "tests/cases/$case_name/stimulus.hex"; do
  [ -f "$file" ] || fail "missing $file"
done

# Compile; Icarus's notes on constant selects in always_comb are expected
mkdir -p "$out"
echo "four_state: compiling ${#sources[@]} files with $(iverilog -V 2>&1 | head -1)"
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb "${sources[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -20
  fail "compile failed, see $out/compile.log"
fi

# Simulate, with the bench's progress shown as it runs
echo "four_state: simulating ${plusargs[*]}"
timeout "$timeout_seconds" vvp -n "$out/four_state.vvp" "${plusargs[@]}" 2>&1 | tee "$out/simulate.log"
status=${PIPESTATUS[0]}
[ "$status" = 124 ] && fail "simulation timed out after $timeout_seconds s"
[ "$status" = 0 ] || fail "simulation exited with status $status"

# Judge the bench's last verdict line
verdict=$(grep -E '^FOUR_STATE (PASS|FAIL)$' "$out/simulate.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/simulate.log"
[ "$verdict" = "FOUR_STATE PASS" ] || fail "control outputs unknown after reset, see $out/simulate.log"
echo "four_state: PASS"
