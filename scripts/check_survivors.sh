#!/usr/bin/env bash
# Survivor checks bound into the RTL bench
set -euo pipefail
cd "$(dirname "$0")/.."

: "${FLOW_HOME:?check_survivors: FAIL, FLOW_HOME is not set}"
out=${1:-build/check_survivors}
rtl=${2:-rtl}
rm -rf "$out"
mkdir -p "$out/runs"

# Make run-time copies of the kit's SRAM model with plain writes, and a model of the integrated
# clock gate, which the kit's Verilog lacks in LVT.
sed -e '/specify/,/endspecify/d' -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$out/fakeram_256x64.v"
cat > "$out/icg.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L(input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# Take the RTL and bench lists from design.json, reading the RTL from the folder given
rtl_files=$(python3 -c "
import json, os, sys
design = json.load(open('${DESIGN_JSON:-design.json}'))
print(' '.join(os.path.join(sys.argv[1], os.path.basename(f)) for f in design['files']))
" "$rtl")
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('${DESIGN_JSON:-design.json}'))['bench']['files']))")
mapfile -t runs < <(python3 -c "
import json
for plusargs in json.load(open('${DESIGN_JSON:-design.json}'))['bench']['plusargs']:
    print(plusargs)
")
[ "${#runs[@]}" -gt 0 ] || { echo "check_survivors: FAIL, design.json lists no bench runs"; exit 1; }
for file in $rtl_files; do
  [ -f "$file" ] || { echo "check_survivors: FAIL, $file is missing"; exit 1; }
done

# Compile the bench with the checks bound in. Build at -O1, as the sign-off does, because the
# bench's main process becomes one C++ function that took over half an hour at the default level.
echo "check_survivors: compiling the bench from $rtl with tests/survivors"
if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique --top-module mimo_decoder_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o bench \
    "$out/icg.sv" "$out/fakeram_256x64.v" model/fakeram7_64x256.sv $rtl_files \
    $bench_files tests/survivors/*.sv > "$out/compile.log" 2>&1; then
  tail -40 "$out/compile.log"
  echo "check_survivors: FAIL, compile failed"
  exit 1
fi

# Run every bench run, and pass one only on the bench's pass line and both check counts
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$out/runs/$name.log"
  status=0
  timeout 300 "$out/obj/bench" +verilator+seed+1 $plusargs > "$log" 2>&1 || status=$?
  problem=""
  if [ "$status" -eq 124 ]; then
    problem="did not finish within 300 s"
  elif [ "$status" -ne 0 ]; then
    problem="exit status $status"
  elif ! grep -q "^BENCH PASS" "$log"; then
    problem="no BENCH PASS line"
  elif grep -q "%Error\|Assertion failed" "$log"; then
    problem="an error was reported"
  elif ! grep -Eq "^SURVIVOR CHECK result_store [1-9][0-9]* results 0 failures" "$log"; then
    problem="result_store check missing, unexercised or failed"
  elif ! grep -Eq "^SURVIVOR CHECK codebook [1-9][0-9]* commit cycles [1-9][0-9]* access cycles 0 failures" "$log"; then
    problem="codebook check missing, unexercised or failed"
  fi
  if [ -n "$problem" ]; then
    echo "check_survivors: run $plusargs FAIL ($problem)"
    grep -m 5 "%Error\|ERROR\|SURVIVOR CHECK\|BENCH" "$log" | sed 's/^/    /' || true
    failed=$((failed + 1))
  else
    echo "check_survivors: run $plusargs pass, $(grep '^SURVIVOR CHECK' "$log" | cut -d' ' -f3- | paste -sd ',' | sed 's/,/, /')"
  fi
done

# Report the total
if [ "$failed" -ne 0 ]; then
  echo "check_survivors: FAIL, $failed of ${#runs[@]} runs"
  exit 1
fi
echo "check_survivors: PASS, ${#runs[@]} runs"
