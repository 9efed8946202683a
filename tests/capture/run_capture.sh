#!/usr/bin/env bash
# Scan load, one capture cycle and unload of a vyborg_crx netlist, checked against the RTL
# usage: run_capture.sh DATABASE_OR_NETLIST CHAIN_REPORT WORK_FOLDER
# CAPTURE_INVERT=FLOP inverts the expectation of one flop, to show a failure.
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 DATABASE_OR_NETLIST CHAIN_REPORT WORK_FOLDER" >&2
    exit 2
fi
design=$1
report=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
pattern=${CAPTURE_PATTERN:-$root/tests/cases/capture_pattern.txt}

fail() {
    echo "SCAN CAPTURE FAIL: $*"
    exit 1
}

# Inputs and tools
[ -f "$design" ] || fail "no database or netlist at $design"
[ -f "$report" ] || fail "no chain report at $report"
[ -f "$pattern" ] || fail "no capture pattern at $pattern"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
case "$design" in
    *.odb | *.v) ;;
    *) fail "$design is neither an .odb nor a .v" ;;
esac
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
for file in $cells/verilog/sg13g2_stdcell.v $cells/verilog/sg13g2_udp.v \
        $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
        $sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
    [ -f "$file" ] || fail "missing kit file $file"
done
for tool in openroad yosys iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work"/capture_* "$work"/chains.txt "$work"/netlist.v "$work"/rtl*.json
start=$(date +%s)

# Chain order and netlist from the design under test
netlist=$work/netlist.v
CAPTURE_DESIGN=$design CAPTURE_CHAINS=$work/chains.txt CAPTURE_NETLIST=$netlist \
    openroad -no_init -threads 4 -exit "$here/trace_chains.tcl" > "$work/trace.log" 2>&1 \
    || { grep 'TRACE FAIL\|ERROR' "$work/trace.log" | head -5; fail "chain trace failed, see $work/trace.log"; }
grep -q '^TRACE DONE' "$work/trace.log" || fail "chain trace did not finish, see $work/trace.log"
grep '^TRACE DONE' "$work/trace.log"
[ -s "$netlist" ] || fail "write_verilog wrote nothing"

# RTL flop bits, and what a synthesis of the RTL makes of them
rtl_files=$(python3 -c "import json, sys; print(' '.join('$root/' + name for name in json.load(open('$root/design.json'))['files']))") \
    || fail "cannot read the RTL file list from design.json"
for file in $rtl_files; do
    [ -f "$file" ] || fail "missing RTL file $file"
done
cat > "$work/rtl_flops.ys" <<EOF
read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_verilog -sv $rtl_files
hierarchy -check -top vyborg_crx
proc
flatten
write_json $work/rtl.json
synth -top vyborg_crx -flatten
opt -full
write_json $work/rtl_synth.json
EOF
yosys -q "$work/rtl_flops.ys" > "$work/yosys.log" 2>&1 || fail "yosys failed, see $work/yosys.log"

# Load stream, inputs and RTL state
python3 "$here/capture.py" prepare --work "$work" --chains "$work/chains.txt" --report "$report" \
    --pattern "$pattern" --rtl "$work/rtl.json" --synth "$work/rtl_synth.json" \
    || fail "test preparation failed"

# Build both simulations
models=$work/sg13g2_stdcell_qdelay.v
"$here/../common/delayed_models.sh" "$models" || fail "could not write delayed cell models"
iverilog -g2012 -DFUNCTIONAL -I "$here" -I "$work" -o "$work/capture_netlist.vvp" \
    "$here/capture_tb.sv" "$netlist" "$models" "$cells/verilog/sg13g2_udp.v" \
    "$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$work/capture_netlist_build.log" 2>&1 || { tail -20 "$work/capture_netlist_build.log"; fail "iverilog failed on the netlist"; }
iverilog -g2012 -DFUNCTIONAL -I "$here" -I "$work" -o "$work/capture_rtl.vvp" \
    "$here/capture_rtl_tb.sv" $rtl_files "$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v" \
    "$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$work/capture_rtl_build.log" 2>&1 || { tail -20 "$work/capture_rtl_build.log"; fail "iverilog failed on the RTL"; }
built=$(date +%s)

# Run both at once, from the work folder where their files are
(cd "$work" && vvp -n capture_rtl.vvp > capture_rtl.log 2>&1) &
rtl_job=$!
netlist_status=0
(cd "$work" && vvp -n capture_netlist.vvp > capture_netlist.log 2>&1) || netlist_status=$?
rtl_status=0
wait $rtl_job || rtl_status=$?
end=$(date +%s)
[ $rtl_status -eq 0 ] && grep -q '^CAPTURE RTL DONE' "$work/capture_rtl.log" \
    || fail "RTL simulation failed (vvp exit $rtl_status), see $work/capture_rtl.log"
[ $netlist_status -eq 0 ] && grep -q '^CAPTURE TB DONE' "$work/capture_netlist.log" \
    || fail "netlist simulation failed (vvp exit $netlist_status), see $work/capture_netlist.log"

# Compare
echo "design $design"
echo "preparation $((built - start)) s, simulation $((end - built)) s"
python3 "$here/capture.py" compare --work "$work" || fail "comparison failed"
