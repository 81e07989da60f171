#!/usr/bin/env bash
# Icarus build of the RTL with one testbench
set -euo pipefail
cd "$(dirname "$0")/.."

out=$1
top=$2
testbench=$3
mkdir -p "$out"

# Make run-time copies of the kit's SRAM model without its specify block and with plain
# writes, and a model of the integrated clock gate, which the kit's Verilog lacks in LVT.
sed -e '/specify/,/endspecify/d' -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$out/fakeram_256x64.v"
cat > "$out/icg.v" <<'MODEL'
module ICGx1_ASAP7_75t_L(input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# Compile the RTL as the design file lists it (design.json unless DESIGN_JSON names another)
echo "icarus_build: compiling $top"
files=$(python3 -c "import json; print(' '.join(json.load(open('${DESIGN_JSON:-design.json}'))['files']))")
if ! iverilog -g2012 -o "$out/$top.vvp" -s "$top" $files "$out/icg.v" \
    "$out/fakeram_256x64.v" model/fakeram7_64x256.sv "$testbench" > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "icarus_build: compile failed"
  exit 1
fi
