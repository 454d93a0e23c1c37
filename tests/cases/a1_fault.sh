#!/bin/sh
# usage: tests/cases/a1_fault.sh NAME [patched RTL folder]
# Damages one line of the patched A1 RTL for a fault of the A1 bench, and fails unless the line changed.
set -eu

name=$1
rtl=${2:-build/a1/rtl}

case $name in
  threshold_bit0_high)
    file=rxdsp_dfe.sv
    from='error_magnitude\[7:4\] <= err_threshold;'
    to='error_magnitude[7:4] <= (err_threshold | 4'"'"'b0001);' ;;
  emag_bit4_dropped)
    file=rxdsp_dfe.sv
    from='error_magnitude\[7:4\] <= err_threshold;'
    to='{error_magnitude[7:5], 1'"'"'b0} <= err_threshold;' ;;
  emag_bit5_dropped)
    file=rxdsp_dfe.sv
    from='error_magnitude\[7:4\] <= err_threshold;'
    to='{error_magnitude[7:6], 1'"'"'b0, error_magnitude[4]} <= err_threshold;' ;;
  emag_bit7_dropped)
    file=rxdsp_dfe.sv
    from='error_magnitude\[7:4\] <= err_threshold;'
    to='{1'"'"'b0, error_magnitude[6:4]} <= err_threshold;' ;;
  threshold_readback_1 | threshold_readback_2 | threshold_readback_3)
    bit=${name#threshold_readback_}
    file=rxdsp_echo.sv
    from='\.a (echo_ctrl_select),'
    to=".a (b == $bit ? 1'b0 : echo_ctrl_select)," ;;
  limit_readback)
    file=rxdsp_decoder.sv
    from='\.a (read_select\[0\]),'
    to=".a (1'b0)," ;;
  *)
    echo "a1_fault.sh: unknown fault $name" >&2
    exit 1 ;;
esac

target=$rtl/$file
[ "$(grep -c -- "$from" "$target")" -eq 1 ] || { echo "a1_fault.sh: $name: the line is not found once in $target" >&2; exit 1; }
cp "$target" "$target.clean"
sed -i "s/$from/$to/" "$target"
changed=$(diff "$target.clean" "$target" | grep -c '^>' || true)
rm "$target.clean"
[ "$changed" -eq 1 ] || { echo "a1_fault.sh: $name changed $changed lines of $target" >&2; exit 1; }
echo "a1_fault.sh: $name planted in $target"
