#!/usr/bin/env bash
# Area and power report on damaged sign-off tables of a finished build
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(cd "${1:-$root/build}" && pwd) || { echo "test: FAIL, no build folder ${1:-$root/build}"; exit 1; }
signoff=$build/signoff/bukhara_tre
work=$(mktemp -d /tmp/area_power_report_fails.XXXXXX)
trap 'rm -rf "$work"' EXIT
failed=0
for file in power/instances.tsv activity/activity.tcl report.json; do
    if [ ! -s "$signoff/$file" ]; then
        echo "test: FAIL, the build has no $signoff/$file"
        exit 1
    fi
done

# Copy the sign-off folder's three tables into a case folder; the caller
# then damages one of them.
make_case() {
    local name=$1
    mkdir -p "$work/$name/power" "$work/$name/activity"
    cp "$signoff/power/instances.tsv" "$work/$name/power/"
    cp "$signoff/activity/activity.tcl" "$work/$name/activity/"
    cp "$signoff/report.json" "$work/$name/"
}

# Run the report on one case and check its failure line. Every case shares
# one report folder, so that the stage dumps are written once; no case may
# leave a report there.
source "$root/tests/judge_failure.sh"
expect_failure() {
    local name=$1 pattern=$2
    python3 "$root/scripts/area_power_report.py" "$build" --signoff "$work/$name" --out "$work/out" \
        --threads 4 > "$work/$name.log" 2>&1
    judge_failure area_power "$name" $? "$work/$name.log" "$pattern" "$work/out/area_power.txt"
}

# the power table cut short: final.odb's last instances have no power
make_case truncated_power
lines=$(wc -l < "$work/truncated_power/power/instances.tsv")
head -n $((lines - 1000)) "$signoff/power/instances.tsv" > "$work/truncated_power/power/instances.tsv"
echo "test: instances.tsv without its last 1,000 lines"
expect_failure truncated_power "[0-9,]+ instances of final.odb are not in "

# a line of the power table with a word for a number
make_case bad_power_line
sed -i '2s/\t[^\t]*$/\tnan_or_word/' "$work/bad_power_line/power/instances.tsv"
echo "test: instances.tsv with a word in its first row's total"
expect_failure bad_power_line "unparsed line 2 in "

# the activity script without its closing block
make_case no_trailer
sed -i '/^foreach {objects setter}/,$d' "$work/no_trailer/activity/activity.tcl"
echo "test: activity.tcl without its closing block"
expect_failure no_trailer ".*lacks its closing block"

# report.json without the power figure
make_case no_power_figure
python3 - "$work/no_power_figure/report.json" <<'PY'
import json, sys
path = sys.argv[1]
report = json.load(open(path))
del report["figures"]["power_mw"]
json.dump(report, open(path, "w"))
PY
echo "test: report.json without power_mw"
expect_failure no_power_figure "no figure power_mw in "

# a sign-off folder with no power table
make_case no_power_table
rm "$work/no_power_table/power/instances.tsv"
echo "test: no instances.tsv"
expect_failure no_power_table "missing file .*instances.tsv"

# the undamaged tables must give the report
make_case good
echo "test: the build's own tables"
if ! python3 "$root/scripts/area_power_report.py" "$build" --signoff "$work/good" --out "$work/out" \
        --threads 4 > "$work/good.log" 2>&1 || [ ! -s "$work/out/area_power.txt" ]; then
    echo "test: FAIL, the report fails on the build's own tables"
    tail -n 3 "$work/good.log"
    exit 1
fi
echo "test: the build's own tables give the report"

[ $failed -eq 0 ] || exit 1
echo "test: PASS, the report failed on every damaged table and ran on the build's own"
