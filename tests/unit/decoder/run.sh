#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
committed=$root/tests/cases/decoder/decoder_cases.hex
work=${1:-$root/build/decoder/unit}
mkdir -p "$work"

PYTHONDONTWRITEBYTECODE=1 python3 "$here/gen_cases.py" "$work/decoder_cases.hex"
if ! cmp -s "$work/decoder_cases.hex" "$committed"; then
  echo "FAIL: decoder_cases.hex differs from what gen_cases.py writes" >&2
  exit 1
fi

cases=${CASES:-$committed}

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module tb_decoder -Mdir "$work/obj" -o tb_decoder \
  "$root/tb/cells/asap7_cells.sv" \
  "$root/tb/models/fakeregfile_64x64.sv" \
  "$root/rtl/rxdsp_gf_pkg.sv" \
  "$root/rtl/rxdsp_clock_gate.sv" \
  "$root/rtl/rxdsp_eco_gate.sv" \
  "$root/rtl/rxdsp_rf64x64.sv" \
  "$root"/rtl/rxdsp_dec_*.sv \
  "$root/rtl/rxdsp_decoder.sv" \
  "$here/tb_decoder.sv" > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log" >&2
  echo "FAIL: bench did not build" >&2
  exit 1
}

"$work/obj/tb_decoder" +cases="$cases" | tee "$work/run.log"
grep -q '^PASS$' "$work/run.log" || { echo "FAIL: no PASS line" >&2; exit 1; }
