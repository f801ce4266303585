#!/usr/bin/env bash
# ==============================================================================
#  stamp.sh                content hash of a flow stage's inputs
# ==============================================================================

# The stamp is rewritten only when the hash changes, so that make reruns a
# stage when the content of its inputs changed and never for a new date.
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
hashes=$(sha256sum "$@")
if [[ ! -f $stamp ]] || [[ $(cat "$stamp") != "$hashes" ]]; then
    printf '%s\n' "$hashes" > "$stamp"
fi
