#!/usr/bin/env bash
# Reads one layout with the stricter copy of the kit's antenna deck that the sign-off command's guide gives (it
# credits a diffusion only on the layers up to where it joins the net) and writes every marker's cumulative ratios
# to OUT/summary.txt, with the markers over the kit's limit of 200. This is a reading, not a sign-off check. It fails
# when the run does not complete or its report cannot be read, never on a ratio.
set -euo pipefail
gds=$(realpath -m "$1")
out=$(realpath -m "$2")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

rm -rf "$out"
mkdir -p "$out"
[[ -f $gds ]] || { echo "antenna: $gds is missing" >&2; exit 1; }
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
for pattern in '"d" => diode' 'area(d) > 0.16 ? 0 :'; do
    grep -qF "$pattern" "$out/strict.drc" || { echo "antenna: the deck no longer takes the substitution '$pattern'" >&2; exit 1; }
done
status=0
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=nbfe -rd report="$out/antenna.lyrdb" > "$out/run.log" 2>&1 \
    || status=$?
if [[ $status -ne 0 || ! -s $out/antenna.lyrdb ]]; then
    echo "antenna: the run did not complete (exit status $status), see $out/run.log" >&2
    exit 1
fi
python3 - "$out/antenna.lyrdb" > "$out/summary.txt" <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as tree

root = tree.parse(sys.argv[1]).getroot()
items = root.find('items')
if items is None:
    sys.exit('antenna: the report has no items section')
rows = []
for item in items.findall('item'):
    category = item.findtext('category', '').strip("'")
    text = ' '.join(value.text or '' for value in item.iter('value'))
    sums = [float(number) for number in re.findall(r'\[#sum_m1_\w+\]\s+(?:float:\s*)?([0-9.]+)', text)]
    if not sums:
        sys.exit(f'antenna: no cumulative ratio in a {category} item: {text[:200]}')
    rows.append((max(sums), category, text))
print(f'markers {len(rows)}, over 200: {sum(1 for ratio, _, _ in rows if ratio > 200)}')
for ratio, category, text in sorted(rows, reverse=True):
    print(f'{ratio:8.2f}  {category}  {text[:300]}')
PYTHON
cat "$out/summary.txt"
