#!/usr/bin/env bash
# Everything CI runs. Each step is counted; any failure fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "--- $name passed"
    passed=$((passed + 1))
  else
    echo "--- $name FAILED (last lines of build/ci/$name.log follow)"
    tail -n 40 "build/ci/$name.log"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# TOOLS
for tool in signoff openroad yosys verilator iverilog python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$FLOW_HOME/Makefile" ]; then
  echo "FLOW_HOME does not name the OpenROAD-flow-scripts flow folder"
  echo "0 passed, 1 failed"
  exit 1
fi

# FUNCTION, beside the flow
( make function > build/ci/function.log 2>&1; echo $? > build/ci/function.status ) &
function_job=$!

step package make check-package
step synth make synth
step floorplan make floorplan
step place make place
step early make early
step check-floorplan make check-floorplan
step check-floorplan-selftest make check-floorplan-selftest
step check-scan make check-scan
step check-reset-x make check-reset-x
step check-own-selftest make check-own-selftest

wait "$function_job"
echo "=== function: make function"
if [ "$(cat build/ci/function.status)" = "0" ]; then
  echo "--- function passed"
  tail -n 30 build/ci/function.log
  passed=$((passed + 1))
else
  echo "--- function FAILED"
  tail -n 60 build/ci/function.log
  failed=$((failed + 1))
  failures+=(function)
fi

step formal-clip make formal-clip

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
