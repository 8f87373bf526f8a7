#!/bin/bash
# Unit test of ec_canceller at LANES 4 and 2 on the kit's SRAM and cell models.
# Usage: tests/unit/run_canceller.sh [verilator|icarus]
set -euo pipefail

cd "$(dirname "$0")/../.."
simulator=${1:-verilator}
out=build/canceller/unit_$simulator
mkdir -p "$out"

: "${PDK_ROOT:?PDK_ROOT must point at the kit}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

sources="tests/unit/ec_canceller_tb.sv
    rtl/ec_canceller.v rtl/ec_tap_lane.v rtl/ec_law_expand.v rtl/ec_step_divider.v rtl/ec_hist_aligner.v
    rtl/ec_clock_gate.v rtl/ec_sram_2p1024x32.v rtl/ec_sram_1p1024x64.v
    $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

build() {
    local lanes=$1
    case $simulator in
        verilator)
            verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
                --top-module ec_canceller_tb -GLANES="$lanes" -Mdir "$out/obj$lanes" $sources \
                > "$out/build$lanes.log" 2>&1
            ;;
        icarus)
            iverilog -g2012 -DFUNCTIONAL -P ec_canceller_tb.LANES="$lanes" -s ec_canceller_tb \
                -o "$out/tb$lanes.vvp" $sources > "$out/build$lanes.log" 2>&1
            ;;
        *)
            echo "unknown simulator $simulator"
            exit 2
            ;;
    esac
}

simulate() {
    local lanes=$1
    shift
    if [ "$simulator" = verilator ]; then
        "$out/obj$lanes/Vec_canceller_tb" "$@"
    else
        vvp -n "$out/tb$lanes.vvp" "$@"
    fi
}

failures=0

for lanes in 4 2; do
    build "$lanes"

    # normal run must pass
    simulate "$lanes" > "$out/pass$lanes.log" 2>&1 || true
    if grep -q "^BENCH PASS" "$out/pass$lanes.log" && ! grep -qE "BENCH FAIL|Assertion failed|ERROR" "$out/pass$lanes.log"; then
        echo "LANES=$lanes: pass ($(grep '^turns' "$out/pass$lanes.log"))"
    else
        echo "LANES=$lanes: FAIL, see $out/pass$lanes.log"
        failures=$((failures + 1))
    fi

    # the comparison must reject a reference that updates with the product code
    simulate "$lanes" +wrong_reference > "$out/wrong$lanes.log" 2>&1 || true
    if grep -q "^BENCH FAIL" "$out/wrong$lanes.log"; then
        echo "LANES=$lanes: wrong reference rejected ($(grep '^turns' "$out/wrong$lanes.log"))"
    else
        echo "LANES=$lanes: wrong reference was not rejected"
        failures=$((failures + 1))
    fi

    # the decision bound must fire when adapt_valid comes two cycles late
    simulate "$lanes" +late_decision > "$out/late$lanes.log" 2>&1 || true
    # Verilator stops on the failed assertion, Icarus reports it as an error and runs on
    if grep -qE "Assertion failed|^ERROR: .*ec_canceller.v" "$out/late$lanes.log"; then
        echo "LANES=$lanes: late decision caught by the assertion"
    else
        echo "LANES=$lanes: late decision was not caught"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "canceller unit test FAILED ($failures)"
    exit 1
fi
echo "canceller unit test passed"
