#!/usr/bin/env bash
# usage: handoff_inputs.sh LEVEL
set -eu
level=$1
source=${SOURCE:-build/$level}
kit=${KIT:-build/kit}
status=0

# The hand-off takes the routed layout as signed off and never builds it, so a missing file stops it here.
for file in $source/final.{odb,def,v,spef,gds} $kit/{lef,lib_ss,lib_tt,lib_ff}.list; do
  if [ ! -s "$file" ]; then
    echo "handoff_inputs: $file is missing or empty; build and sign off the layout first (make gds-part views-part gds-top)" >&2
    status=1
  fi
done
[ $status -eq 0 ] || exit $status

stat -c '%n %s %Y' $source/final.{odb,def,v,spef,gds}
