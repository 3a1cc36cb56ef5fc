#!/usr/bin/env bash
# Top-level netlist for the early checks
# The partitions stay black boxes with their RTL ports, because CI does not
# place them; signoff's early run then judges the top's own constraints.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/ratline/early}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"

# Unpack the LVT slow libraries
echo "top_netlist: unpacking libraries"
for group in SIMPLE AO OA INVBUF; do
  zcat "$lib/asap7sc7p5t_${group}_LVT_SS_nldm_2"*.lib.gz > "$out/lib/$group.lib"
done
cp "$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$out/lib/SEQ.lib"

libs=""
for group in SIMPLE AO OA INVBUF SEQ; do
  libs="$libs -liberty $out/lib/$group.lib"
done
files=$(ls "$root"/rtl/common/ratline_pkg.sv "$root"/rtl/common/*.sv "$root"/rtl/frontend/*.sv "$root"/rtl/lane/*.sv "$root"/rtl/top/*.sv | awk '!seen[$0]++' | tr "\n" " ")

# Synthesise the top with the partitions as black boxes
echo "top_netlist: synthesising ratline"
cat > "$out/top.ys" <<EOT
read_liberty -lib $out/lib/SEQ.lib
read_liberty -lib $lib/fakeram_256x128.lib
read_liberty -lib $lib/fakeram_256x64.lib
read_slang $files --top ratline --blackboxed-module frontend --blackboxed-module lane
hierarchy -top ratline
synth -top ratline
dfflibmap -liberty $out/lib/SEQ.lib -dont_use DFFHQx4_ASAP7_75t_L
abc -D 925 $libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt_clean
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
stat $libs
write_verilog -noattr -noexpr $out/ratline.v
EOT
yosys -q -l "$out/yosys.log" -s "$out/top.ys" > /dev/null

# Drop the black boxes' default parameters, which the timer's reader rejects
python3 - "$out/ratline.v" <<'EOT'
import re, sys
path = sys.argv[1]
text = open(path).read()
text = re.sub(r"\b(lane|frontend) #\(.*?\n\s*\) ", r"\1 ", text, flags=re.S)
open(path, "w").write(text)
EOT
grep -E "cells$" "$out/yosys.log" | tail -1
echo "top_netlist: wrote $out/ratline.v"
