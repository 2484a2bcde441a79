#!/usr/bin/env bash
# Post-route ECO rounds
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

flow=build/flow
logs=$flow/logs
rounds=${ECO_ROUNDS:-3}
attempts=6
openroad_run=(openroad -no_init -no_splash -exit -threads "$FLOW_THREADS")
mkdir -p "$logs" "$REPORTS_DIR"

# Extract one layout with sign-off's parasitics check. Its timing tables
# (timing/MODE/CORNER/sta.tsv) come with it, and scripts/slack_shift.py
# reads them.
extract() {
    local name=$1 folder=$2 status corner
    signoff run signoff/bukhara_tre.toml --only parasitics -D layout="$name" --out "$folder" \
        -j "$FLOW_THREADS" > "$logs/${name}_parasitics.log" 2>&1
    status=$?
    for corner in ss_100C_1v60 ff_n40C_1v95; do
        test -s "$folder/parasitics/$corner.spef" || status=1
    done
    if [ $status -ne 0 ]; then
        tail -n 3 "$logs/${name}_parasitics.log"
        echo "eco: FAIL, sign-off's extraction of $name failed"
    fi
    return $status
}

# Route one round's repaired database. A stop on a pin without an access
# point (exit 3) is reported, and the next attempt draws the whole block.
route() {
    local round=$1 reports=$2 attempt status
    rm -f "$reports/eco_drop_nets.txt" "$reports/eco_stopped_pins.txt"
    for attempt in $(seq 1 $attempts); do
        REPORTS_DIR=$reports IN_DB=$root/$flow/7_eco_round_${round}_repaired.odb \
            OUT_DB=$root/$flow/7_eco_round_$round.odb ECO_ATTEMPT=$attempt \
            "${openroad_run[@]}" flow/eco_route.tcl > "$logs/7_eco_round_${round}_route_$attempt.log" 2>&1
        status=$?
        grep -E '^(eco: (pin|  |the next)|\[ERROR)' "$logs/7_eco_round_${round}_route_$attempt.log"
        if [ $status -ne 3 ]; then
            [ $status -eq 0 ] || echo "eco: FAIL, the route session of ECO round $round ended with status $status"
            return $status
        fi
    done
    echo "eco: FAIL, the route of ECO round $round still stopped after $attempts attempts"
    return 1
}

# Write one round's before-and-after table and its line.
round_table() {
    local round=$1 reports=$2 seconds=$3
    read -r setup_before tns_before hold_before slew_before cap_before < "$reports/figures_before.txt"
    read -r setup_after tns_after hold_after slew_after cap_after < "$reports/figures_after.txt"
    read -r cells nets < "$reports/changes.txt"
    local shift
    shift=$(sed -n 's/^slack_shift: shift \(.*\), mean.*/\1/p' "$reports/slack_shift.txt")
    {
        echo "ECO round $round: $(cat "$reports/input.txt") to 7_eco_round_$round, on sign-off's extraction before and after"
        echo
        printf "%-32s %10s %10s\n" "" before after
        printf "%-32s %10.3f %10.3f\n" "setup WNS at ss (ns)" "$setup_before" "$setup_after"
        printf "%-32s %10.3f %10.3f\n" "setup TNS at ss (ns)" "$tns_before" "$tns_after"
        printf "%-32s %10.3f %10.3f\n" "hold WNS at ff (ns)" "$hold_before" "$hold_after"
        printf "%-32s %10d %10d\n" "slew violators" "$slew_before" "$slew_after"
        printf "%-32s %10d %10d\n" "capacitance violators" "$cap_before" "$cap_after"
        printf "%-32s %10s %10d\n" "cells changed" "" "$cells"
        printf "%-32s %10s %10d\n" "nets rerouted" "" "$nets"
        printf "%-32s %10s %10d\n" "time (s)" "" "$seconds"
        echo
        cat "$reports/slack_shift.txt"
    } > "$reports/table.txt"
    printf "eco: ECO round %d, setup ss %+.3f -> %+.3f ns, tns ss %.3f -> %.3f ns, hold ff %+.3f -> %+.3f ns, slew/cap violators %d/%d -> %d/%d, %d cells changed, %d nets rerouted, %d s, slack shift %s\n" \
        "$round" "$setup_before" "$setup_after" "$tns_before" "$tns_after" "$hold_before" "$hold_after" \
        "$slew_before" "$cap_before" "$slew_after" "$cap_after" "$cells" "$nets" "$seconds" "$shift"
}

