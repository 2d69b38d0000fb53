#!/usr/bin/env bash
# Rewrite a stage stamp only when the content behind it changes
set -euo pipefail

stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
new=$(
  {
    printf '%s\n' "$settings"
    for file in "$@"; do
      printf '%s\n' "$file"
      cat "$file"
    done
  } | sha256sum | cut -d' ' -f1
)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
  echo "stamp: $stamp changed"
fi
