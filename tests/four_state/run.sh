#!/bin/bash
# Four-state simulation of cardoon_tre in Icarus: no control output unknown after reset
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${BUILD:-build}/four_state
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=${RTL:-rtl}

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || { echo "FOUR-STATE FAIL: $tool not found"; exit 1; }
done
[ -f "$cells" ] || { echo "FOUR-STATE FAIL: $cells not found"; exit 1; }
mkdir -p "$out"

# Icarus does not take every SystemVerilog form of the RTL, so Yosys writes it
# out as plain Verilog first. The clock gate and the SRAM stay black boxes here
# and take their own models below.
cat > "$out/black_boxes.v" << 'EOF'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
endmodule
EOF
sources="$rtl/tre_pkg.sv $(ls $rtl/*.sv | grep -v '/tre_pkg.sv$' | tr '\n' ' ')"
yosys -q -l "$out/yosys.log" -p "read_verilog -lib $out/black_boxes.v; \
  read_verilog -lib -sv rtl/sim/fakeregfile_128x64.sv; \
  read_slang $sources --top cardoon_tre; hierarchy -top cardoon_tre; proc; opt_clean; \
  write_verilog -noattr $out/cardoon_tre.v"

# The kit's clock gate, with the UDP latch that it uses
awk '/^primitive altos_latch/ {keep = !done} keep {print} /^endprimitive/ && keep {keep = 0; done = 1}' "$cells" > "$out/clock_gate.v"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$cells" >> "$out/clock_gate.v"

iverilog -g2012 -I tb -o "$out/four_state.vvp" -s four_state_tb \
  "$out/cardoon_tre.v" "$out/clock_gate.v" rtl/sim/fakeregfile_128x64.sv tests/four_state/four_state_tb.sv \
  > "$out/iverilog.log" 2>&1 || { tail -20 "$out/iverilog.log"; echo "FOUR-STATE FAIL: build"; exit 1; }
vvp -n "$out/four_state.vvp" | grep -v '\$finish called' | tee "$out/run.log"
grep -q "^FOUR-STATE PASS$" "$out/run.log" && ! grep -q "FOUR-STATE FAIL" "$out/run.log"
