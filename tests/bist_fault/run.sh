#!/bin/bash
# stuck-at cell in one macro at a time; BIST over SPI must report it on STATUS, BIST_MAP and bist_fail
set -u
cd "$(dirname "$0")/../.."

build=build/bist_fault
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# the input pads drive their pad pin as inout, which Verilator reports as ASSIGNIN
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-ASSIGNIN \
        +define+FUNCTIONAL --top-module bist_fault_tb -Mdir "$build/obj" -o bist_fault \
        tests/bist_fault/bist_fault_tb.sv rtl/*.v \
        "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v" tests/unit/sg13g2_cell_models.v \
        > "$build/build.log" 2>&1; then
    grep -i "%error" "$build/build.log" | head -20
    echo "bist_fault: build FAIL"
    exit 1
fi

failed=0
for macro in coef_b2_hi hist1 syn; do
    "$build/obj/bist_fault" +macro=$macro > "$build/$macro.log" 2>&1
    grep "^BIST FAULT" "$build/$macro.log"
    if ! grep -q "^BIST FAULT PASS" "$build/$macro.log"; then
        grep "^error" "$build/$macro.log"
        failed=$((failed + 1))
    fi
done

if [ $failed -ne 0 ]; then
    echo "bist_fault: $failed of 3 FAIL"
    exit 1
fi
echo "bist_fault: PASS"
