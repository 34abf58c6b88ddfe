#!/bin/bash
# STRICT ANTENNA CHECK
# The kit's KLayout antenna deck credits a net with a protection diode as soon as any diode is on the net,
# also where only a higher metal joins the diode to the gate, so that while a lower metal is etched the gate
# is unprotected. The notes of the sign-off command (signoff help closing, ihp-sg13g2) say that sign-off
# does not see such antennas, and give this stricter reading of the deck: a diode counts for a layer only
# when it is joined at that layer or below. The deck is derived from the kit's own at run time, into the
# output folder, and the check fails if the derivation does not change exactly the three expected lines.
#
# Usage: antenna_strict.sh GDS TOPCELL OUTDIR
# Writes OUTDIR/strict.drc, OUTDIR/antenna.lyrdb and OUTDIR/klayout.log; the verdict comes from
# scripts/antenna_strict.py on the report.
set -euo pipefail
gds=$(realpath "$1")
top=$2
out=$(realpath -m "$3")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/antenna.drc
[ -f "$gds" ] || { echo "ANTENNA ERROR: no GDS at $gds"; exit 1; }
[ -f "$deck" ] || { echo "ANTENNA ERROR: no antenna deck at $deck"; exit 1; }
command -v klayout > /dev/null || { echo "ANTENNA ERROR: klayout not found"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$out/strict.drc"
changed=$(diff "$deck" "$out/strict.drc" | grep -c '^>' || true)
if [ "$changed" -ne 4 ]; then
  # Three rule lines and the deck's own folder, which the copy must name since it runs from elsewhere.
  echo "ANTENNA ERROR: the strict deck differs from the kit's in $changed lines, not 4; the kit's deck has changed"
  exit 1
fi
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd threads=4 \
  -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1 \
  || { tail -20 "$out/klayout.log"; echo "ANTENNA ERROR: klayout failed"; exit 1; }
[ -s "$out/antenna.lyrdb" ] || { echo "ANTENNA ERROR: klayout wrote no report"; exit 1; }
