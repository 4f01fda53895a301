#!/bin/bash
# Tree stage of the tile three times from one placed database, each in a fresh session:
# as the flow runs it (twice), and with optimize_mirroring moved to a session of its own.
# Usage: scripts/mirroring_probe.sh PLACED.odb OUTPUT_FOLDER [THREADS]
set -euo pipefail
cd "$(dirname "$0")/.."
placed=$1
out=$2
threads=${3:-8}
mkdir -p "$out"

orientations() {
    cat > "$out/orient.tcl" <<'TCL'
read_db $::env(PROBE_DB)
set file [open $::env(PROBE_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getOrient] $x $y"
}
close $file
TCL
    PROBE_DB=$1 PROBE_OUT=$2.unsorted openroad -no_init -no_splash -exit "$out/orient.tcl" > "$2.log" 2>&1
    sort "$2.unsorted" > "$2" && rm "$2.unsorted"
}

# The flow's tree stage, twice
for run in flow_a flow_b; do
    TILE_INPUT=$placed TILE_OUTPUT=$out/$run.odb TILE_BUILD=$out \
        openroad -no_init -no_splash -threads "$threads" -exit flow/tile/cts.tcl > "$out/$run.log" 2>&1
    orientations "$out/$run.odb" "$out/$run.txt"
done

# The same stage without its last mirroring, then the mirroring alone in a new session
sed -e "s#^source \[file join \[file dirname \[info script\]\] open.tcl\]#source $PWD/flow/tile/open.tcl#" \
    -e '/^optimize_mirroring$/d' flow/tile/cts.tcl > "$out/cts_unmirrored.tcl"
cat > "$out/mirror.tcl" <<TCL
source $PWD/flow/tile/open.tcl
optimize_mirroring
check_placement -verbose
write_db \$::env(TILE_OUTPUT)
TCL
TILE_INPUT=$placed TILE_OUTPUT=$out/unmirrored.odb TILE_BUILD=$out \
    openroad -no_init -no_splash -threads "$threads" -exit "$out/cts_unmirrored.tcl" > "$out/unmirrored.log" 2>&1
TILE_INPUT=$out/unmirrored.odb TILE_OUTPUT=$out/split.odb TILE_BUILD=$out \
    openroad -no_init -no_splash -threads "$threads" -exit "$out/mirror.tcl" > "$out/split.log" 2>&1
orientations "$out/unmirrored.odb" "$out/unmirrored.txt"
orientations "$out/split.odb" "$out/split.txt"

# Instances whose master, orientation or place differ
compare() {
    local count
    count=$(diff "$out/$1.txt" "$out/$2.txt" | grep -c '^<' || true)
    echo "$1 against $2: $count of $(wc -l < "$out/$1.txt") instances differ"
    diff "$out/$1.txt" "$out/$2.txt" | grep '^[<>]' | head -n 20 || true
}
{
    compare flow_a flow_b
    compare flow_a split
    compare unmirrored flow_a
    compare unmirrored split
} | tee "$out/summary.txt"
