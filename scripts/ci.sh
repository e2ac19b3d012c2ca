#!/bin/bash
# Landing checks: sign-off's function checks, the memory BIST on the RTL with the march seen at
# every bank macro, the flow through global placement with its own checks, sign-off's early run on
# the placed database, and the proof of the one multicycle path. Prints one line per step and a
# closing count; exits non-zero if any step failed.
set -u
cd "$(dirname "$0")/.."

SIGNOFF_CHECKS=${SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}
CONFIG=signoff/flexe_slice.toml
LOGS=build/ci
FLOW_WORK=$(pwd)/build/ci_flow
FLOW_CORES=${FLOW_CORES:-8}
SIGNOFF_CORES=${SIGNOFF_CORES:-6}
mkdir -p "$LOGS"

passed=0
failed=0

report() {
  if [ "$2" -eq 0 ]; then
    echo "ci: $1 PASS"
    passed=$((passed + 1))
  else
    echo "ci: $1 FAIL (see $LOGS/$1.log)"
    tail -n 20 "$LOGS/$1.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

for tool in signoff openroad yosys verilator sby; do
  if ! command -v "$tool" > /dev/null; then
    echo "ci: $tool is not installed"
    exit 1
  fi
done

# function checks, the memory BIST on the RTL with its self-test, and the flow run side by side
signoff run "$CONFIG" --only "$SIGNOFF_CHECKS" -j "$SIGNOFF_CORES" --out build/signoff_ci > "$LOGS/function.log" 2>&1 &
function_pid=$!
JOBS=2 make --no-print-directory mbist-rtl-sim mbist-rtl-sim-selftest CHECK_OUT=build/ci_checks > "$LOGS/mbist.log" 2>&1 &
mbist_pid=$!
make --no-print-directory flow-ci WORK_HOME="$FLOW_WORK" NUM_CORES="$FLOW_CORES" > "$LOGS/flow.log" 2>&1
flow_status=$?
report flow $flow_status

if [ $flow_status -eq 0 ]; then
  make --no-print-directory signoff-early WORK_HOME="$FLOW_WORK" NUM_CORES="$FLOW_CORES" > "$LOGS/early.log" 2>&1
  report early $?
else
  echo "ci: early not run, the flow failed" > "$LOGS/early.log"
  report early 1
fi

make --no-print-directory formal formal-selftest CHECK_OUT=build/ci_checks > "$LOGS/formal.log" 2>&1
report formal $?

wait $mbist_pid
report mbist $?

wait $function_pid
report function $?
grep -E '^SIGNOFF' "$LOGS/function.log" | tail -n 1

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
