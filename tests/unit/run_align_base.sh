#!/bin/bash
# aligner base after reset, at LANES 4 and 2 (Icarus Verilog, which keeps X)
# RTL_DIR may name another copy of rtl/
set -u
cd "$(dirname "$0")/../.."

: "${PDK_ROOT:?PDK_ROOT must point at the kit}"
rtl=${RTL_DIR:-rtl}
build=build/canceller/align_base
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

sources="tests/unit/ec_align_base_tb.sv
    $rtl/ec_canceller.v $rtl/ec_tap_lane.v $rtl/ec_law_expand.v $rtl/ec_step_divider.v $rtl/ec_hist_aligner.v
    $rtl/ec_clock_gate.v $rtl/ec_sram_2p1024x32.v $rtl/ec_sram_1p1024x64.v
    $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
failed=0

for lanes in 4 2; do
    log=$build/lanes$lanes.log
    if ! iverilog -g2012 -DFUNCTIONAL -P ec_align_base_tb.LANES="$lanes" -s ec_align_base_tb \
            -o "$build/lanes$lanes.vvp" $sources > "$build/lanes$lanes.build.log" 2>&1; then
        echo "LANES=$lanes: build FAIL, see $build/lanes$lanes.build.log"
        failed=$((failed + 1))
        continue
    fi
    vvp -n "$build/lanes$lanes.vvp" > "$log" 2>&1
    if tail -n 3 "$log" | grep -q "^BENCH PASS" && ! grep -qE "BENCH FAIL|ERROR" "$log"; then
        echo "LANES=$lanes: pass ($(grep '^turns' "$log"))"
    else
        echo "LANES=$lanes: FAIL, see $log"
        grep "^aligner edge\|^turns" "$log" | head -6
        failed=$((failed + 1))
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "aligner base test FAILED ($failed)"
    exit 1
fi
echo "aligner base test passed"
