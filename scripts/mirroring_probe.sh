#!/bin/bash
# Tree stage of the tile five times from one placed database, each run in fresh sessions as flow/tile.mk runs it
# Usage: scripts/mirroring_probe.sh PLACED.odb OUTPUT_FOLDER [REFERENCE_CTS.odb]
set -euo pipefail
cd "$(dirname "$0")/.."
placed=$1
out=$2
reference=${3:-}
mkdir -p "$out"

# Name, master, orientation and place of every instance
cat > "$out/layout.tcl" <<'TCL'
read_db $::env(PROBE_DB)
set file [open $::env(PROBE_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getOrient] $x $y"
}
close $file
TCL
layout() {
    PROBE_DB=$1 PROBE_OUT=$2.unsorted openroad -no_init -no_splash -exit "$out/layout.tcl" > "$2.log" 2>&1
    sort "$2.unsorted" > "$2" && rm "$2.unsorted"
}

# The stage's two sessions, five times at the release's thread count
threads=8
rm -f "$out/times.txt"
for run in 1 2 3 4 5; do
    start=$(date +%s)
    TILE_INPUT=$placed TILE_OUTPUT=$out/unmirrored_$run.odb TILE_BUILD=$out \
        openroad -no_init -no_splash -threads $threads -exit flow/tile/cts.tcl > "$out/tree_$run.log" 2>&1
    middle=$(date +%s)
    TILE_INPUT=$out/unmirrored_$run.odb TILE_OUTPUT=$out/cts_$run.odb TILE_BUILD=$out \
        openroad -no_init -no_splash -threads $threads -exit flow/tile/mirror.tcl > "$out/mirror_$run.log" 2>&1
    echo "run $run: tree $(( middle - start )) s, mirroring $(( $(date +%s) - middle )) s" | tee -a "$out/times.txt"
    layout "$out/unmirrored_$run.odb" "$out/unmirrored_$run.txt"
    layout "$out/cts_$run.odb" "$out/cts_$run.txt"
done

# Instances whose master, orientation or place differ
compare() {
    local count
    count=$(diff "$out/$1.txt" "$out/$2.txt" | grep -c '^<' || true)
    echo "$1 against $2: $count of $(wc -l < "$out/$1.txt") instances differ"
    diff "$out/$1.txt" "$out/$2.txt" | grep '^[<>]' | head -n 20 || true
}
if [ -n "$reference" ]; then
    layout "$reference" "$out/reference.txt"
fi
{
    for run in 2 3 4 5; do
        compare unmirrored_1 unmirrored_$run
        compare cts_1 cts_$run
    done
    if [ -n "$reference" ]; then
        compare reference cts_1
    fi
    layouts=$(sha256sum "$out"/cts_?.txt | cut -c1-64 | sort -u | wc -l)
    echo "tree stage: $layouts distinct layouts in 5 runs at $threads threads"
    grep -h -A3 "DPL-0020" "$out"/mirror_?.log | grep "DPL-0020\|DPL-0022"
} | tee "$out/summary.txt"
