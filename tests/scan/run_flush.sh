#!/usr/bin/env bash
# Scan flush of a vyborg_crx netlist through every chain
# usage: run_flush.sh DATABASE_OR_NETLIST CHAIN_REPORT WORK_FOLDER
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 DATABASE_OR_NETLIST CHAIN_REPORT WORK_FOLDER" >&2
    exit 2
fi
design=$1
report=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "SCAN FLUSH FAIL: $*" >&2
    exit 1
}

# Inputs and tools
[ -f "$design" ] || fail "no database or netlist at $design"
[ -f "$report" ] || fail "no chain report at $report"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
    [ -f "$file" ] || fail "missing kit model $file"
done
for tool in iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work"

# Netlist
case "$design" in
    *.odb)
        command -v openroad > /dev/null || fail "openroad not found"
        netlist=$work/scan_netlist.v
        rm -f "$netlist"
        SCAN_ODB=$design SCAN_NETLIST=$netlist \
            openroad -no_init -threads 1 -exit "$here/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || fail "write_verilog failed, see $work/write_netlist.log"
        [ -s "$netlist" ] || fail "write_verilog wrote nothing"
        ;;
    *.v)
        netlist=$design
        ;;
    *)
        fail "$design is neither an .odb nor a .v"
        ;;
esac

# Chain lengths, rows of: chain domain length ...
lengths=()
while read -r chain domain length rest; do
    case "$chain" in
        '#'* | chain | '') continue ;;
    esac
    [[ "$chain" =~ ^[0-9]+$ && "$length" =~ ^[0-9]+$ ]] || fail "unreadable report line: $chain $domain $length $rest"
    [ -z "${lengths[$chain]:-}" ] || fail "chain $chain listed twice in $report"
    lengths[$chain]=$length
done < "$report"
plusargs=()
for chain in 0 1 2 3 4 5 6 7 8 9; do
    [ -n "${lengths[$chain]:-}" ] || fail "chain $chain missing from $report"
    plusargs+=("+length$chain=${lengths[$chain]}")
done
[ ${#lengths[@]} -eq 10 ] || fail "$report lists ${#lengths[@]} chains, not 10"

# Cell models with a flop delay
models=$work/sg13g2_stdcell_qdelay.v
"$here/../common/delayed_models.sh" "$models" || fail "could not write delayed cell models"

# Build and run
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$work/scan_flush.vvp" \
    "$here/scan_flush_tb.sv" "$netlist" "$models" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "iverilog failed, see $work/build.log"; }
built=$(date +%s)

status=0
vvp -n "$work/scan_flush.vvp" "${plusargs[@]}" > "$work/scan_flush.log" 2>&1 || status=$?
end=$(date +%s)
grep -v '^VCD\|^WARNING' "$work/scan_flush.log" | tail -16
echo "netlist $netlist, build $((built - start)) s, simulation $((end - built)) s"

if [ $status -ne 0 ] || ! grep -q '^SCAN FLUSH PASS' "$work/scan_flush.log"; then
    fail "see $work/scan_flush.log (vvp exit $status)"
fi
