#!/usr/bin/env bash
# Scan shift simulation in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "check_scan: $1"
  echo "check_scan: FAIL"
  exit 1
}

# Check the tools
for tool in openroad iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -d ${FLOW_HOME:-}/platforms/asap7 ]] || fail "FLOW_HOME does not hold the ASAP7 platform"

# Take the final database unless another is given, and the chain list written beside it
odb=${1:-build/flow/results/asap7/mimo_decoder/base/6_final.odb}
chains=$(dirname "$odb")/scan_chains.txt
for file in "$odb" "$chains"; do
  [[ -f $file ]] || fail "$file is missing"
done
out=build/check_scan
mkdir -p "$out"

# Match the chain list against the database and write the netlist
echo "check_scan: writing the netlist of $odb"
if ! SCAN_ODB=$odb SCAN_CHAINS=$chains SCAN_NETLIST=$out/mimo_decoder.v timeout 600 \
    openroad -exit -no_splash -no_init tests/scan/scan_netlist.tcl > "$out/netlist.log" 2>&1; then
  cat "$out/netlist.log"
  fail "the netlist was not written"
fi
grep '^scan_netlist:' "$out/netlist.log"
grep -q '^scan_netlist: wrote' "$out/netlist.log" || fail "the netlist was not written"

# Make run-time copies of the kit's cell models for each flavour in the netlist. Flops get
# 10 ps from clock to output. Without it, a flop whose clock passes more zero-delay cells
# (a clock gate or tree buffers) than its neighbour's takes the neighbour's new value.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
flavours=$(grep -o '_ASAP7_75t_[A-Z]*\b' "$out/mimo_decoder.v" | sort -u | sed 's/_ASAP7_75t_//')
[[ -n $flavours ]] || fail "the netlist holds no standard cells"
models=()
for flavour in $flavours; do
  echo "check_scan: cell models for flavour $flavour"
  cat "$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$stdcell/empty.v" |
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/' \
        > "$out/cells_$flavour.v"
  models+=("$out/cells_$flavour.v")
done

# Copy the kit's SRAM model without its timing checks
sed -e '/specify/,/endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" \
    > "$out/fakeram_256x64.v"

# Compile
echo "check_scan: compiling"
if ! timeout 900 iverilog -g2012 -o "$out/scan_shift_tb.vvp" -s scan_shift_tb \
    tests/scan/scan_shift_tb.sv "$out/mimo_decoder.v" "${models[@]}" "$out/fakeram_256x64.v" \
    model/fakeram7_64x256.sv > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | head -40
  fail "compile failed"
fi

# Shift, and pass only on the pass line
echo "check_scan: simulating"
status=0
timeout 1800 vvp -n "$out/scan_shift_tb.vvp" "+chains=$chains" > "$out/run.log" 2>&1 || status=$?
grep -v '^warning: ce_in' "$out/run.log" | tail -n 40
[[ $status -eq 0 ]] || fail "simulation ended with status $status"
grep -q '^SCAN SHIFT PASS' "$out/run.log" || fail "see $out/run.log"
echo "check_scan: PASS"
