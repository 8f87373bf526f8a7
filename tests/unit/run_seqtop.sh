#!/bin/bash
# unit tests of the sequencer and the BIST engine (Icarus Verilog)
set -u
cd "$(dirname "$0")/../.."

build=build/seqtop/unit
mkdir -p "$build"
law_compress=${LAW_COMPRESS:-rtl/ec_law_compress.v}
passed=0
failed=0

run() {
    local name=$1
    shift
    if ! iverilog -g2012 -o "$build/$name" "$@" > "$build/$name.compile.log" 2>&1; then
        cat "$build/$name.compile.log"
        echo "$name: compile FAIL"
        failed=$((failed + 1))
        return
    fi
    vvp -n "$build/$name" > "$build/$name.log" 2>&1
    tail -n 3 "$build/$name.log"
    if grep -q "PASS$" "$build/$name.log" && ! grep -q "ERROR\|FAIL" "$build/$name.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

models="tests/unit/sg13g2_cell_models.v rtl/ec_clock_gate.v"

for lanes in 4 2; do
    run dt_seq_lanes$lanes -P ec_dt_seq_tb.LANES=$lanes tests/unit/ec_dt_seq_tb.sv $models "$law_compress" \
        rtl/ec_dt_seq.v
done
run bist tests/unit/ec_bist_tb.sv $models rtl/ec_bist_gen.v rtl/ec_bist.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
