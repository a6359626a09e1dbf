#!/usr/bin/env bash
# usage: handoff_inputs.sh LEVEL [BLOCK...]
set -eu
level=$1
shift
build=${BUILD:-build}
kit=${KIT:-build/kit}
status=0

fail() {
  echo "handoff_inputs: $*" >&2
  status=1
}

# The hand-off takes the routed layout as signed off and never builds it, so a missing file stops it here.
for file in $build/$level/final.{odb,def,v,spef,gds} $kit/{lef,lib_ss,lib_tt,lib_ff}.list; do
  if [ ! -s "$file" ]; then
    fail "$file is missing or empty; build and sign off the layout first (make gds-part views-part gds-top)"
  fi
done
[ $status -eq 0 ] || exit $status

# one layout: the GDS written from this database, and each block laid out before the level that holds it
newer() {
  [ "$(stat -c %Y "$1")" -ge "$(stat -c %Y "$2")" ]
}
for file in $build/$level/final.{def,v,spef}; do
  newer "$build/$level/final.gds" "$file" || fail "$build/$level/final.gds is older than $file, so it was not written from this layout"
done
for block in "$@"; do
  newer "$build/$level/final.def" "$build/$block/final.def" \
    || fail "$build/$block/final.def is newer than $build/$level/final.def, so $level was not laid out around this $block"
  newer "$build/$level/final.gds" "$build/$block/final.gds" \
    || fail "$build/$block/final.gds is newer than $build/$level/final.gds, so the merged GDS holds an older $block"
done
[ $status -eq 0 ] || exit $status

stat -c '%n %s %Y' $build/$level/final.{odb,def,v,spef,gds}
