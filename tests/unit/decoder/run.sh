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

# build TOP OUTPUT-FOLDER FILES...
build() {
  top=$1
  folder=$2
  shift 2
  mkdir -p "$folder"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module "$top" -Mdir "$folder/obj" -o "$top" "$@" > "$folder/build.log" 2>&1 || {
    tail -30 "$folder/build.log" >&2
    echo "FAIL: $top did not build in $folder" >&2
    exit 1
  }
}

decoder_files() {
  echo "$root/tb/cells/asap7_cells.sv" "$root/tb/models/fakeregfile_64x64.sv" \
    "$root/rtl/rxdsp_gf_pkg.sv" "$root/rtl/rxdsp_clock_gate.sv" "$root/rtl/rxdsp_eco_gate.sv" \
    "$root/rtl/rxdsp_rf64x64.sv" "$root"/rtl/rxdsp_dec_*.sv "$1" "$here/tb_decoder.sv"
}

build tb_decoder "$work" $(decoder_files "$root/rtl/rxdsp_decoder.sv")

"$work/obj/tb_decoder" +cases="$cases" | tee "$work/run.log"
grep -q '^PASS$' "$work/run.log" || { echo "FAIL: no PASS line" >&2; exit 1; }

# counters from presets near bit 23, bit 31 and saturation
"$work/obj/tb_decoder" +cases="$cases" +counter_preset | tee "$work/preset.log"
grep -q '^PASS$' "$work/preset.log" || { echo "FAIL: no PASS line with counter presets" >&2; exit 1; }

# read data of a codeword buffer hold between reads
build tb_buffer "$work/buffer" "$root/tb/cells/asap7_cells.sv" "$root/tb/models/fakeregfile_64x64.sv" \
  "$root/rtl/rxdsp_clock_gate.sv" "$root/rtl/rxdsp_rf64x64.sv" "$here/tb_buffer.sv"
"$work/buffer/obj/tb_buffer" | tee "$work/buffer/run.log"
grep -q '^PASS$' "$work/buffer/run.log" || { echo "FAIL: buffer bench" >&2; exit 1; }

# Both checks must fail on faults that the top-level bench cannot reach: DEC_CORR_COUNT bit 23
# stuck at 0, and a buffer that reads at every edge.
fault=$work/fault
mkdir -p "$fault"
sed -e 's/{1'"'"'b0, counter\[k\]}/{1'"'"'b0, counter[k] \& ~(32'"'"'(k == 1) << 23)}/' \
    -e 's/read_select\[2\] ? counter\[1\]/read_select[2] ? (counter[1] \& ~32'"'"'h0080_0000)/' \
    "$root/rtl/rxdsp_decoder.sv" > "$fault/rxdsp_decoder.sv"
test "$(diff "$root/rtl/rxdsp_decoder.sv" "$fault/rxdsp_decoder.sv" | grep -c '^>')" -eq 2 || {
  echo "FAIL: the counter fault was not planted" >&2
  exit 1
}
build tb_decoder "$fault/counter" $(decoder_files "$fault/rxdsp_decoder.sv")
if "$fault/counter/obj/tb_decoder" +cases="$cases" +counter_preset > "$fault/counter/run.log" 2>&1; then
  echo "FAIL: the preset run passed with DEC_CORR_COUNT bit 23 stuck at 0" >&2
  exit 1
fi
grep -q 'DEC_CORR_COUNT (402) reads 00000049, want 00800049' "$fault/counter/run.log" || {
  echo "FAIL: the preset run did not fail on DEC_CORR_COUNT bit 23" >&2
  exit 1
}

# The read clock gate and ren_in both guard a read, so the fault opens both,
# which reads at every edge as the files did before their clocks were gated.
sed -e 's/\.ren_in    (read_enable)/.ren_in    (1'"'"'b1)/' \
    -e '/u_read_gate/,/);/s/\.enable    (read_enable)/.enable    (1'"'"'b1)/' \
    "$root/rtl/rxdsp_rf64x64.sv" > "$fault/rxdsp_rf64x64.sv"
test "$(diff "$root/rtl/rxdsp_rf64x64.sv" "$fault/rxdsp_rf64x64.sv" | grep -c '^>')" -eq 2 || {
  echo "FAIL: the read enable fault was not planted" >&2
  exit 1
}
build tb_buffer "$fault/buffer" "$root/tb/cells/asap7_cells.sv" "$root/tb/models/fakeregfile_64x64.sv" \
  "$root/rtl/rxdsp_clock_gate.sv" "$fault/rxdsp_rf64x64.sv" "$here/tb_buffer.sv"
if "$fault/buffer/obj/tb_buffer" > "$fault/buffer/run.log" 2>&1; then
  echo "FAIL: the buffer bench passed with a buffer that reads at every edge" >&2
  exit 1
fi
grep -q 'after the address moved without a read' "$fault/buffer/run.log" || {
  echo "FAIL: the buffer bench did not fail on the held read data" >&2
  exit 1
}
echo "PASS: decoder unit benches and their fault cases"
