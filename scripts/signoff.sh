#!/usr/bin/env bash
# Builds the 1.0 levels as the start of the ECO and then the ECO levels, runs the whole sign-off of the
# ECO partition and then of the ECO top, and the project's own checks on the ECO layout, and counts the
# steps.
set -u
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_RECORD=1 writes each level's figures to runs/signoff.csv, and SIGNOFF_RELEASE=1 judges each
# level by the release bars. The sign-off takes only one of them in a run, because the release bars
# compare the figures with the record.
record="${SIGNOFF_RECORD:+--record} ${SIGNOFF_RELEASE:+--release}"
STEP_LOGS=build/signoff-run
STEP_TAIL=8
source scripts/steps.sh

# Only SIGNOFF PASS signs a level off; OPEN, which exits 0, counts as a failure here.
signoff_level() {
  signoff run "signoff/$1.toml" -j "$jobs" $record
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' "build/signoff/$1/report.json"
}

# Without a finished build every later step would judge stale or missing layouts.
stop_after_build() {
  echo "FAIL  all later steps, not run after the failed build"
  echo "$passed passed, $((failed + $1)) failed"
  exit 1
}

# the 1.0 databases, which the ECO starts from, then the ECO levels
step build-1.0 make gds-part views-part gds-top
[ "$failed" -eq 0 ] || stop_after_build 17
step build-eco make gds-part-eco views-part-eco gds-top-eco
[ "$failed" -eq 0 ] || stop_after_build 16

# Beside the partition's sign-off run flat timing and clock, two timer sessions of about 6 GB at a time,
# and the light checks one after the other. The top's sign-off, which can take 36 GB, runs alone.
export -f signoff_level
export jobs record
chain "signoff-part=signoff_level sess_part_eco"
chain "flat-timing=make -j 2 flat-timing-eco" "flat-clock=make flat-clock-eco"
chain "utilization=make check-utilization-eco" "floorplan-part=make check-floorplan-eco" \
  "floorplan-top=make check-floorplan-top-eco" "withdrawn=make check-withdrawn-eco" "clock-part=make check-clock-eco" \
  "slvt-part=make check-slvt-eco" "slvt-block=make check-slvt-block-eco" "scan-part=make scan-part-eco" \
  "scan-top=make scan-top-eco" "reset-part=make reset-x-part-eco" "reset-top=make reset-x-top-eco"
collect
step signoff-top signoff_level sess_top_eco
step exceptions make exceptions-eco
finish
