#!/bin/sh
# usage: tests/start_state/run.sh [RTL folder] [work folder]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/start_state}
runs=${RUNS:-decoder resets}
seeds=${SEEDS:-1 2 3 4 5}
status=0

cd "$root"
for tool in verilator timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -f "$rtl/rxdsp.sv" ] || { echo "FAIL: no RTL in $rtl"; exit 1; }
mkdir -p "$work"

# every register, memory and variable without an initial value starts as the run's plusargs say
timeout 900 verilator --binary --timing --x-initial unique -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rxdsp_tb -Mdir "$work/obj" tb/rxdsp_tb.sv "$rtl/rxdsp_gf_pkg.sv" \
  $(ls "$rtl"/*.sv | grep -v rxdsp_gf_pkg.sv) tb/models/*.sv tb/cells/asap7_cells.sv > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  echo "FAIL: bench build in $work"
  exit 1
}

# run NAME START PLUSARGS...
run() {
  name=$1
  start=$2
  shift 2
  log=$work/$name.$start.log
  timeout 120 "$work/obj/Vrxdsp_tb" "+test=$name" "$@" +period_ns=0.711 +verilator+error+limit+100000 \
    > "$log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' "$log"; then
    echo "pass: $name from $start"
  else
    echo "fail: $name from $start: $(grep -m 1 -e '%Error' -e 'BENCH FAIL' "$log" | sed 's/.*rxdsp_tb\.fail: //')"
    status=1
  fi
}

for name in $runs; do
  run "$name" zeros +verilator+rand+reset+0
  run "$name" ones +verilator+rand+reset+1
  for seed in $seeds; do
    run "$name" "seed$seed" +verilator+rand+reset+2 "+verilator+seed+$seed"
  done
done

if [ $status -eq 0 ]; then
  echo "START STATE CHECK PASSED"
else
  echo "START STATE CHECK FAILED"
fi
exit $status
