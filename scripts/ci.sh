#!/usr/bin/env bash
# runs every continuous-integration step, even after a failure, and counts them
# CI judges release 1.1: the ECO levels on the patched copy of the sources, and the 1.0 benches.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}


step eco-tree make eco-tree
step model python3 build/eco/tree/model/test_model.py
step bench-top-eco signoff run signoff/sess_top_eco.toml --only lock,design,bench -j 8 --out build/ci/signoff-top-eco
step bench-part-eco signoff run signoff/sess_part_eco.toml --only lock,design,bench -j 8 --out build/ci/signoff-part-eco
step coverage-top-eco signoff run signoff/sess_top_eco.toml --only coverage -j 8 --out build/ci/coverage-top-eco
step coverage-part-eco signoff run signoff/sess_part_eco.toml --only coverage -j 8 --out build/ci/coverage-part-eco
step mutants-top-eco signoff run signoff/sess_top_eco.toml --only mutants -j 12 --out build/ci/mutants-top-eco
step mutants-part-eco signoff run signoff/sess_part_eco.toml --only mutants -j 12 --out build/ci/mutants-part-eco
step bench-top-1.0 signoff run signoff/sess_top.toml --only bench -j 8 --out build/ci/signoff-top
step bench-part-1.0 signoff run signoff/sess_part.toml --only bench -j 8 --out build/ci/signoff-part
step flow-part-eco make ci-part-eco
step early-part-eco make early-part-eco
step early-top-eco make early-top-eco

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
