# steps of a long check, counted: sourced by scripts/ci.sh and scripts/signoff.sh
# The caller sets STEP_LOGS (folder of the logs) and STEP_TAIL (lines of a failed step's log to print).
passed=0
failed=0
failures=()
started=()
mkdir -p "$STEP_LOGS"

# counts and prints one finished step: NAME STATUS SECONDS
tally() {
  local log=$STEP_LOGS/$1.log
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $1  ($3 s)"
  else
    failed=$((failed + 1))
    failures+=("$1")
    echo "FAIL  $1  ($3 s), last lines of $log:"
    tail -"$STEP_TAIL" "$log" | sed 's/^/      /'
  fi
}

# one step in the foreground: NAME COMMAND...
step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=0
  "$@" > "$STEP_LOGS/$name.log" 2>&1 || status=$?
  tally "$name" "$status" "$((SECONDS - start))"
}

# steps in the background, one after the other, each given as NAME=COMMAND; collect prints their lines
chain() {
  local names=()
  local entry
  for entry in "$@"; do
    names+=("${entry%%=*}")
    rm -f "$STEP_LOGS/${entry%%=*}.status"
  done
  (
    for entry in "$@"; do
      name=${entry%%=*}
      start=$SECONDS
      status=0
      bash -c "${entry#*=}" > "$STEP_LOGS/$name.log" 2>&1 || status=$?
      echo "$status $((SECONDS - start))" > "$STEP_LOGS/$name.status"
    done
  ) &
  started+=("${names[@]}")
}

# waits for the background steps and prints their lines in the order they started
# A step without a status line, as after a crash of its chain, counts as failed.
collect() {
  wait
  local name status seconds
  for name in "${started[@]}"; do
    read -r status seconds < "$STEP_LOGS/$name.status" || { status=1; seconds=0; }
    tally "$name" "$status" "$seconds"
  done
  started=()
}

# the count, which is the last line; the exit status is that of the count
finish() {
  echo "failed steps: ${failures[*]:-none}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}
