#!/usr/bin/env bash
# Stage input stamp
set -euo pipefail

# Write the hash of the named files to the stamp, touching it only when the
# hash changes, so that make reruns a stage only when an input's content does.
stamp=$1
shift
hash=$(cat "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
    echo "stamp: $(basename "$stamp") inputs changed"
fi
