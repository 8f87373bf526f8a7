#!/bin/bash
# usage: tests/scan_shift/run.sh NETLIST [REFERENCE]
# the expected shift of each chain is counted on REFERENCE, which is NETLIST unless given
set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 1 ] || [ $# -gt 2 ] || [ ! -f "$1" ]; then
    echo "usage: $0 NETLIST [REFERENCE]"
    exit 2
fi
netlist=$1
reference=${2:-$1}
name=$(basename "$netlist" .v)
work=build/scan_shift/$name
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog
mkdir -p "$work"
start=$(date +%s)

# chains
python3 scripts/check_scan_chains.py "$netlist" --json "$work/netlist.json" > "$work/check.log"
echo "check_scan_chains on $netlist: exit $?, $(tail -1 "$work/check.log")"
expected=$work/netlist.json
if [ "$reference" != "$netlist" ]; then
    python3 scripts/check_scan_chains.py "$reference" --json "$work/reference.json" > "$work/reference.log"
    echo "check_scan_chains on $reference: exit $?, $(tail -1 "$work/reference.log")"
    expected=$work/reference.json
fi
if ! python3 tests/scan_shift/prepare.py "$work/netlist.json" "$expected" "$netlist" "$work"; then
    echo "scan shift $name: FAIL, no chains to shift"
    exit 1
fi

# build
# the kit has no model for the bond pads, so a stub stands in
macros=$(grep -o "RM_IHPSG13_[0-9A-Za-z_]*" "$netlist" | sort -u | sed "s|.*|$sram/&.v|")
if ! iverilog -g2005 -DFUNCTIONAL -s scan_shift_tb $(cat "$work/parameters") \
        -o "$work/shift.vvp" tests/scan_shift/scan_shift_tb.v tests/scan_shift/bondpad_70x70.v \
        "$work/shift_netlist.v" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$io/sg13g2_io.v" $macros \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        > "$work/build.log" 2>&1; then
    grep -i "error" "$work/build.log" | head -20
    echo "scan shift $name: build FAIL"
    exit 1
fi
built=$(date +%s)

# shift
vvp -n "$work/shift.vvp" > "$work/shift.log" 2>&1
status=$?
finish=$(date +%s)
grep "^chain\|^SCAN SHIFT" "$work/shift.log" | head -40
timing="build $((built - start)) s, shift $((finish - built)) s"
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/shift.log"; then
    echo "scan shift $name: FAIL ($timing, log in $work/shift.log)"
    exit 1
fi
echo "scan shift $name: PASS ($timing)"
