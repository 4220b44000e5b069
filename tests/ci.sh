#!/usr/bin/env bash
# Runs the landing checks, the function group beside the flow, and prints a count line.
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
# The function group builds the bench three times (bench, coverage, mutants), about 7 minutes of
# C++ each; at 12 jobs the three builds run side by side, at 4 they ran one after the other
# and the whole check took 25 minutes.
function_cores=${CI_FUNCTION_CORES:-12}
flow_cores=${CI_FLOW_CORES:-4}

# FUNCTION
# The bench, mutants and coverage run beside the flow, on their own cores.
signoff run signoff/cuckoo_dpc.toml --only lock,design,bench,mutants,coverage -j "$function_cores" \
  --out build/signoff_ci > "$out/function.log" 2>&1 &
function_pid=$!

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "== $name: pass"
    passed=$((passed + 1))
  else
    tail -30 "$out/$name.log"
    echo "== $name: FAIL (log $out/$name.log)"
    failed=$((failed + 1))
  fi
}

# FLOW
step fourstate bash tests/fourstate/run.sh
step formal bash tests/formal/run.sh
step place make ci-place NUM_CORES="$flow_cores"
step early make early
step map_reset env CHECK_DB=build/flow/3_1_global_place.odb openroad -no_init -exit tests/reset/check_map_reset.tcl

wait "$function_pid"
function_status=$?
echo "== function (lock, design, bench, mutants, coverage)"
tail -25 "$out/function.log"
if [ "$function_status" -eq 0 ] && tail -1 "$out/function.log" | grep -q "SIGNOFF PARTIAL"; then
  echo "== function: pass"
  passed=$((passed + 1))
else
  echo "== function: FAIL (log $out/function.log)"
  failed=$((failed + 1))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
