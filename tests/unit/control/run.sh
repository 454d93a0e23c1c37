#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/control/unit}
seed=${SEED:-1}
jobs=${JOBS:-3}
status=0

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi

rtl=$root/rtl
bench=$root/tests/unit/control
cells=$root/tb/cells/asap7_cells.sv

run_bench() {
  name=$1
  shift
  mkdir -p "$out"
  if ! timeout 600 verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${name}_tb" -Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $out/$name.build.log"
    status=1
    return
  fi
  timeout 120 "$out/$name/V${name}_tb" +verilator+seed+"$seed" $extra > "$out/$name.log" 2>&1
  code=$?
  if [ $code -ne 0 ] || ! grep -q "^PASS $name" "$out/$name.log"; then
    echo "FAIL $name: exit $code, see $out/$name.log"
    status=1
    return
  fi
  grep "^PASS $name" "$out/$name.log"
}

# plusargs for every bench, such as +break_check to see a bench fail
extra=${PLUSARGS:-}

run_bench equalizer "$bench/equalizer_tb.sv" "$rtl/rxdsp_ffe.sv" "$rtl/rxdsp_carry_save.sv" "$rtl/rxdsp_dfe.sv" \
  "$rtl/rxdsp_mse_monitor.sv" "$rtl/rxdsp_eco_gate.sv" "$cells"

run_bench bridge "$bench/bridge_tb.sv" "$rtl/rxdsp_reset.sv" "$rtl/rxdsp_reset_select.sv" "$rtl/rxdsp_sync2.sv" \
  "$rtl/rxdsp_cfg_bridge_cfg.sv" "$rtl/rxdsp_cfg_bridge_dsp.sv" "$rtl/rxdsp_regs.sv" \
  "$rtl/rxdsp_ffe.sv" "$rtl/rxdsp_carry_save.sv" "$rtl/rxdsp_dfe.sv" "$rtl/rxdsp_eco_gate.sv" "$cells"

# the register map through the whole top takes about a minute to build
if [ "${1:-}" = "--top" ]; then
  run_bench top "$bench/top_tb.sv" "$rtl/rxdsp_gf_pkg.sv" $(ls "$rtl"/*.sv | grep -v rxdsp_gf_pkg.sv) \
    "$cells" "$root"/tb/models/*.sv
fi

exit $status
