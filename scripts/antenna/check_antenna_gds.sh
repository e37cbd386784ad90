#!/bin/bash
# Antenna ratios of a GDS by the kit's antenna rule deck, with each driver's or diode's diffusion counted only
# from the metal layer that joins it to the gate
#
# The kit's deck (antenna.drc) takes a net with any diffusion on it as protected at every layer, and so passes
# most nets whose driver or diode only a higher metal joins. This check writes a copy of the deck that counts a
# layer's metal as zero only where diffusion is already joined at that layer, and takes the unprotected limit
# (Ant.b, 200 for metal) throughout. The copy is made at run time in OUTDIR from the kit's own file; nothing of
# the kit is kept in the repository. The GDS must hold the SRAMs' layouts, so that the metal inside them
# counts.
#
# Usage: scripts/antenna/check_antenna_gds.sh GDS OUTDIR [TOPCELL] [THREADS]
# Prints one line for each error marker, FIGURE lines, and PASS or FAIL. Fails on any marker, on a missing
# kit deck, on an edit of the deck that did not take, and on a run that did not finish.
set -uo pipefail
if [ $# -lt 2 ]; then
    sed -n '2,/^set/p' "$0" | grep '^#' ; exit 2
fi
gds=$1
out=$2
top=${3:-barreleye_rc}
threads=${4:-4}
here=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "check_antenna_gds: FAIL $*"
    exit 1
}

deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "kit deck $deck_dir/antenna.drc not found"
[ -f "$gds" ] || fail "$gds not found"
command -v klayout > /dev/null || fail "klayout not found"
mkdir -p "$out"
# KLayout takes a relative report or log path from the folder of the rule deck, so both paths are made absolute
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/antenna.lyrdb"

# The strict copy: no net counts as protected as a whole; each layer's ratio is zero where diffusion is joined
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "deck edit: the whole-net diode flag was not removed"
grep -q '{ "d" => diode, var =>' "$out/strict.drc" || fail "deck edit: the diode layer was not added per layer"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || fail "deck edit: the per-layer ratio was not changed"
grep -q "script_dir = '$deck_dir'" "$out/strict.drc" || fail "deck edit: the rule file folder was not set"

start=$SECONDS
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd log="$out/antenna_drc.log" -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -5 "$out/klayout.log"; fail "klayout ended with status $status"; }
[ -s "$out/antenna.lyrdb" ] || fail "no report written"
echo "FIGURE antenna_gds_run_s $((SECONDS - start))"
python3 "$here/antenna_report.py" "$out/antenna.lyrdb" "$out/gates.txt"
