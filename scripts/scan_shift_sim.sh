#!/bin/bash
# Scan shift simulation

set -euo pipefail

results=build/flow/results/ihp-sg13g2/lagcorr/base
netlist=${1:-$results/6_final.v}
chains=${2:-$results/scan_chains.txt}
work=${3:-build/checks/scan_shift}
scripts=$(dirname "$0")

for file in "$netlist" "$chains"; do
  if [[ ! -s $file ]]; then
    echo "scan_shift: FAIL, $file is missing or empty"
    exit 1
  fi
done
mkdir -p "$work"
echo "scan_shift: netlist $netlist"
echo "scan_shift: chains $chains"

# Read the chain lengths
lengths=$(awk -F'\t' 'NR > 1 { count[$1]++ } END { for (c = 0; c < 8; c++) printf "+length%d=%d ", c, count[c] }' "$chains")
echo "scan_shift: expected $lengths"
chained=$(awk 'NR > 1' "$chains" | wc -l)
# Leave out the spare flops, which are on no chain until a change wires them in
spare_flops=$(grep -cE '^\s*sg13g2_sdf\w*\s+spare_g[0-9]+_flop\b' "$netlist" || true)
scan_flops=$(( $(grep -cE '^\s*sg13g2_sdf' "$netlist" || true) - spare_flops ))
echo "scan_shift: $scan_flops scan flops in the netlist and $spare_flops spare flops, $chained in the chains"
if [[ $scan_flops -ne $chained ]]; then
  echo "scan_shift: FAIL, the chains do not hold every scan flop"
  exit 1
fi

# Build cell models from the Liberty, kit memories as empty shells
lib_dir=$PDK_ROOT/ihp-sg13g2/libs.ref
read_libs="read_liberty -ignore_miss_func -ignore_miss_dir $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;"
for lib in "$lib_dir"/sg13g2_sram/lib/*_typ_*.lib; do
  read_libs="$read_libs read_liberty -lib $lib;"
done
echo "scan_shift: writing cell models"
yosys -q -l "$work/cells.log" -p "$read_libs write_verilog -noattr $work/cells.v; write_verilog -noattr -blackboxes $work/macros.v"

# Compile the netlist with Verilator
echo "scan_shift: compiling with Verilator"
rm -rf "$work/obj"
if ! verilator --cc --exe --build -j "${CHECK_THREADS:-4}" -O1 --top-module lagcorr \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique \
    -Mdir "$work/obj" -o scan_shift \
    "$work/cells.v" "$work/macros.v" "$scripts/clock_gate_cells.v" "$netlist" "$scripts/scan_shift_tb.cpp" \
    > "$work/verilator.log" 2>&1; then
  tail -20 "$work/verilator.log"
  echo "scan_shift: FAIL, the netlist did not compile"
  exit 1
fi

# Shift every chain, starting from random flop states
echo "scan_shift: running"
# shellcheck disable=SC2086
"$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 $lengths | tee "$work/scan_shift.log"
