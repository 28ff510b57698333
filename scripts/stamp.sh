#!/bin/bash
# usage: stamp.sh STAMP TEXT FILE...
# STAMP is rewritten only when the text or the content of a file has changed, so that make can go by its date
set -euo pipefail
stamp=$1
text=$2
shift 2
mkdir -p "$(dirname "$stamp")"
sum=$({
  printf '%s\n' "$text"
  for file in "$@"; do
    printf '%s\n' "$file"
    sha256sum < "$file"
  done
} | sha256sum)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
printf '%s\n' "$sum" > "$stamp"
