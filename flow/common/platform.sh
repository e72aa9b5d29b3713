#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# platform.sh  Run-time copy of the ASAP7 platform
# ----------------------------------------------------------------------------
# Used by both levels: PLATFORM_DIR = build/platform/asap7.
# Usage: flow/common/platform.sh [DEST]
set -euo pipefail

source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
dest=${1:-build/platform/asap7}

rm -rf "$dest.new"
mkdir -p "$(dirname "$dest")"
cp -a "$source_dir" "$dest.new"

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS with '=', so a
# design's config can't add to it: add the cell in the copy.
sed -i 's/^export DONT_USE_CELLS          += SDF\* ICG\*$/& DFFHQx4_ASAP7_75t_*/' \
  "$dest.new/config.mk"
grep -q 'DFFHQx4_ASAP7_75t_\*' "$dest.new/config.mk"

rm -rf "$dest"
mv "$dest.new" "$dest"
