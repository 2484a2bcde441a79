#!/usr/bin/env bash
# Patched copy of the design for ECO 1
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/eco1/src
mkdir -p build/eco1

# copy the base's files and apply the patch
rm -rf "$out.new"
mkdir -p "$out.new"
cp -r rtl model tb tests constraints design.json "$out.new"/
if ! patch -s -p1 -d "$out.new" --no-backup-if-mismatch < eco/eco1.patch; then
    echo "eco1_source: FAIL, eco/eco1.patch does not apply"
    exit 1
fi

# write the patched model's cases
(cd "$out.new" && python3 model/make_cases.py > ../cases.log 2>&1) || { tail -n 5 build/eco1/cases.log; echo "eco1_source: FAIL, cases"; exit 1; }

# keep the copy's files where their content is unchanged, so that later
# stages see no new inputs
rsync -a --checksum --delete "$out.new"/ "$out"/
rm -rf "$out.new"
python3 scripts/eco1_design.py "$out/design.json" build/eco1/design.json "$out"
echo "eco1_source: patched copy in $out, design in build/eco1/design.json"
