#!/bin/bash
# usage: tests/law_compress/run.sh rtl | rtl-release REVISION | rtl-copy FOLDER | gate NETLIST, then plusargs of the bench
# rtl-copy takes the compressor from a copy of the tree (the mutant runs)
set -u
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 rtl | rtl-release REVISION | rtl-copy FOLDER | gate NETLIST [+old_rule]"
    exit 2
}

defines=()
start=$(date +%s)

case "${1:-}" in
    rtl)
        shift
        work=build/law_compress/rtl
        mkdir -p "$work"
        design=(rtl/ec_law_compress.v)
        what="RTL of the working tree"
        ;;
    rtl-copy)
        [ $# -ge 2 ] && [ -d "$2" ] || usage
        copy=$2
        shift 2
        work=$copy/build
        mkdir -p "$work"
        design=("$copy/rtl/ec_law_compress.v")
        what="RTL in $copy"
        ;;
    rtl-release)
        [ $# -ge 2 ] || usage
        revision=$(git rev-parse --short "$2^{commit}") || usage
        shift 2
        work=build/law_compress/rtl-$revision
        rm -rf "$work/rtl"
        mkdir -p "$work"
        git archive "$revision" rtl/ec_law_compress.v | tar -x -C "$work" || exit 1
        design=("$work/rtl/ec_law_compress.v")
        what="RTL of $revision"
        ;;
    gate)
        [ $# -ge 2 ] || usage
        [ -f "$2" ] || { echo "law compression: FAIL, netlist $2 not found"; exit 1; }
        work=build/law_compress/gate
        mkdir -p "$work"
        python3 tests/law_compress/prepare.py "$2" "$work/boundary.svh" || exit 1
        cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
        sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
        io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
        # the kit has no model for the bond pads, so the scan shift test's stub stands in
        design=(
            "$2" tests/scan_shift/bondpad_70x70.v
            "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$io/sg13g2_io.v"
            "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        )
        defines=(-DGATE -DFUNCTIONAL "-I$work")
        what="netlist $2"
        shift 2
        ;;
    *)
        usage
        ;;
esac

[ -f "${design[0]}" ] || { echo "law compression: FAIL, ${design[0]} not found"; exit 1; }

# build
if ! iverilog -g2012 "${defines[@]}" -s law_compress_tb -o "$work/law_compress.vvp" \
        tests/law_compress/law_compress_tb.sv "${design[@]}" > "$work/build.log" 2>&1; then
    grep -i "error" "$work/build.log" | head -20
    echo "law compression on the $what: FAIL, build failed (log in $work/build.log)"
    exit 1
fi
built=$(date +%s)

# run
vvp -n "$work/law_compress.vvp" "$@" > "$work/law_compress.log" 2>&1
status=$?
finish=$(date +%s)
grep "^reference\|^FAIL\|^mu-law\|^A-law\|^law compression" "$work/law_compress.log"
timing="build $((built - start)) s, run $((finish - built)) s"
if [ $status -ne 0 ] || [ "$(tail -n 2 "$work/law_compress.log" | grep -c "^law compression: PASS$")" -ne 1 ]; then
    echo "law compression on the $what: FAIL ($timing, log in $work/law_compress.log)"
    exit 1
fi
echo "law compression on the $what: PASS ($timing)"
