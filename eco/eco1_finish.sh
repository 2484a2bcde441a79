#!/usr/bin/env bash
# ECO 1 route and antenna rounds
set -uo pipefail
cd "$(dirname "$0")/.."

eco1=$PWD/${ECO1_DIR:-build/eco1}
logs=$eco1/logs
openroad_run=(openroad -no_init -no_splash -exit -threads "$FLOW_THREADS")
: > "$REPORTS_DIR/diodes_used.txt"

# Route, then check antennas. A round whose check binds spare diodes hands
# its database to the next round's route.
input=$eco1/1_bound.odb
for round in 1 2 3; do
    if ! IN_DB=$input OUT_DB=$eco1/2_routed_$round.odb "${openroad_run[@]}" eco/eco1_route.tcl \
            > "$logs/2_route_$round.log" 2>&1; then
        grep -E '^(eco1|\[ERROR)' "$logs/2_route_$round.log"
        echo "eco1: FAIL, the route of round $round stopped"
        exit 1
    fi
    grep -E '^eco1' "$logs/2_route_$round.log"
    ECO1_ROUND=$round IN_DB=$eco1/2_routed_$round.odb OUT_DB=$eco1/3_checked_$round.odb \
        "${openroad_run[@]}" eco/eco1_antenna.tcl > "$logs/3_antenna_$round.log" 2>&1
    status=$?
    grep -E '^(eco1|\[ERROR)' "$logs/3_antenna_$round.log"
    if [ $status -eq 0 ]; then
        mv "$eco1/3_checked_$round.odb" "$eco1/final.odb"
        mv "$eco1/3_checked_$round.def" "$eco1/final.def"
        echo "eco1: routed and clean after $round rounds"
        exit 0
    fi
    if [ $status -ne 3 ]; then
        echo "eco1: FAIL, the antenna check of round $round stopped"
        exit 1
    fi
    input=$eco1/3_checked_$round.odb
done
echo "eco1: FAIL, antenna violations after three rounds"
exit 1
