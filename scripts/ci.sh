#!/usr/bin/env bash
# runs every continuous-integration step, even after a failure, and counts them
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


step model python3 model/test_model.py
step bench-top signoff run signoff/sess_top.toml --only lock,design,bench -j 8 --out build/ci/signoff-top
step bench-part signoff run signoff/sess_part.toml --only lock,design,bench -j 8 --out build/ci/signoff-part
step coverage-top signoff run signoff/sess_top.toml --only coverage -j 8 --out build/ci/coverage-top
step coverage-part signoff run signoff/sess_part.toml --only coverage -j 8 --out build/ci/coverage-part
step mutants-top signoff run signoff/sess_top.toml --only mutants -j 12 --out build/ci/mutants-top
step mutants-part signoff run signoff/sess_part.toml --only mutants -j 12 --out build/ci/mutants-part
step flow-part make ci-part
step early-part make early-part
step early-top make early-top

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
