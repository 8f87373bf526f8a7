#!/bin/bash
# usage: tests/overrun/run.sh rtl | rtl-release REVISION | rtl-copy FOLDER | gate NETLIST, then plusargs of the bench
# rtl-copy takes design.json's files from a copy of the tree (the mutant runs)
set -u
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 rtl | rtl-release REVISION | rtl-copy FOLDER | gate NETLIST [+first_offset=N] [+last_offset=N]"
    exit 2
}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
models=(
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$io/sg13g2_io.v"
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
defines=(-DFUNCTIONAL)
start=$(date +%s)

case "${1:-}" in
    rtl)
        shift
        work=build/overrun/rtl
        mkdir -p "$work"
        mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
        what="RTL of the working tree"
        ;;
    rtl-copy)
        [ $# -ge 2 ] && [ -d "$2" ] || usage
        copy=$2
        shift 2
        work=$copy/build
        mkdir -p "$work"
        mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
            | sed "s|^|$copy/|")
        what="RTL in $copy"
        ;;
    rtl-release)
        [ $# -ge 2 ] || usage
        revision=$(git rev-parse --short "$2^{commit}") || usage
        shift 2
        work=build/overrun/rtl-$revision
        rm -rf "$work/rtl"
        mkdir -p "$work/rtl"
        design=()
        for file in $(git show "$revision:design.json" | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))'); do
            git show "$revision:$file" > "$work/$file" || exit 1
            design+=("$work/$file")
        done
        what="RTL of $revision"
        ;;
    gate)
        [ $# -ge 2 ] && [ -f "$2" ] || usage
        work=build/overrun/gate
        mkdir -p "$work"
        # the kit has no model for the bond pads, so the scan shift test's stub stands in
        python3 tests/overrun/prepare.py "$2" "$work/netlist.v" || exit 1
        design=("$work/netlist.v" tests/scan_shift/bondpad_70x70.v)
        defines+=(-DGATE)
        what="netlist $2"
        shift 2
        ;;
    *)
        usage
        ;;
esac

[ ${#design[@]} -gt 0 ] || { echo "overrun handover: FAIL, no design files"; exit 1; }

# build
if ! iverilog -g2012 "${defines[@]}" -s overrun_tb -o "$work/overrun.vvp" tests/overrun/overrun_tb.sv \
        "${design[@]}" "${models[@]}" > "$work/build.log" 2>&1; then
    grep -i "error" "$work/build.log" | head -20
    echo "overrun handover: FAIL, build of the $what failed (log in $work/build.log)"
    exit 1
fi
built=$(date +%s)

# run
vvp -n "$work/overrun.vvp" "$@" > "$work/overrun.log" 2>&1
status=$?
finish=$(date +%s)
grep "^calibration\|^offset\|^FAIL\|trials,\|^overrun handover" "$work/overrun.log"
timing="build $((built - start)) s, run $((finish - built)) s"
if [ $status -ne 0 ] || [ "$(tail -n 2 "$work/overrun.log" | grep -c "^overrun handover: PASS$")" -ne 1 ]; then
    echo "overrun on the $what: FAIL ($timing, log in $work/overrun.log)"
    exit 1
fi
echo "overrun on the $what: PASS ($timing)"
