#!/usr/bin/env bash
# Runs the kit's density rules on one layout and writes each layer's density and the rules that fail to
# OUT/summary.txt. The block carries no fill, so its minimum-density rules can be met only once chip integration has
# filled the die; the summary gives the figures that the fill starts from. The script fails when the kit's run does
# not complete or its log lacks a layer's density, never on a density figure.
set -euo pipefail
gds=$1
out=$2
threads=$3
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

rm -rf "$out"
mkdir -p "$out"
[[ -f $gds ]] || { echo "density: $gds is missing" >&2; exit 1; }
status=0
"${PYTHON_EXE:-python3}" "$deck" --path="$gds" --topcell=nbfe --run_dir="$out" --density_only --density_thr="$threads" \
    > "$out/run.log" 2>&1 || status=$?
if ! grep -q "KLayout DRC run for density table completed" "$out/run.log"; then
    echo "density: the kit's run did not complete (exit status $status), see $out/run.log" >&2
    exit 1
fi
{
    echo "density of $gds"
    sed -n 's/.* : \(.* Density % = .*\)$/\1/p' "$out/run.log"
} > "$out/summary.txt"
layers=$(grep -c "Density %" "$out/summary.txt" || true)
if [[ $layers -ne 10 ]]; then
    echo "density: $layers layers in $out/run.log, expected Activ, GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2 and LBE" >&2
    exit 1
fi
if grep -q "Violated rules are" "$out/run.log"; then
    sed -n 's/.*\(Violated rules are : .*\)$/\1/p' "$out/run.log" >> "$out/summary.txt"
else
    echo "no density rule is violated" >> "$out/summary.txt"
fi
cat "$out/summary.txt"
