#!/usr/bin/env bash
# Decode latency in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=${CHECK_BUILD:-build}/check_latency
scripts/icarus_build.sh "$out" latency_tb tests/latency/latency_tb.sv

# Run, and pass only on the pass line
echo "check_latency: simulating two tiles at full rate"
timeout 600 vvp -n "$out/latency_tb.vvp" "$@" | tee "$out/run.log"
grep -q "^LATENCY PASS" "$out/run.log" || { echo "check_latency: FAIL"; exit 1; }
echo "check_latency: PASS"
