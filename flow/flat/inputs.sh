#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# inputs.sh  Record of the databases a flat step reads
# ----------------------------------------------------------------------------
# Usage: inputs.sh OUT ROLE=PATH...
set -euo pipefail

out=$1
shift

mkdir -p "$(dirname "$out")"
{
  printf 'role\tpath\tsha256\n'
  for pair in "$@"; do
    role=${pair%%=*}
    path=${pair#*=}
    if [ ! -f "$path" ]; then
      echo "inputs.sh: missing input $path ($role)" >&2
      exit 1
    fi
    printf '%s\t%s\t%s\n' "$role" "$path" "$(sha256sum -- "$path" | cut -d' ' -f1)"
  done
} > "$out.new"
mv "$out.new" "$out"
