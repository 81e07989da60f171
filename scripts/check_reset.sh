#!/usr/bin/env bash
# Four-state reset simulation in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=${CHECK_BUILD:-build}/check_reset
scripts/icarus_build.sh "$out" reset_four_state_tb tests/reset/reset_four_state_tb.sv

# Run, and pass only on the pass line
echo "check_reset: simulating"
timeout 300 vvp -n "$out/reset_four_state_tb.vvp" "$@" | tee "$out/run.log"
grep -q "^RESET CHECK PASS" "$out/run.log" || { echo "check_reset: FAIL"; exit 1; }
echo "check_reset: PASS"
