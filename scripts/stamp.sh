#!/usr/bin/env bash
# Usage: stamp.sh STAMP SETTINGS FILE...
# Writes the hash of the settings and of the files' contents to STAMP, and touches STAMP only when
# that hash changed, so make reruns a stage on a change of content and never on a date alone.
set -euo pipefail

stamp=$1
settings=$2
shift 2

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done

hash=$( { printf '%s\n' "$settings"; sha256sum "$@" | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
fi
