#!/usr/bin/env bash
# ============================================================================
# input_hash.sh
# Stage stamp holding a hash of its inputs
# ============================================================================
# Usage: input_hash.sh STAMP FILE... [-- SETTING...]
# The stamp is rewritten only when the hash changes, so make reruns a stage
# when the content of its inputs changes and never for a date alone.
set -euo pipefail

stamp=$1
shift

files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "input_hash.sh: missing input $file" >&2
    exit 1
  fi
done

hash=$({
  for file in "${files[@]}"; do
    printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
  done
  printf 'setting %s\n' "$@"
} | sha256sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
printf '%s\n' "$hash" > "$stamp"
