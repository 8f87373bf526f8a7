#!/bin/sh
# usage: tests/unit/run_tdmspi.sh, from the repository root
set -eu

root=$(pwd)
work=$root/build/tdmspi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

tdm_sources="rtl/ec_tdm_port.v rtl/ec_clock_gate.v rtl/ec_sync.v rtl/ec_reset_sync.v"
spi_sources="rtl/ec_spi_regs.v rtl/ec_spi_register.v rtl/ec_clock_gate.v rtl/ec_sync.v rtl/ec_reset_sync.v"
cell_models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
status=0

# run a bench and demand its verdict
expect() {
    verdict=$1
    log=$2
    shift 2
    "$@" > "$log" 2>&1 || true
    if [ "$verdict" = pass ] && tail -n 20 "$log" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
        echo "pass  $log"
    elif [ "$verdict" = fail ] && grep -q 'BENCH FAIL' "$log"; then
        echo "pass  $log (failed as it must)"
    else
        echo "FAIL  $log"
        status=1
    fi
}

# verilator
for bench in tdm spi; do
    if [ $bench = tdm ]; then top=ec_tdm_port_tb; sources=$tdm_sources; else top=ec_spi_regs_tb; sources=$spi_sources; fi
    verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module $top \
        -Mdir "$work/obj_$bench" -o $top tests/unit/$top.sv $sources $cell_models > "$work/build_$bench.log" 2>&1
    expect pass "$work/verilator_$bench.log" "$work/obj_$bench/$top"
    expect fail "$work/verilator_${bench}_wrong.log" "$work/obj_$bench/$top" +wrong
done

# icarus
for bench in tdm spi; do
    if [ $bench = tdm ]; then top=ec_tdm_port_tb; sources=$tdm_sources; else top=ec_spi_regs_tb; sources=$spi_sources; fi
    iverilog -g2012 -s $top -o "$work/$top.vvp" tests/unit/$top.sv $sources $cell_models 2> "$work/iverilog_$bench.log"
    expect pass "$work/icarus_$bench.log" vvp -n "$work/$top.vvp"
done

exit $status
