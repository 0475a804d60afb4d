#!/usr/bin/env bash
set -euo pipefail

name=$1
inputs=$2
targets=$3
outputs=$4

stamps=$FLOW_BUILD/stamps
mkdir -p "$stamps"

# the stage is run again when the content of any input differs from its last good run, whatever the file dates say
key=$( {
    echo "$name $targets"
    for file in $inputs; do
        if [[ ! -f $file ]]; then
            echo "stage $name: input $file is missing" >&2
            exit 1
        fi
        sha256sum "$file"
    done
} | sha256sum | cut -d' ' -f1 )

current=yes
[[ -f $stamps/$name ]] && [[ $(cat "$stamps/$name") == "$key" ]] || current=no
for file in $outputs; do
    [[ -f $file ]] || current=no
done
if [[ $current == yes ]]; then
    echo "stage $name: inputs unchanged, kept"
    exit 0
fi

rm -f "$stamps/$name"
echo "stage $name: running $targets"
eval "$ORFS $targets"
for file in $outputs; do
    [[ -f $file ]] || { echo "stage $name: $file was not written" >&2; exit 1; }
done
echo "$key" > "$stamps/$name"
