#!/usr/bin/env bash
# usage: tests/unit/window/run.sh [--rtl DIR] [--work DIR] [--only window|buffer] [--no-faults] [seed]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/window
rtl=$root/rtl
work=$root/build/window/unit
only=all
faults=yes
seed=1

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --no-faults) faults=no; shift ;;
    *) seed=$1; shift ;;
  esac
done

for tool in verilator timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
mkdir -p "$work"

# window bench
if [ "$only" != buffer ]; then
  timeout 600 verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module tb_window -Mdir "$work/obj" -o tb_window \
    "$rtl/rxdsp_clock_gate.sv" "$rtl/rxdsp_rf32x46.sv" "$rtl/rxdsp_carry_save.sv" \
    "$rtl/rxdsp_echo_tap.sv" "$rtl/rxdsp_echo_window.sv" "$rtl/rxdsp_echo_adapt.sv" \
    "$rtl/rxdsp_tx_history.sv" "$root/tb/cells/asap7_cells.sv" "$root/tb/models/fakeregfile_32x46.sv" \
    "$here/tb_window.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: window bench build"; exit 1; }

  status=0
  timeout 120 "$work/obj/tb_window" +seed="$seed" > "$work/run.log" 2>&1 || status=$?
  grep -v "^- " "$work/run.log"
  if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$work/run.log"; then
    echo "FAIL: window bench, seed $seed"
    exit 1
  fi
fi

# codeword buffer bench
if [ "$only" != window ]; then
  timeout 600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_buffer_gates -Mdir "$work/buffer" -o tb_buffer_gates \
    "$rtl/rxdsp_clock_gate.sv" "$rtl/rxdsp_rf64x64.sv" "$root/tb/cells/asap7_cells.sv" \
    "$root/tb/models/fakeregfile_64x64.sv" "$here/tb_buffer_gates.sv" \
    > "$work/buffer.log" 2>&1 || { tail -20 "$work/buffer.log"; echo "FAIL: buffer bench build"; exit 1; }

  status=0
  timeout 60 "$work/buffer/tb_buffer_gates" +seed="$seed" > "$work/buffer_run.log" 2>&1 || status=$?
  grep -v "^- " "$work/buffer_run.log"
  if [ "$status" -ne 0 ] || ! grep -q "^PASS" "$work/buffer_run.log"; then
    echo "FAIL: codeword buffer bench, seed $seed"
    exit 1
  fi
fi

if [ "$faults" = no ] || [ "$only" = buffer ]; then
  echo "PASS: window unit benches ($only), seed $seed"
  exit 0
fi

# the comparison must catch one flipped bit of the reference
if timeout 120 "$work/obj/tb_window" +seed="$seed" +damage=2000 > "$work/damage.log" 2>&1; then
  echo "FAIL: the window bench passed with a damaged reference"
  exit 1
fi
if ! grep -q "^1 mismatches" "$work/damage.log" || ! grep -q "cycle 2000 window 0: partial_sum" "$work/damage.log"; then
  tail -5 "$work/damage.log"
  echo "FAIL: the damaged reference did not give exactly one mismatch at cycle 2000"
  exit 1
fi
echo "damaged reference: $(grep "partial_sum" "$work/damage.log")"

# Delays of 1310 to 1357 let a write reach a held read address in one bus
# group or another. Above that band the word is rewritten before its address
# is held, so the gated and free-running files read the same wrong word and
# the assertion stays quiet. The run must stop on the assertion before the
# bench reports anything.
if timeout 120 "$work/obj/tb_window" +seed="$seed" +beyond=1330 > "$work/beyond.log" 2>&1; then
  echo "FAIL: the window bench passed with a delay of 1330"
  exit 1
fi
first_error=$(grep -m 1 -i "error\|FAIL" "$work/beyond.log" || true)
case $first_error in
  *"write to the held read address"*)
    echo "delay 1330: $first_error"
    ;;
  *)
    tail -5 "$work/beyond.log"
    echo "FAIL: the run with a delay of 1330 did not stop on the held-address assertion"
    exit 1
    ;;
esac

echo "PASS: window unit bench, seed $seed"
