#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# timing_liberty.sh  Sequential Liberty for the flow's timing sessions
# ----------------------------------------------------------------------------
# Usage: flow/common/timing_liberty.sh PLATFORM_DIR DEST
# Writes DEST/asap7sc7p5t_SEQ_*_nldm_*.lib: the platform copy's sequential
# libraries with one change, in the clock gates (ICG*) only. Their clock
# arc CLK -> GCLK is conditional, 'when : "(ENA) + (!ENA * SE)"' on one arc
# and '(!ENA * !SE)' on the other. In scan shift mode the test enable (SE)
# is a case constant 1 and ENA is not constant: OpenSTA then drops the
# clock at every gate output, so each register behind a gate (the AXI
# port's registers on the divided clock, the write and fill buffers' slots,
# the merge crossbar) goes unclocked. The sign-off timing sees those
# registers clocked. On T17 the flow's shift sessions read +7.1 ps of hold
# at SS where sign-off read -74.1 ps on the AXI4-Lite inputs, whose hold
# check only exists with the divided clock's registers clocked; the same
# session with the condition dropped reads -74.1 ps and chooses sign-off's
# reference register (runs/llc_slice_t18.rst). The arc's delay tables stay
# as they are: with the gate open the arc is the one the clock takes.
#
# Each library must lose the condition on exactly as many arcs as it has
# clock gates, or the script fails.
set -euo pipefail

src=$1/lib/NLDM
dest=$2

rm -rf "$dest.new"
mkdir -p "$dest.new"
count=0
for lib in "$src"/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib; do
  name=$(basename "$lib")
  awk '
    {
      if (prev ~ /^ *timing_type : combinational_fall;$/ &&
          $0 ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$/) {
        sub(/when.*/, ""); dropped++
      }
      print; prev = $0
    }
    END { print dropped + 0 > "/dev/stderr" }
  ' "$lib" > "$dest.new/$name" 2> "$dest.new/$name.dropped"
  gates=$(grep -c '^ *cell (ICG' "$lib" || true)
  dropped=$(cat "$dest.new/$name.dropped")
  rm "$dest.new/$name.dropped"
  if [ "$gates" -eq 0 ] || [ "$dropped" != "$gates" ]; then
    echo "timing_liberty.sh: $name: $dropped conditions dropped for $gates clock gates" >&2
    exit 1
  fi
  count=$((count + 1))
done
if [ "$count" -eq 0 ]; then
  echo "timing_liberty.sh: no sequential library under $src" >&2
  exit 1
fi
echo "$count libraries" > "$dest.new/done"
rm -rf "$dest"
mv "$dest.new" "$dest"
