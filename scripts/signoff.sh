#!/bin/bash
# Both levels from RTL to GDS, the sign-off command at each level, then the project's own checks.
# Every step runs, and the summary at the end lists each step's result in the order below.
# The row's layout runs beside the tile's sign-off, the tile's own checks and the tile's views,
# and the row's sign-off beside the own checks that do not read it. No two lanes build the same file.
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/signoff/logs
rm -rf "$logs"
mkdir -p "$logs"
# The tile's stages keep the thread count in their hash, and each level's
# layout repeats exactly only at a fixed count: 8 for the tile, 12 for the row.
threads=${THREADS:-8}
row_threads=${ROW_THREADS:-12}
order=()

# run NAME COMMAND...: one step, its log in $logs/NAME.log and its result in $logs/NAME.result
run() {
    local name=$1
    shift
    echo "== $name (started $(date +%H:%M:%S))"
    local start=$(date +%s)
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name ($(( $(date +%s) - start )) s)" > "$logs/$name.result"
    else
        echo "FAIL $name ($(( $(date +%s) - start )) s), log in $logs/$name.log" > "$logs/$name.result"
        tail -n 20 "$logs/$name.log"
    fi
}

# A sign-off run passes only on SIGNOFF PASS.
signoff_level() {
    signoff run "signoff/$1.toml" -j "$2" --record | tee "$logs/$1.verdict"
    tail -n 1 "$logs/$1.verdict" | grep -q '^SIGNOFF PASS'
}

# lane STEP...: the own checks named, one after the other
lane() {
    local target
    for target in "$@"; do
        case $target in
            # one corner a session, the corners side by side
            views | tile-views) run "$target" make -j 4 "$target" ;;
            *) run "$target" make "$target" ;;
        esac
    done
}

tile_checks=(scan-sim-tile fourstate-tile tile-layout-check)
tile_views=(tile-views)
lane_timing=(flat-timing flat-timing-period-fails flat-timing-load-fails flat-timing-annotation-fails skew-fails
    clock-gate-case flat-timing-shift-gate-fails flat-timing-shift-period-fails)
lane_power=(ir-flat ir-flat-fails ir-hot-spots-fails virus-check virus-check-fails strap-fails known-misses)
lane_layout=(scan-sim-row scan-sim-fails fourstate-row fourstate-fails row-layout-check slvt-fails layers-fails
    row-keepout-fails row-stack-fails tile-check-fails scan-in-fanout scan-in-fanout-fails)
lane_views=(views views-lef-fails views-sums views-sums-fails)
order=(tile_layout row_layout signoff_tile "${tile_checks[@]}" "${tile_views[@]}" signoff_row
    "${lane_timing[@]}" "${lane_power[@]}" "${lane_layout[@]}" "${lane_views[@]}")

# Layout of the tile
run tile_layout make tile-final TILE_THREADS=$threads

# The row's layout beside the tile's sign-off, the tile's own checks and the tile's hand-off
# views. The row's levels check reads the tile's sign-off, so the row's sign-off waits for both.
# The hand-off views take the longest, so the row's views follow the tile's in a lane of their own.
( run row_layout make row-final row-bumps ROW_THREADS=$row_threads ) &
row_pid=$!
( run signoff_tile signoff_level rtr_tile 3; lane "${tile_checks[@]}" ) &
tile_pid=$!
lane "${tile_views[@]}" &
views_pid=$!
wait $row_pid $tile_pid

# The IR and virus checks read the row's sign-off run; the other lanes read only the layout.
( run signoff_row signoff_level rtr_row "$row_threads"; lane "${lane_power[@]}" ) &
lane "${lane_timing[@]}" &
lane "${lane_layout[@]}" &
wait $views_pid
lane "${lane_views[@]}"
wait

echo "== summary"
status=0
for name in "${order[@]}"; do
    if [ -f "$logs/$name.result" ]; then
        cat "$logs/$name.result"
        grep -q '^PASS' "$logs/$name.result" || status=1
    else
        echo "FAIL $name (no result)"
        status=1
    fi
done
exit $status
