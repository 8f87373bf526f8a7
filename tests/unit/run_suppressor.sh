#!/bin/bash
# unit test of the suppressor against the reference in its testbench (Icarus Verilog, then Verilator)
# usage: tests/unit/run_suppressor.sh [rtl-copy FOLDER [PLUSARGS...]]
# rtl-copy runs the Icarus reference run alone on the RTL in FOLDER/rtl, built in FOLDER/build (the mutant runs)
set -u
cd "$(dirname "$0")/../.."

rtl=rtl
build=build/suppressor/unit
copy=""
plusargs=()
if [ "${1:-}" = rtl-copy ]; then
    [ $# -ge 2 ] && [ -d "$2/rtl" ] || { echo "usage: $0 [rtl-copy FOLDER [PLUSARGS...]]"; exit 2; }
    copy=$2
    rtl=$copy/rtl
    build=$copy/build
    shift 2
    plusargs=("$@")
elif [ $# -ne 0 ]; then
    echo "usage: $0 [rtl-copy FOLDER [PLUSARGS...]]"
    exit 2
fi
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
    tests/unit/ec_suppressor_tb.sv
    "$rtl/ec_suppressor.v" "$rtl/ec_level_ctrl.v" "$rtl/ec_band_divider.v" "$rtl/ec_law_compress.v" "$rtl/ec_fb_coef.v"
    "$rtl/ec_sram_1p1024x64.v" "$rtl/ec_clock_gate.v" tests/unit/sg13g2_cell_models.v
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

iverilog -g2012 -DFUNCTIONAL -o "$build/ec_suppressor_tb" "${sources[@]}" \
    > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "FAIL compile"; exit 1; }

if [ -n "$copy" ]; then
    vvp -n "$build/ec_suppressor_tb" "${plusargs[@]}" > "$build/reference.log" 2>&1
    grep "^saturated\|^ERROR\|^BENCH" "$build/reference.log" | head -n 12
    if grep -q "^BENCH PASS$" "$build/reference.log" && ! grep -q "^ERROR\|BENCH FAIL" "$build/reference.log"; then
        echo "PASS suppressor against the reference, RTL in $copy"
        exit 0
    fi
    echo "FAIL suppressor against the reference, RTL in $copy"
    exit 1
fi

status=0

vvp -n "$build/ec_suppressor_tb" > "$build/reference.log" 2>&1
grep -v "^frame \|finish called" "$build/reference.log" | tail -n 9
if grep -q "^BENCH PASS$" "$build/reference.log" && ! grep -q "^ERROR\|BENCH FAIL" "$build/reference.log"; then
    echo "PASS suppressor against the reference"
else
    echo "FAIL suppressor against the reference"
    status=1
fi

# the same run with a coupling update of >>> 2 in the reference must fail
vvp -n "$build/ec_suppressor_tb" +wrong_reference > "$build/wrong_reference.log" 2>&1
if grep -q "^BENCH FAIL" "$build/wrong_reference.log"; then
    echo "PASS wrong reference detected ($(grep -c '^ERROR' "$build/wrong_reference.log") error lines)"
else
    echo "FAIL wrong reference not detected"
    status=1
fi

# the same bench under Verilator, two threads
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module ec_suppressor_tb \
    --Mdir "$build/verilator" "${sources[@]}" > "$build/verilator_build.log" 2>&1; then
    "$build/verilator/Vec_suppressor_tb" > "$build/verilator.log" 2>&1
    if grep -q "^BENCH PASS$" "$build/verilator.log" && ! grep -q "^ERROR\|BENCH FAIL" "$build/verilator.log"; then
        echo "PASS suppressor against the reference, Verilator"
    else
        echo "FAIL suppressor against the reference, Verilator"
        status=1
    fi
else
    tail -n 20 "$build/verilator_build.log"
    echo "FAIL Verilator build"
    status=1
fi

exit $status
