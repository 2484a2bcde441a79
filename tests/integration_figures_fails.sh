#!/usr/bin/env bash
# Integration figures on damaged build folders
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(cd "${1:-$root/build}" && pwd) || { echo "test: FAIL, no build folder ${1:-$root/build}"; exit 1; }
work=$(mktemp -d /tmp/integration_figures_fails.XXXXXX)
trap 'rm -rf "$work"' EXIT
failed=0

# Mirror the build with links, with real folders along one file's path,
# and leave that file out.
mirror() {
    local target=$1 relative=$2
    local from=$build to=$target part entry
    local parts
    mkdir -p "$to"
    IFS=/ read -ra parts <<< "$relative"
    for part in "${parts[@]}"; do
        for entry in "$from"/* "$from"/.[!.]*; do
            [ -e "$entry" ] || continue
            [ "$(basename "$entry")" = "$part" ] || ln -s "$entry" "$to/"
        done
        from=$from/$part
        to=$to/$part
        [ -d "$from" ] && mkdir -p "$to"
    done
}

# Run the script on one damaged build and check its failure line.
source "$root/tests/judge_failure.sh"
expect_failure() {
    local name=$1 pattern=$2
    python3 "$root/scripts/integration_figures.py" "$work/$name" --out "$work/$name.txt" > "$work/$name.log" 2>&1
    judge_failure integration_figures "$name" $? "$work/$name.log" "$pattern" "$work/$name.txt"
}

# check that the build itself gives its figures
echo "test: integration figures of $build"
if ! python3 "$root/scripts/integration_figures.py" "$build" --out "$work/good.txt" > "$work/good.log" 2>&1; then
    echo "test: FAIL, the script fails on the build itself"
    tail -n 3 "$work/good.log"
    exit 1
fi

# cut the port table out of one timing report
report=handoff/timing/func_ss_100C_1v60.rpt
echo "test: $report without its Ports section"
mirror "$work/no_ports" $report
sed '/^Ports: /,$d' "$build/$report" > "$work/no_ports/$report"
if grep -q '^Ports: ' "$work/no_ports/$report" || ! grep -q '^Summary' "$work/no_ports/$report"; then
    echo "test: FAIL, the damaged report could not be written"
    exit 1
fi
expect_failure no_ports "handoff/timing/func_ss_100C_1v60.rpt: no section 'Ports'"

# garble the skew of one clock tree row
report=checks/clock_tree/clock_tree.rpt
echo "test: $report with an unreadable skew"
mirror "$work/bad_row" $report
sed -E '0,/^ss_100C_1v60 +func +clk /s/^(ss_100C_1v60 +func +clk .*) [0-9.]+ +(pass|fail|FAIL)$/\1 n\/a  \2/' \
    "$build/$report" > "$work/bad_row/$report"
if ! grep -q ' n/a ' "$work/bad_row/$report"; then
    echo "test: FAIL, the damaged report could not be written"
    exit 1
fi
expect_failure bad_row "checks/clock_tree/clock_tree.rpt: line does not parse: ss_100C_1v60 +func +clk "

# leave out the sign-off log
report=flow/reports/signoff.log
echo "test: build without $report"
mirror "$work/no_log" $report
expect_failure no_log "missing file flow/reports/signoff.log"

if [ $failed -ne 0 ]; then
    exit 1
fi
echo "test: PASS, the script failed on a missing section, an unreadable line and a missing file"
