#!/bin/sh
shape=fakeram_256x128
if [ $# -eq 0 ]; then
  echo "check_withdrawn: no netlist or DEF given" >&2
  exit 2
fi
status=0
for file in "$@"; do
  if [ ! -r "$file" ]; then
    echo "check_withdrawn: cannot read $file" >&2
    status=2
    continue
  fi
  count=$(grep -c -w "$shape" "$file")
  if [ "$count" -ne 0 ]; then
    echo "FAIL $file: $count lines name $shape"
    grep -n -w "$shape" "$file" | head -5
    status=1
  else
    echo "ok $file"
  fi
done
exit $status