# Pick the best database that a round measured, by electrical violators,
# then the setup and hold miss, then the setup slack, as flow/eco.tcl ranks
# them.
best_measured() {
    python3 - "$REPORTS_DIR" <<'EOF'
import glob, os, sys
rows = []
for folder in sorted(glob.glob(os.path.join(sys.argv[1], "eco_round_*"))):
    setup, tns, hold, slew, cap = open(os.path.join(folder, "figures_before.txt")).read().split()
    name = open(os.path.join(folder, "input.txt")).read().strip()
    setup, hold = float(setup), float(hold)
    rows.append(((int(slew) + int(cap), -min(setup, 0.0) - min(hold, 0.0), -setup), name))
print(min(rows)[1])
EOF
}

# Run the rounds. A round's result is measured in the next round's
# session, which ends the stage when the result is clean (exit 4) or after
# ECO_ROUNDS; the stage then takes the best database measured. A round that
# loses setup on one endpoint still goes on, since the next round repairs
# that endpoint on its new parasitics.
rm -rf "$REPORTS_DIR"/eco_round_*
input=6_route
input_signoff=build/signoff_route
chosen=
round=1
while [ -z "$chosen" ]; do
    reports=$REPORTS_DIR/eco_round_$round
    rm -rf "$reports"
    mkdir -p "$reports"
    echo "$input" > "$reports/input.txt"
    start=$SECONDS
    REPORTS_DIR=$reports IN_DB=$root/$flow/$input.odb OUT_DB=$root/$flow/7_eco_round_${round}_repaired.odb \
        ECO_SPEF_SLOW=$root/$input_signoff/parasitics/ss_100C_1v60.spef \
        ECO_SPEF_FAST=$root/$input_signoff/parasitics/ff_n40C_1v95.spef \
        ECO_SIGNOFF_TIMING=$root/$input_signoff/timing \
        ECO_FIGURES=$reports/figures_before.txt \
        ECO_MEASURE_ONLY=$([ "$round" -gt "$rounds" ] && echo 1 || echo 0) \
        "${openroad_run[@]}" flow/eco.tcl > "$logs/7_eco_round_$round.log" 2>&1
    status=$?
    grep -E '^(\[ERROR|Error: |eco: hold ff .* apart)' "$logs/7_eco_round_$round.log"
    case $status in
        0|4) ;;
        *) echo "eco: FAIL, the repair session of ECO round $round ended with status $status"; exit 1 ;;
    esac

    # finish the last round's table with this measurement of its result
    if [ "$round" -gt 1 ]; then
        last=$REPORTS_DIR/eco_round_$((round - 1))
        cp "$reports/figures_before.txt" "$last/figures_after.txt"
        round_table $((round - 1)) "$last" "$last_seconds"
    fi

    # end on a clean database, or take the best measured once the rounds are used up
    if [ $status -eq 4 ]; then
        chosen=$input
        echo "eco: $input meets setup at ss, hold at ff and the electrical limits"
    elif [ "$round" -gt "$rounds" ]; then
        chosen=$(best_measured) || { echo "eco: FAIL, the rounds' figures could not be read"; exit 1; }
        echo "eco: $rounds ECO rounds used up; $chosen, the best measured, is taken"
    fi
    if [ -n "$chosen" ]; then
        rm -rf "$reports"
        break
    fi

    # route the changed nets and extract the result
    route "$round" "$reports" || exit 1
    extract "7_eco_round_$round" "build/signoff_eco_round_$round" || exit 1
    python3 scripts/slack_shift.py "$input_signoff" "build/signoff_eco_round_$round" > "$reports/slack_shift.txt" || {
        cat "$reports/slack_shift.txt"
        echo "eco: FAIL, no slack shift for ECO round $round"
        exit 1
    }
    last_seconds=$((SECONDS - start))
    input=7_eco_round_$round
    input_signoff=build/signoff_eco_round_$round
    round=$((round + 1))
done

# take the chosen database as the stage's result
cp "$flow/$chosen.odb" "$flow/7_eco.odb" || exit 1
cp "$flow/$chosen.def" "$flow/7_eco.def" || exit 1
echo "eco: 7_eco.odb is $chosen"
