#!/usr/bin/env bash
# Four-state simulation of pge in Icarus: no control output may be unknown after reset
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "FOUR-STATE FAIL missing tool: $tool"; exit 1; }
done

# The clock gate is the kit's own cell model, read in place.
cell_model="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cell_model" ] || { echo "FOUR-STATE FAIL missing kit cell model: $cell_model"; exit 1; }

out="$root/build/four_state"
mkdir -p "$out"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Build
if ! iverilog -g2012 -s pge_x_tb -o "$out/pge_x_tb.vvp" \
        tests/four_state/pge_x_tb.sv "${rtl[@]}" sim/*.v "$cell_model" > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "FOUR-STATE FAIL compile error"
    exit 1
fi

# Icarus 12 reads the cell but leaves its delayed timing-check nets undriven, which kills every gated clock.
if grep -q 'delayed signal .* will not be driven' "$out/compile.log"; then
    echo "FOUR-STATE FAIL $(iverilog -V 2>&1 | head -n 1) leaves the clock gate model undriven, Icarus 13 is needed"
    exit 1
fi

# Run
# A run that ends without the pass line, for any reason, is a failure.
status=0
timeout 60 vvp -n "$out/pge_x_tb.vvp" > "$out/sim.log" 2>&1 || status=$?
grep '^FOUR-STATE' "$out/sim.log" || echo "FOUR-STATE FAIL no result line, see $out/sim.log"
[ "$status" -eq 0 ] || { echo "FOUR-STATE FAIL vvp exit status $status"; exit 1; }
grep -q '^FOUR-STATE FAIL' "$out/sim.log" && exit 1
grep -q '^FOUR-STATE PASS' "$out/sim.log"
