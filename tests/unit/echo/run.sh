#!/usr/bin/env bash
# usage: tests/unit/echo/run.sh [dense taps] [cycles]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
taps=${1:-24}
cycles=${2:-3000}
work=${ECHO_UNIT_DIR:-$root/build/echo/unit-$taps}

for tool in python3 verilator timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
mkdir -p "$work"
cd "$root"

timeout 120 python3 tests/unit/echo/reference.py --taps "$taps" --cycles "$cycles" \
  --stimulus "$work/stimulus.hex" --expected "$work/expected.hex"

timeout 600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_echo -GDENSE_TAPS="$taps" -GCYCLES="$cycles" -Mdir "$work/obj" -o tb_echo \
  rtl/rxdsp_clock_gate.sv rtl/rxdsp_eco_gate.sv rtl/rxdsp_rf32x46.sv \
  rtl/rxdsp_carry_save.sv rtl/rxdsp_echo_tap.sv rtl/rxdsp_echo_slice.sv \
  rtl/rxdsp_echo_window.sv rtl/rxdsp_echo_adapt.sv rtl/rxdsp_echo_sum.sv \
  rtl/rxdsp_tx_history.sv rtl/rxdsp_echo.sv \
  tb/cells/asap7_cells.sv tb/models/fakeregfile_32x46.sv tests/unit/echo/tb_echo.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: build"; exit 1; }

timeout 120 "$work/obj/tb_echo" +stimulus="$work/stimulus.hex" +expected="$work/expected.hex" | tee "$work/run.log" | grep -v "^-"
grep -q "^PASS" "$work/run.log" || { echo "FAIL: echo unit bench"; exit 1; }

# the checker must reject a residual that is one LSB off
python3 - "$work/expected.hex" "$work/corrupt.hex" << 'PY'
import sys
lines = open(sys.argv[1]).read().split()
edge = len(lines) // 2
lines[edge] = f"{int(lines[edge], 16) ^ 1:024x}"
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
if timeout 120 "$work/obj/tb_echo" +stimulus="$work/stimulus.hex" +expected="$work/corrupt.hex" > "$work/corrupt.log" 2>&1; then
  echo "FAIL: the bench accepted a corrupted residual"
  exit 1
fi
grep -q "1 mismatches" "$work/corrupt.log" || { echo "FAIL: corrupted run did not report exactly one mismatch"; exit 1; }
echo "PASS: echo unit bench, $taps taps, $cycles cycles"
