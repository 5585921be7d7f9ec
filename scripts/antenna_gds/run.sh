#!/usr/bin/env bash
# Antenna ratios of a GDS, with the gates and metal inside the SRAMs and pads.
# check_antennas in the flow reads the abstracts, which hide both, and the
# kit's antenna deck counts a source or drain as protection on every metal
# layer once any layer joins it. The kit's deck is edited at run time (the
# edited copy stays in the output folder) so that a layer's metal counts
# unless a diffusion joins the gate through that layer or one below it, and
# so that a diode never lifts the limit: the cumulative metal ratio Ant.b
# then applies to every gate.
# usage: run.sh GDS [TOP] [OUT]; ANTENNA_THREADS sets KLayout's threads (4).
set -euo pipefail
cd "$(dirname "$0")/../.."

gds=${1:?usage: run.sh GDS [TOP] [OUT]}
top=${2:-barberry_exc}
out=${3:-build/antenna_gds}
threads=${ANTENNA_THREADS:-4}
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

for file in "$gds" "$deck_dir/antenna.drc"; do
    if [[ ! -f $file ]]; then
        echo "antenna_gds: no file $file"
        exit 1
    fi
done
command -v klayout > /dev/null || { echo "antenna_gds: no klayout"; exit 1; }
mkdir -p "$out"
# KLayout takes a relative path from the GDS's folder
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
# each edit must have taken, or the deck is the kit's own
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    if ! grep -qF "$pattern" "$out/strict.drc"; then
        echo "antenna_gds: the deck edit did not take: $pattern"
        exit 1
    fi
done

start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
        -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1; then
    tail -20 "$out/klayout.log"
    echo "antenna_gds: klayout failed"
    exit 1
fi
echo "antenna_gds: deck ran in $(( $(date +%s) - start )) s on $gds"
python3 scripts/antenna_gds/judge.py "$out/antenna.lyrdb" | tee "$out/antenna.txt"
