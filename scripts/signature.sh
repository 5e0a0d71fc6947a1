#!/bin/bash
# Stage input signature
# Rewrites the signature file only when the inputs' content changes, so that make reruns a stage for a
# changed input and not for a newer date.
set -euo pipefail

out=$1
shift
mkdir -p "$(dirname "$out")"
new=$( { for file in "$@"; do
           test -f "$file" || { echo "signature: missing input $file" >&2; exit 1; }
           echo "$file $(sha256sum < "$file")"
         done
         env | grep -E '^(LANES|THREADS)=' | sort; } | sha256sum)
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$new" ]; then
  echo "$new" > "$out"
  echo "signature: $(basename "$out" .sig) inputs changed"
fi
