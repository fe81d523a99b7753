#!/bin/bash
# Strict antenna run on the final GDS: the kit's antenna deck with a gate's own diode credit taken away where a net
# reaches it only through a higher metal, as for the SRAM inputs. Ratios up to 220 against the limit of 200 may stand.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

gds=${GDS:-build/pnr/final.gds}
out=${ANTENNA_DIR:-build/antenna}
limit=${ANTENNA_STRICT_LIMIT:-220}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "STRICT ANTENNA FAIL: $*" >&2
  exit 1
}

[ -f "$gds" ] || fail "no $gds"
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# DECK
# A run-time copy outside the repository, changed as the tool notes for SRAM inputs describe.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
cmp -s "$decks/antenna.drc" "$out/strict.drc" && fail "the deck was not changed"

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=rotorua_vdec -rd report="$out/strict.lyrdb" \
  > "$out/strict.log" 2>&1 || fail "klayout stopped, see $out/strict.log"
[ -f "$out/strict.lyrdb" ] || fail "no report $out/strict.lyrdb"

# RESULT
python3 - "$out/strict.lyrdb" "$limit" <<'PY'
import re
import sys
import xml.etree.ElementTree as tree

report, limit = sys.argv[1], float(sys.argv[2])
root = tree.parse(report).getroot()
counts, over, worst = {}, 0, 0.0
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    ratios = [float(match) for value in item.iter("value")
              for match in re.findall(r"_ratio\] float: ([\d.e+-]+)", value.text or "")]
    if not ratios:
        sys.exit(f"marker without a ratio in category {category}")
    worst = max(worst, max(ratios))
    over += max(ratios) > limit
for category, count in sorted(counts.items()):
    print(f"{category}: {count} markers")
print(f"markers {sum(counts.values())}, worst ratio {worst:.1f}, over {limit:.0f}: {over}")
sys.exit(1 if over else 0)
PY
