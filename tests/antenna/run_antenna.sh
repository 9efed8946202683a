#!/usr/bin/env bash
# Antenna rules on a GDS, counting a driver or diode only from the metal that joins it
# Usage: tests/antenna/run_antenna.sh GDS TOPCELL OUT_DIR
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
# KLayout reads a relative report path from the GDS's folder
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=${ANTENNA_THREADS:-4}
python=${PYTHON_EXE:-python3}

test -s "$gds" || { echo "FAIL: $gds is missing"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# The kit's deck counts a net's driver diffusion on every layer once any metal
# joins it. This copy gives a layer's metal a zero share only where a diode or
# driver is already joined at that layer, and drops the flag that lets a net
# with a diode reach the higher limit. Each edit must match.
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    grep -qF "$edit" "$out/strict.drc" || { echo "FAIL: the deck edit '$edit' matched nothing"; exit 1; }
done

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/deck.log" \
    > "$out/klayout.log" 2>&1 || { tail -20 "$out/klayout.log"; echo "FAIL: klayout stopped"; exit 1; }
# An error while the report is written still ends KLayout with status 0
if grep -q '^ERROR' "$out/klayout.log"; then
    grep '^ERROR' "$out/klayout.log" | head -5
    echo "FAIL: the deck reported an error"
    exit 1
fi
echo "strict antenna deck on $gds: $(( $(date +%s) - start )) s"

# Gates over the rules, named from the layout database when ANTENNA_ODB is set
result=0
"$python" "$root/tests/antenna/antenna_report.py" "$out/antenna.lyrdb" "$out/points.txt" || result=$?
if [ "$result" -ne 0 ] && [ -s "$out/points.txt" ] && [ -n "${ANTENNA_ODB:-}" ]; then
    ANTENNA_POINTS="$out/points.txt" openroad -exit -threads 1 "$root/tests/antenna/name_gates.tcl" 2>&1 | grep '^gate at' || true
fi
exit $result
