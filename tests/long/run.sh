#!/bin/bash
# long convergence run of the top-level bench, outside the sign-off runs
set -u
cd "$(dirname "$0")/../.."

build=build/long
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# the input pads drive their pad pin as inout, which Verilator reports as ASSIGNIN
if ! verilator --binary --timing -j 2 -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-ASSIGNIN \
        +define+FUNCTIONAL --top-module musselshell_tb -Mdir "$build/obj" -o musselshell_tb \
        tb/musselshell_tb.sv rtl/*.v \
        "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v" tests/unit/sg13g2_cell_models.v \
        > "$build/build.log" 2>&1; then
    grep -i "%error" "$build/build.log" | head -20
    echo "long: build FAIL"
    exit 1
fi

# four channels leave room for a 4x tdm_clk, so 600 frames take a quarter of the real time
"$build/obj/musselshell_tb" +test=long +case=long +frames=600 +tdm_ns=30.5175 "$@" +period_ns=9.615 \
    > "$build/long.log" 2>&1
grep "^error\|^frame cycles\|codes compared\|^BENCH" "$build/long.log" | tail -n 45

if grep -q "^BENCH FAIL" "$build/long.log" || [ "$(grep -v "^- " "$build/long.log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "long: FAIL (log in $build/long.log)"
    exit 1
fi
echo "long: PASS"
