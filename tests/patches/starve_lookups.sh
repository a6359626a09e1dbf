#!/usr/bin/env bash
# usage: tests/patches/starve_lookups.sh [WORK]
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "starve lookups: $*" >&2
  exit 2
}

work=${1:-build/starve}
[[ -n ${BENCH_SIM:-} ]] || fail "BENCH_SIM is not set (tools/tools.mk)"

rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
patch -p1 -d "$work" --quiet < tests/patches/starve_lookups.patch || fail "patch does not apply"

# the top's sources with the partition taken from the patched copy
mapfile -t files < <(python3 -c '
import json, sys
design = json.load(open("designs/sess_top.json"))
for name in design["files"] + design["bench"]["files"]:
    print(sys.argv[1] + "/" + name if name.startswith("rtl/") else name)
' "$work")
period=$(python3 -c 'import json; print(json.load(open("designs/sess_top.json"))["clocks"][0]["period_ns"])')
bash -c "$BENCH_SIM"' "$@"' bench_sim "$work/sim" tb/models/*.sv "${files[@]}" || fail "bench build failed"

log=$work/single_flow.log
timeout 120 "$work/sim/Vsess_tb" +test=single_flow +period_ns="$period" > "$log" 2>&1 || true

status=0
for case in "idle partition" "engine busy" "walk with updates" "walk without updates"; do
  if grep -q "^ERROR \[single_flow\] .*: $case: .* below the floor" "$log"; then
    echo "caught  $case"
  else
    echo "missed  $case"
    status=1
  fi
done
if grep -qx "BENCH FAIL" "$log"; then
  echo "BENCH FAIL, as expected"
else
  echo "no BENCH FAIL in $log"
  status=1
fi
exit $status
