#!/bin/bash
# Four-state reset simulation

set -euo pipefail

design=${1:-build/flow/results/ihp-sg13g2/lagcorr/base/1_2_yosys.v}
work=${2:-build/checks/four_state}
scripts=$(dirname "$0")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# Take the RTL or one netlist
if [[ $design == rtl ]]; then
  sources=(rtl/*.v)
else
  sources=("$design")
fi
for file in "${sources[@]}"; do
  if [[ ! -s $file ]]; then
    echo "four_state: FAIL, $file is missing or empty"
    exit 1
  fi
done
echo "four_state: design ${sources[*]}"

# Compile with the kit's cell and memory models
echo "four_state: compiling with Icarus"
if ! iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
    "$scripts/four_state_tb.v" "${sources[@]}" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$memories/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$work/iverilog.log" 2>&1; then
  tail -20 "$work/iverilog.log"
  echo "four_state: FAIL, the design did not compile"
  exit 1
fi

# Run, and accept only an explicit pass
echo "four_state: running"
vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"
grep -q '^four_state: PASS' "$work/four_state.log"
