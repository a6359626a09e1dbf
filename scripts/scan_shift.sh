#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "scan shift: $*" >&2
  exit 2
}

[[ $# -ge 2 && $# -le 3 ]] || fail "usage: scripts/scan_shift.sh LEVEL NETLIST [PARTITION_NETLIST]"
level=$1
kit=${KIT:-build/kit}
work=${SCAN_WORK:-build/scan/$level}
timeout=${SCAN_TIMEOUT:-900}
[[ -n ${SCAN_SIM:-} ]] || fail "SCAN_SIM is not set (tools/tools.mk)"
for file in "${@:2}" "$kit/lib_ss.list" "$kit/lef.list" "$kit/macros.list"; do
  [[ -s $file ]] || fail "missing $file"
done
start=$(date +%s)

# inputs are copied, because the layout may rewrite them during the run
rm -rf "$work"
mkdir -p "$work"
netlists=()
for file in "${@:2}"; do
  copy=$work/netlist${#netlists[@]}.v
  cp "$file" "$copy"
  netlists+=("$copy")
done
mapfile -t macros < <(grep '\.v$' "$kit/macros.list")
for file in "${macros[@]}"; do
  [[ -s $file ]] || fail "missing $file"
done

# cell models from the slow Liberty, shared between levels
models=build/scan/cells.v
mkdir -p "$(dirname "$models")"
if [[ ! -s $models || $models -ot scripts/scan_shift_models.py || $models -ot $kit/lib_ss.list ]]; then
  python3 scripts/scan_shift_models.py "$kit/lib_ss.list" "$kit/lef.list" "$models.$$" || fail "cell models not written"
  mv "$models.$$" "$models"
fi

# chains from the netlist
python3 scripts/scan_shift.py trace --top "$level" --cells "$models" "${macros[@]/#/--cells=}" \
  --chains "$work/chains.json" --pattern "$work/pattern.mem" --samples "$work/samples.txt" \
  --testbench "$work/scan_shift_tb.v" "${netlists[@]}" || fail "trace failed"

# shift
status=0
timeout "$timeout" bash -c "$SCAN_SIM"' "$@"' scan_shift "$work/sim" \
  "$work/scan_shift_tb.v" "$models" "${macros[@]}" "${netlists[@]}" > "$work/sim.log" 2>&1 || status=$?
if [[ $status -eq 124 ]]; then
  fail "simulation timed out after $timeout s"
elif [[ $status -ne 0 ]]; then
  tail -20 "$work/sim.log" >&2
  fail "simulation failed (exit $status), see $work/sim.log"
fi

# compare
status=0
python3 scripts/scan_shift.py check --chains "$work/chains.json" --samples "$work/samples.txt" || status=$?
echo "runtime $(( $(date +%s) - start )) s"
exit $status
