#!/bin/sh
# usage: tests/xprop/run.sh [bad]
# bad runs the same bench with rst_n never asserted, and must fail
set -u
cd "$(dirname "$0")/../.."

work=build/xprop
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
mkdir -p "$work"

case "${1:-}" in
    "") mode=normal; plusargs="" ;;
    bad) mode=bad; plusargs="+no_reset" ;;
    *) echo "usage: $0 [bad]"; exit 2 ;;
esac

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

if ! iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$work/xprop.vvp" tests/xprop/xprop_tb.sv $rtl \
        "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$io/sg13g2_io.v" > "$work/build.log" 2>&1; then
    grep -i "error" "$work/build.log" | head -20
    echo "xprop $mode: build FAIL"
    exit 1
fi

start=$(date +%s)
vvp -n "$work/xprop.vvp" $plusargs > "$work/$mode.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep "^xprop\|^rst_n\|^reset\|^XPROP\|frame pulses\|^slot 0" "$work/$mode.log"
if [ $status -ne 0 ] || ! grep -q "^XPROP PASS" "$work/$mode.log" || grep -q "^XPROP FAIL" "$work/$mode.log"; then
    echo "xprop $mode: FAIL after $seconds s (log in $work/$mode.log)"
    exit 1
fi
echo "xprop $mode: PASS in $seconds s"
