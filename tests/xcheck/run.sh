#!/usr/bin/env bash
# Four-state reset check of a netlist in Icarus: run.sh NETLIST [WORK]
set -euo pipefail
netlist=${1:?netlist}
work=${2:-build/xcheck}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    if [ ! -f "$file" ]; then
        echo "XCHECK FAIL missing $file"
        exit 1
    fi
done
command -v iverilog >/dev/null || { echo "XCHECK FAIL iverilog not found"; exit 1; }

mkdir -p "$work"

# Behind a clock tree the kit's flop models need a Q delay in Icarus
models=$work/sg13g2_stdcell_qdelay.v
tests/common/delayed_models.sh "$models" || { echo "XCHECK FAIL cell models"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -o "$work/xcheck.vvp" -s xcheck_tb \
    tests/xcheck/xcheck_tb.v "$netlist" "$models" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "XCHECK FAIL build"; exit 1; }
timeout 600 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || true
cat "$work/run.log" | grep XCHECK
grep -q "^XCHECK PASS" "$work/run.log"
