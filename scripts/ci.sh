#!/usr/bin/env bash
# runs every continuous-integration step, even after a failure, and counts them
# CI judges release 1.2: the ECO levels on the patched copy of the sources.
# After the copy, four chains run side by side on the machine's 15 cores: the mutants of each ECO level,
# the benches and coverage, and the model's self-check, the ECO partition's flow through placement and the
# early runs. Only the last chain runs make, so no two makes build the same files at once.
set -u
cd "$(dirname "$0")/.."
STEP_LOGS=build/ci
STEP_TAIL=15
source scripts/steps.sh

step eco-tree make eco-tree
[ "$failed" -eq 0 ] || { echo "FAIL  all later steps, not run without the patched copy"; echo "$passed passed, $((failed + 10)) failed"; exit 1; }

chain "mutants-part-eco=signoff run signoff/sess_part_eco.toml --only mutants -j 6 --out build/ci/mutants-part-eco"
chain "mutants-top-eco=signoff run signoff/sess_top_eco.toml --only mutants -j 4 --out build/ci/mutants-top-eco"
chain "bench-top-eco=signoff run signoff/sess_top_eco.toml --only lock,design,bench -j 3 --out build/ci/signoff-top-eco" \
  "bench-part-eco=signoff run signoff/sess_part_eco.toml --only lock,design,bench -j 3 --out build/ci/signoff-part-eco" \
  "coverage-top-eco=signoff run signoff/sess_top_eco.toml --only coverage -j 3 --out build/ci/coverage-top-eco" \
  "coverage-part-eco=signoff run signoff/sess_part_eco.toml --only coverage -j 3 --out build/ci/coverage-part-eco"
chain "model=python3 build/eco/tree/model/test_model.py" \
  "flow-part-eco=make THREADS=2 ci-part-eco" \
  "early-part-eco=make early-part-eco" \
  "early-top-eco=make early-top-eco"
collect
finish
