#!/usr/bin/env bash
# rebuilds both levels to GDS, runs the sign-off of each level and the project's own checks, and counts them
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-run
jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_RECORD=1 writes each level's figures to runs/signoff.csv
record=${SIGNOFF_RECORD:+--record}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff-run/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -8 "$log" | sed 's/^/      /'
  fi
}

# Only SIGNOFF PASS signs a level off; OPEN, which exits 0, counts as a failure here.
signoff_level() {
  signoff run "signoff/$1.toml" -j "$jobs" $record
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' "build/signoff/$1/report.json"
}

step build make gds-part views-part gds-top
if [ "$failed" -ne 0 ]; then
  # Without a finished build every later step would judge stale or missing layouts.
  echo "FAIL  all later steps, not run after the failed build"
  echo "$passed passed, $((failed + 16)) failed"
  exit 1
fi
step signoff-part signoff_level sess_part
step signoff-top signoff_level sess_top
step exceptions make exceptions
step utilization make check-utilization
step floorplan-part make check-floorplan
step floorplan-top make check-floorplan-top
step withdrawn make check-withdrawn-all
step clock-part make check-clock
step slvt-part make check-slvt
step scan-part make scan-part
step scan-top make scan-top
step reset-part make reset-x-part
step reset-top make reset-x-top
step flat-timing make flat-timing
step flat-clock make flat-clock
step slvt-block make check-slvt-block

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
