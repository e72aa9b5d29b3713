#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stamp.sh  Content stamp for make stages
# ----------------------------------------------------------------------------
# Usage: stamp.sh OUT FILE...
# OUT is rewritten only when the contents of the files (or their list) change,
# so a stage that depends on OUT reruns on a change of content, not of date.
set -euo pipefail

out=$1
shift

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done

new=$(sha256sum -- "$@" | sha256sum | cut -d' ' -f1)
old=$(cat "$out" 2>/dev/null || true)

if [ "$new" != "$old" ]; then
  mkdir -p "$(dirname "$out")"
  echo "$new" > "$out"
fi
