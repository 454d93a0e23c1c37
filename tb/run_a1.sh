#!/bin/sh
# usage: tb/run_a1.sh [patched RTL folder] [work folder]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
a1_rtl=${1:-$root/build/a1/rtl}
work=${2:-$root/build/bench_a1}
jobs=${JOBS:-2}
status=0

cd "$root"
for tool in verilator timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -f "$a1_rtl/rxdsp.sv" ] || { echo "FAIL: no patched RTL in $a1_rtl (make -f Makefile -f eco/a1.mk a1-rtl)"; exit 1; }
mkdir -p "$work"

# build FOLDER RTL-FOLDER
build() {
  mkdir -p "$1"
  timeout 900 verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module rxdsp_tb \
    -Mdir "$1/obj" tb/rxdsp_tb.sv "$2/rxdsp_gf_pkg.sv" $(ls "$2"/*.sv | grep -v rxdsp_gf_pkg.sv) \
    tb/models/*.sv tb/cells/asap7_cells.sv > "$1/build.log" 2>&1 || {
    tail -20 "$1/build.log"
    echo "FAIL: bench build in $1"
    exit 1
  }
}

# run FOLDER LOG PLUSARGS...: every error is reported, not only the first
run() {
  folder=$1
  log=$2
  shift 2
  timeout 120 "$folder/obj/Vrxdsp_tb" "$@" +period_ns=0.711 +verilator+error+limit+100000 > "$log" 2>&1
}

# expect_miss FOLDER NAME PATTERN PLUSARGS...: the run must fail and report PATTERN
expect_miss() {
  folder=$1
  name=$2
  pattern=$3
  shift 3
  if run "$folder" "$work/fault_$name.log" "$@" && grep -q '^BENCH PASS' "$work/fault_$name.log"; then
    echo "FAIL: $name passed"
    status=1
  elif ! grep -q -- "$pattern" "$work/fault_$name.log"; then
    echo "FAIL: $name did not report '$pattern'"
    status=1
  else
    echo "caught $name: $(grep -m 1 -- "$pattern" "$work/fault_$name.log" | sed 's/.*rxdsp_tb.fail: //')"
  fi
}

# runs of A1: its own cases, then every A0 case with the new fields at their reset values
build "$work/a1" "$a1_rtl"
for test in a1_threshold a1_limit; do
  run "$work/a1" "$work/$test.log" "+test=$test"
  grep -q '^BENCH PASS' "$work/$test.log" || { echo "FAIL: $test on A1"; status=1; }
done
for test in workload converge delays decoder gaps slip resets registers collide saturate bounds steps; do
  run "$work/a1" "$work/$test.log" "+test=$test" +hold_a1_fields
  grep -q '^BENCH PASS' "$work/$test.log" || { echo "FAIL: $test with the A1 fields held on A1"; status=1; }
done
[ $status -eq 0 ] && echo "PASS: 14 runs on A1"

# The same checks must fail on A0, on A1 with its fields not held, on a copy of A1 that neither
# skips an update nor limits a codeword, and on one whose error list stops at a passed position.
build "$work/a0" rtl
expect_miss "$work/a0" threshold_on_a0 '0x010 reads 0x00000050, expected 0x00000f50' +test=a1_threshold
expect_miss "$work/a0" limit_on_a0 '0x400 reads 0x00000000, expected 0x00000010' +test=a1_limit
expect_miss "$work/a0" held_on_a0 '0x010 reads 0x00000050, expected 0x00000f50' +test=registers +hold_a1_fields
expect_miss "$work/a1" workload_not_held 'workload: monitor window 4' +test=workload
expect_miss "$work/a1" held_a1_case 'not with +hold_a1_fields' +test=a1_limit +hold_a1_fields

copy=$work/ungated
rm -rf "$copy"
mkdir -p "$copy"
cp -R "$a1_rtl" "$copy/rtl"
sed -i 's/\.b (within_threshold)/.b (1'"'"'b1)/' "$copy/rtl/rxdsp_dfe.sv"
sed -i 's/\.b (within_limit)/.b (1'"'"'b1)/' "$copy/rtl/rxdsp_dec_readout.sv"
if cmp -s "$a1_rtl/rxdsp_dfe.sv" "$copy/rtl/rxdsp_dfe.sv" || cmp -s "$a1_rtl/rxdsp_dec_readout.sv" "$copy/rtl/rxdsp_dec_readout.sv"; then
  echo "FAIL: the kept gates of the copy were not tied high again"
  exit 1
fi
build "$copy" "$copy/rtl"
expect_miss "$copy" threshold_ungated 'a1_threshold: entry [0-9]*: 0x1[0-9a-f][0-9a-f] reads' +test=a1_threshold
expect_miss "$copy" limit_ungated 'uncorrectable 1, seen 0x[0-9a-f]* 0' +test=a1_limit

# a copy whose error list shifts only where it corrects, so that the positions passed while LIMIT15 was
# set stay at its head after a clear
held=$work/list_held
rm -rf "$held"
mkdir -p "$held"
cp -R "$a1_rtl" "$held/rtl"
sed -i 's/end else if (list_match && outputting) begin/end else if (list_hit \&\& outputting) begin/' \
  "$held/rtl/rxdsp_dec_readout.sv"
if cmp -s "$a1_rtl/rxdsp_dec_readout.sv" "$held/rtl/rxdsp_dec_readout.sv"; then
  echo "FAIL: the list shift of the copy was not changed"
  exit 1
fi
build "$held" "$held/rtl"
expect_miss "$held" limit_list_held 'with pcs_uncorrectable low, sent' +test=a1_limit

[ $status -eq 0 ] && echo "PASS: A1 bench runs and their fault cases"
exit $status
